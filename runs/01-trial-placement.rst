.. ---------------------------------------------------------------------------
.. 01-trial-placement.rst : first full-size placement
.. ---------------------------------------------------------------------------

==============================
Run 01: trial placement
==============================

The full RTL was synthesized at SS with registers kept and placed through
the scan swap, chain stitching, repair and detailed placement (``make
place``). The first run, at commit 89b9f15, had a beat FIFO of 6 entries.
Synthesis counted 58,428 cells against the planned 50,000, with the FIFO at
10,655 and the parser at 13,924.

Cause and fix
=============

The FIFO depth was the size parameter. A trial synthesis at each depth gave
the counts below.

===== ========
DEPTH Cells
===== ========
4     53,626
5     54,897
6     58,394
7     61,518
8     64,964
===== ========

Depth 4 comes nearest 50,000, but an entry must stay unchanged for the
core's worst read delay plus the crossing's bound, 4.45 ns, which needs 5
entries at one beat a nanosecond (specification, section 9.4). DEPTH is
therefore 5, and the planned size is corrected to about 55,000 cells in the
specification. The parser (14,118 cells) and the fabric output (3,112) are
above their estimates because every kit flop has an inverted output only
and the parser holds a four-beat input buffer and three pipeline stages.

Results
=======

The second run, at commit 54715cd with DEPTH 5, placed 68,009 instances
(54,897 cells from synthesis, 5,666 taps, 8,013 repair buffers and
inverters) in a core of 284.4 x 140.4 um. Utilization rose from 54.0% to
58.9%. The worst setup paths at SS with ideal clocks, 5% OCV and the
specification's uncertainty were these.

=========== ======================================================= =========
Group       Worst path                                              Slack (ps)
=========== ======================================================= =========
rx          rx_in input register to the CRC data register           +33.7
core        APB event strobe to a counter's top bit                 +47.9
apb         scan lockup latch at the apb to rx change               +4477
crossings   test_mode through the reset bypass to fab_hdr_valid     +104.3
=========== ======================================================= =========

Both functional clocks are inside the placement target of 5% of the period
(-44 ps core, -50 ps rx), with margin. Hold with ideal clocks was +48.9 ps
on core. Not checked in this run: clock trees, routing, and every corner
but SS.
