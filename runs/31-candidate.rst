.. ---------------------------------------------------------------------------
.. 31-candidate.rst : candidate of release 1.6, recorded
.. ---------------------------------------------------------------------------

==============================================
Run 31: candidate of release 1.6
==============================================

Release 1.5 met the figure of its reset path, but wrote the bound as a
set_max_delay of 5000 ps to the port apb_pready, which sign-off's
constraint check refuses above one core period, so its release run ended
in SIGNOFF FAIL (run record 30). Release 1.6 writes the bound as the
block's 500 ps, from rst_apb_n to the output of apb_pready's port driver,
with -probe, and gives the pair a false path at the port (FRX design
review, section 9, I1). The RTL is release 1.5's.

On release 1.5's layout, sign-off's sdc, constrained and exceptions checks
passed with the new bound (34, 26 and 3 items), and the reset output check
read 367.5 ps at the driver and 368.9 ps at the port. Synthesis first read
the bound without a guard and dropped its -to, since the driver does not
exist before mapping:

.. code-block:: text

   Warning: [SDC-002] constraints/functional.sdc:67: set_max_delay: -to names logic that has no cells yet; those objects are left out
   Note: [FLOW-040] 54536 cells, 18910 of them registers, area 21295.3; the clock of 889 ps is missed by 658 ps, at core

With the guard (commit cffb22b) the netlist is release 1.5's, byte for
byte.

Run 31a, the first layout with the new constraints (commit f1b73af), missed
the bound after the ECO stage:

.. code-block:: text

   FAIL  slack        68 of 69 items passed, 501 s
           fail setup/func/SS: -0.009698 ns (at least 0), rst_apb_n to output9452/Y; 1 of 39263 endpoints miss

The path held the five hold cells of the reset pin's removal checks in
the test modes (157 ps), the synchronizer's flop and an OA222 in LVT, the
NOR2 of apb_pready behind a buffer and an inverter of 28 and 7 loads, and
a BUFx2 in RVT as the port driver. The tree-repair stage's setup
repair read the end at +0.5 ps in its last step and at -51.5 ps in full,
took the step back (RSZ-9930) and set the end apart (RSZ-9934), and the
ECO stage's repair set it apart again. The repair stage had also timed the
bound to the NOR2, since it read the constraints before buffer_ports.
Commit fd9098f reads the constraints again after the port buffers, which
alone took the tree-repair stage from -45.4 to -21.5 ps (run 31b, a trial
through global route), and repairs the bound on its own path, each change
timed in full (flow/probe_repair.tcl). In run 31 that repair changed one
cell after the hold repair, the APB reset synchronizer's second flop from
RVT to SLVT, for +22.8 ps on the tree stage's estimate, and global route
read +39.7 ps. A later repair left that flop in LVT in the final layout.

Run 31 built the tree of commit 9256950 with ``make signoff`` from
synthesis. The ECO stage's first round added 74 hold cells and changed 39
cells at the hold misses of the filled layout (-4.6 ps at shift FF), and
rerouted 214 nets, none of them a clock net. The second round found
nothing to repair. The whole sign-off passed:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 697 s
   PASS  sdc          34 of 34 items passed, 1926 s
   PASS  constrained  26 of 26 items passed, 1925 s
   PASS  exceptions   3 of 3 items passed, 1924 s
   SIGNOFF PASS frx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup path at SS is the reset bound itself, at +54.2 ps:

.. code-block:: text

   PASS bound        rst_apb_n to output9452/Y required at 500.0 ps
   PASS clocked      through output9452/Y to apb_pready from u_clocking.u_apb_reset_sync.stage2_n$_DFF_PN0_/QN against apb, slack 4924.9 ps
   PASS met          rst_apb_n to output9452/Y 445.8 ps at SS against 500.0 ps, slack 54.2 ps
   PASS port         rst_apb_n to the port apb_pready 447.1 ps at SS against 500.0 ps, slack 52.9 ps

Eleven of the twelve own checks passed. The view check failed on a fault
of its own: the stand-alone timer words the probe's endpoint warning as
"Warning 1551", which the check, written against OpenROAD's "STA-1551",
took for an error. After commit a58d5b7 it passed on the same views, with
the functional view read alone, the bound with -probe and the three
Liberty views within 1.71 ps optimistic and 1.51 ps pessimistic at SS.
Commit 842f1f7 holds the record in runs/signoff.csv.

The table compares the candidate with release 1.5's candidate (run 29).

=============================== ============== ==============
Figure                          Run 29         Run 31
=============================== ============== ==============
sign-off                        OPEN, 26 (sdc) PASS, 28
synthesized cells               55,963         55,963
setup SS, func, core / rx (ps)  +38.3 / +55.2  +68.6 / +92.5
reset bound at SS (ps, of 500)  not a probe    +54.2
setup TT / FF, func (ps)        +145.9 / +193.2 +164.8 / +215.2
setup shift and capture (ps)    +1251.0        +1316.3
hold func SS / TT / FF (ps)     39.5/21.1/7.6  39.9/22.0/8.1
hold shift and capture (ps)     22.2/18.0/7.6  33.0/18.8/7.95
rst_apb_n to apb_pready, SS     368.9          447.1
at the port (ps, bound 500)
scan_en ends timed, test modes  19,095         19,094
ECO cells added / changed       44 / 1         74 / 39
ECO nets rerouted, clock nets   92, 4          214, 0
hold cells                      1,898          1,433
hold cell area (um2)            164.5          125.8
hold cells on the rx inputs     1,529          1,039
placed cells                    69,619         68,914
cell area (um2)                 12,877         12,835
power, func (mW)                80.7           81.1
static IR drop (%)              0.80           0.79
insertion delay core / rx (ps)  316 / 306      312 / 303
spare groups, farthest cell     87, 20.2 um    89, 18.9 um
scan chains                     8 x 2,363      8 x 2,363
view error SS, optimistic /     2.87 / 1.67    1.71 / 1.51
pessimistic (ps)
=============================== ============== ==============

The reset path is 78 ps slower than in run 29, where the flop, the
inverters and the NOR2 were SLVT and the port driver a BUFx6f, and keeps
52.9 ps at the port. The scan enables number one fewer because the layout splits the
clock gates by region, and this placement gave 190 gates in place of 191.

Not checked in run 31: DRC beyond sign-off's own draw of its windows (no
further seeds were drawn), and the equivalence checker's own job on the
routed netlist. The clean-checkout release run of the record is run 32.
