.. ---------------------------------------------------------------------------
.. 13-hold-padding.rst : hold repair limited to ends that miss
.. ---------------------------------------------------------------------------

=================================================
Run 13: hold repair limited to the ends that miss
=================================================

Release 1.1 carried 3,592 hold cells, 2,169 of them on the rx inputs, which
kept at least 35 ps of hold slack at FF on sign-off's parasitics. The
global-route stage's hold repair had added 1,474 of them while its own
timing found one end under its margin, because the router's hold repair
keeps slack in hand at ends that meet the margin unless it is told to mend
only the ends that miss ("Tools of the frx flow", section 5). One further
hold cell sat on the scan_en net, where the flow's test scene timed a hold
path that no sign-off mode has, and failed the hold table's count of hold
cells.

Runs
====

The runs were made in build folders of their own from the work tree of
commit 186bea6 with the changes below, from synthesis on. Their placement
was the same, byte for byte, as that of release 1.1 (the DEF of 10_place
and 11_cts had the same MD5 sum).

- Run 13a: the test scene leaves out hold from scan_en and test_mode
  (constraints/flow_test.sdc), and the tree-repair and global-route stages
  mend only the hold ends that miss their margins of 8 and 5 ps.
- Run 13c: the test-scene change alone, as a control. It stopped after
  fill and had no sign-off timing.

The table gives the hold cells that each stage added and the hold cells of
the filled layout.

=================================== ============ ========= =========
Figure                              Release 1.1  Run 13c   Run 13a
=================================== ============ ========= =========
hold cells, tree-repair stage       2,108        2,120     1,782
hold cells, global-route stage      1,474        1,402     11
hold cells in 15_fill               3,592        3,526     1,803
=================================== ============ ========= =========

Sign-off's timing of run 13a's filled layout passed in every mode and
corner, but its hold at FF was +2.4 ps, on a scan hop inside one write-pool
entry (u_wr_pool.g_entry[10].data[458]/QN into the scan input of
data[434]). Flat timing at the chip reads hold inside a block 4 to 6 ps
worse than the block alone (FRX integration notes, section 8), so +2.4 ps
leaves the chip no margin. The ECO stage then counted only an end under
0 ps as failing, so it kept the database.

Run 13b gave the ECO stage a hold target of 6 ps (flow/eco.tcl): a mode and
corner whose worst hold on sign-off's parasitics is under 6 ps fails, and
the repair aims at 8 ps. On run 13a's filled layout and sign-off
parasitics, the stage found 38 ends under 8 ps, added 42 hold cells,
changed no other cell, and routed 84 nets again with no router violation.
Sign-off's slack and electrical checks of the mended layout
(``signoff run --only slack,electrical``) passed.

The table gives sign-off's worst setup and hold by mode and corner before
the ECO stage (run 13a) and after it (run 13b). Setup is the least of the
setup, output setup and recovery items, and hold the least of the hold,
output hold and removal items.

======== ====== ========== ========== ========== ========== ========== ==========
Mode     Run    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
                (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ====== ========== ========== ========== ========== ========== ==========
func     13a        +50.7     +156.0     +200.6      +35.9      +15.4       +2.4
func     13b        +50.7     +156.2     +200.2      +40.3      +20.6       +6.6
shift    13a      +1409.2    +1483.2    +1524.5      +35.9      +15.4       +2.4
shift    13b      +1409.2    +1483.2    +1524.5      +37.2      +21.2       +6.6
capture  13a      +1409.2    +1483.2    +1524.5      +35.9      +15.4       +2.4
capture  13b      +1409.2    +1483.2    +1524.5      +37.2      +21.2       +6.6
======== ====== ========== ========== ========== ========== ========== ==========

After the ECO stage the worst hold path of every mode at FF is again a
scan hop, from u_wr_pool.g_entry[1].data[218]/QN into the scan input of
data[11] (+6.6 ps). Setup at SS fell from +75.8 ps in release 1.1 to
+50.7 ps. Its worst path runs from u_rx_in.in_data[330] into the CRC, and
the global-route stage's setup repair, which ran on a design with fewer
hold cells, ended at +20.2 ps on its own estimate against +65.9 ps in
release 1.1. No cause beyond the different starting point of that repair
was traced.

Both worst hold paths above are named as sign-off's reports of run 14 give
them. Its filled layout and its layout after the ECO stage are the same,
byte for byte, as those of runs 13a and 13b, and its hold figures are the
same.

Not run
=======

Run 13b had no whole sign-off, no hold table and none of the project's
other layout checks. Release 1.2 (run 14) builds the same flow from a clean
checkout and runs them all. ``make eco-case`` was not run again with the
6 ps hold target.
