.. ---------------------------------------------------------------------------
.. runs.rst : table of layout and sign-off runs
.. ---------------------------------------------------------------------------

==========
FRX runs
==========

Each row is one run of the flow, named by the commit it ran at. Slack is in
ps at SS for setup and at the worst hold corner for hold. Runs up to
placement use ideal clocks and estimated wires. Overflow and DRC count are
empty where the run stopped before global or detailed routing.

========= ================== ========= ======= ======= ======== ========== ===== ============
Commit    Stage reached      WNS core  WNS rx  TNS     Hold     Overflow   DRC   Cell area
                             (ps)      (ps)    (ps)    (ps)                      (um2)
========= ================== ========= ======= ======= ======== ========== ===== ============
89b9f15   detailed placement +51.4     +47.0   0       +49.6                     11,900
54715cd   detailed placement +47.9     +33.7   0       +48.9                     11,900
004e089   routed, sign-off   -27.2     met     -187    -18.4    0          0     13,668
4c28598   routed, sign-off   +52.4     met     0       +8.4     0          0     12,489
run 03    routed             +70.4             0       +8.1     0          0
run 04    routed, sign-off   met                       -8.7     0          0
run 05    routed, sign-off   +51.2             0       +12.6    0          0
run 06    routed, sign-off   +52.9             0       +10.9    0          0
15f11af   signed off         +52.9     met     0       +10.9    0          0     12,453
run 08a   routed, slack      +59.5     met     0       +12.1    0          0
run 08b   routed, sign-off   +53.8     met     0       +7.4     0          0     12,681
run 08c   routed, slack      +50.6     met     0       +7.3     0          0     12,686
cde7862   release, sign-off  +50.6     met     0       +7.3     0          0     12,686
run 10    routed, slack      +75.8     met     0       +10.2    0          0     12,776
5bda013   release, sign-off  +75.8     met     0       +10.2    0          0     12,776
run 12a   ECO case, slack    +75.8     met     0       +10.2               0
run 12b   ECO case, slack    +75.8     met     0       +9.9                0
88b6a4a   ECO case, slack    +75.8     met     0       +9.9                0
run 13a   routed, slack      +57.9     +50.7   0       +2.4     0          0
run 13b   ECO, slack         +57.9     +50.7   0       +6.6     0          0
c5c9f65   release, sign-off  +57.9     +50.7   0       +6.6     0          0     12,572
c5c9f65   ECO case, slack    +57.9     +50.7   0       +6.6                0
run 15a   ECO case, slack    +57.9     +31.0   0       +6.6                0
run 15b   ECO case, slack    +57.9     +24.9   0       +6.6                0
run 16a   routed, slack      +42.0     +67.0   0       +0.2     0          0
d1f4e90   routed, sign-off   +62.8     +60.9   0       +5.9     0          0     12,669
run 18    ECO, slack         +62.8     +60.9   0       +7.6                0
run 19    routed, slack      +67.0     +77.8   0       +7.5     0          0     12,696
run 20    routed, sign-off   +36.9             0       +7.5     0          0     12,734
53702fc   routed, sign-off   +77.0     +60.6   0       +8.1     0          0     12,775
a4dc4f5   routed, sign-off   +67.5     +74.3   0       +7.8     0          0     12,797
00b42e5   release, sign-off  +67.5     +74.3   0       +7.8     0          0     12,797
run 24    metal ECO sign-off +67.5     +74.3   0       +7.8     0          0     12,797
73cb72a   metal ECO sign-off +67.5     +74.3   0       +7.8     0          0     12,797
dbce8c8   release, sign-off  +67.5     +74.3   0       +7.8     0          0     12,797
9390aa0   routed, sign-off   +56.6             0       +8.1     0          0     12,768
e3b833e   routed, slack      +66.7             0       +7.7     0          0
cd34065   routed, sign-off   +58.7     +77.5   0       +7.7     0          0     12,825
a901025   release, sign-off  +58.7     +77.5   0       +7.7     0          0     12,825
42351b9   routed, sign-off   +38.3     +55.2   0       +7.6     0          0     12,877
2f1755c   release, sign-off  +38.3     +55.2   0       +7.6     0          0     12,877
9256950   routed, sign-off   +68.6     +92.5   0       +7.95    0          0     12,835
842f1f7   release, sign-off  +68.6     +92.5   0       +7.95    0          0     12,835
========= ================== ========= ======= ======= ======== ========== ===== ============

The records beside this table describe each run that decided something.

- 01-trial-placement.rst: first full-size placement, DEPTH set to 5.
- 02a-first-signoff.rst: first routed layout and whole sign-off.
- 02b-second-signoff.rst: clock net names fixed, timing met in sign-off.
- 03-clock-spine.rst: repeated clock spine, scan order by clock net.
- 04-slvt-clock-cells.rst: SLVT clock cells to meet the insertion limit.
- 05-trunk-net-names.rst: test-mode hold at the apb inputs.
- 06-bump-fed-grid.rst: the spine on the bump-fed grid.
- 07-signoff-pass.rst: the layout that passed sign-off.
- 08-closure.rst: clock gate copies, header slots over their pins, the
  test-input margin removed, and the figures moved onto sign-off's
  parasitics.
- 09-release.rst: release 1.0, built and signed off from a clean checkout.
- 10-port-buffers.rst: the fab_hdr port buffers kept at their pins, which
  cleared the view check's misses.
- 11-release.rst: release 1.1, built and signed off from a clean checkout.
- 12-eco-case.rst: the ECO stage on a planted hold miss in a copy of the
  filled layout, before and after it was told to mend only missed ends.
- 13-hold-padding.rst: hold repair limited to the ends that miss, hold
  left out from the test pins, and the ECO stage's 6 ps hold target.
- 14-release.rst: release 1.2, built and signed off from a clean checkout.
- 15-eco-setup-case.rst: the ECO stage's setup repair on a planted miss.
- 16-tree-span-margins.rst: the setup loss traced, the repair margins
  measured against sign-off, gated-tree spans.
- 17-candidate.rst: clean-checkout build of d1f4e90, not declared.
- 18-eco-second-round.rst: the ECO stage's second round.
- 19-port-buffers-held.rst: run 17's build with the port buffers held.
- 20-spares-trial.rst: the first layout with spare cells, reach missed.
- 21-spares-candidate.rst: the first candidate for release 1.3, view check
  failed on port buffers moved off their sites.
- 22-candidate.rst: the candidate of release 1.3, with the port buffers
  fixed in place, whose record the release commit holds.
- 23-release.rst: release 1.3, built and signed off from a clean checkout
  with sign-off's release bars, with the DRC draws of further seeds.
- 24-eco-first-candidate.rst: the first candidate of release 1.3.1, the
  metal-only change through the spares, whose equiv check left 9 CRC
  registers undecided against a fresh synthesis.
- 25-eco-candidate.rst: the candidate of release 1.3.1, whose record the
  release commit holds.
- 26-eco-release.rst: release 1.3.1, built and signed off from a clean
  checkout with the frozen check, with the DRC draws over the changed
  windows.
- 27-candidate.rst: the layouts of release 1.4, the outline fixed, the
  spares' reach and the views mended, and the candidate, recorded.
- 28-release.rst: release 1.4, built and signed off from a clean checkout.
- 29-candidate.rst: the candidate of release 1.5, sign-off open on the
  refused reset bound, and the view and shift power checks mended.

Runs 03 to 06 were made in their own build folders from the work tree of
their day, and name in their records the state they ran; their commit is
the one that took up those scripts. Their slack is the router's own timer
(run 03) or sign-off's slack check alone (runs 04 to 06).

Runs 08a to 08c and run 10 were made the same way. Run 08c's flow inputs
are those of commit e1160e5, and its slack is that of the sign-off timing
run that the ECO stage makes; run 08b had a whole sign-off of its own. Run
10's flow inputs are those of commit 5bda013, and its slack is that of the
ECO stage's sign-off timing run. Runs 12a and 12b mended a planted miss in
a copy of the release layout; their slack is sign-off's timing of the
mended copy, and the ECO stage's reroute is their DRC count.

Runs 13a and 13b were made the same way. Run 13b's flow inputs are those
of commit c5c9f65, and run 13a's differ only in the ECO stage, which was
that of commit 186bea6. Run 13a's slack is that of the ECO stage's
sign-off timing run, and run 13b's that of ``signoff run --only
slack,electrical`` on the layout that the ECO stage mended. The ECO case
at c5c9f65 ran on the release layout after run 14, and is described in its
record.

Runs 15a and 15b mended a planted setup miss in a copy of the release 1.2
layout (run record 15); their slack is sign-off's timing of the mended
copy. Run 16a's flow inputs are those of commit 781d56d with the setup
margins of commit d1f4e90, but for its ECO stage, which also rerouted the
nets of a cell whose threshold alone changed (it changed one cell). Its
slack is that of the ECO stage's sign-off timing run (run record 16).

The row of commit d1f4e90 is run 17, a clean-checkout ``make signoff`` that
was not declared a release (run record 17). Run 18 ran the second ECO
round of commit 9e84808 on a copy of run 17's build, and its slack is that
of ``signoff run --only slack,electrical`` on the result (run record 18).
Run 19 repeated run 17's build from the tree-repair stage on at commit
956ed48, and its slack is that of the same two checks on its final layout
(run record 19).

Run 20 built the first spares stage (commit 04a9824 with the scan checks of
commit 176828c) in a build folder of its own and had a whole sign-off; its
core and rx groups were not noted apart (run record 20). The row of commit
53702fc is run 21, a clean-checkout ``make signoff`` that was not declared
(run record 21). The row of commit a4dc4f5 is run 22, whose build took its
stages up to the tree repair from run 21 and a trial of that stage (run
record 22), and the row of commit 00b42e5 is run 23, the clean-checkout
release run of release 1.3 (run record 23).

Runs 24 and 25 ran the change's stage and sign-off on the build folder of
run 23 at the work tree and commit named, and the row of commit dbce8c8 is
run 26, the clean-checkout release run of release 1.3.1 (run record 26).
Their figures are those of the changed layout, whose final DEF was the same
in runs 24, 25 and 26.

The row of commit 9390aa0 is run 27a, whose layout had the derived outline
and whose sign-off failed its sdc, goals and ir checks. The row of commit
e3b833e is run 27b, whose slack is that of the ECO stage's sign-off timing
run, since its own sign-off was stopped for memory. The row of commit
cd34065 is run 27, the candidate of release 1.4, and that of commit a901025
is run 28, its clean-checkout release run (run records 27 and 28). The
row of commit 42351b9 is run 29, the candidate of release 1.5, whose
sign-off stayed open on the constraint check (run record 29), and that of
commit 2f1755c is run 30, its clean-checkout release run, whose release
bars fail that check (run record 30). The row of commit 9256950 is run 31, the
candidate of release 1.6, whose reset bound of apb_pready, at +54.2 ps the
worst setup path at SS, is not in the core or rx group; the first layout
with its constraints, run 31a, missed that bound by 9.7 ps and has no row
(run record 31). The row of commit 842f1f7 is run 32, its clean-checkout
release run (run record 32).
