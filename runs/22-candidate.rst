.. ---------------------------------------------------------------------------
.. 22-candidate.rst : candidate of release 1.3, recorded
.. ---------------------------------------------------------------------------

==============================================
Run 22: candidate of release 1.3
==============================================

Run 22 built commit a4dc4f5, which fixes the port buffers in place. It was
not a clean-checkout build. Its build folder took synthesis and the stages
up to the clock tree from run 21, and the tree-repair stage from a trial of
that stage with the same inputs, made before the commit, because their
inputs' content had not changed. From the global-route stage on, ``make
signoff`` ran every stage, the views, the GDS, the whole sign-off with
``--record`` and every check of the project's own.

The whole sign-off gave SIGNOFF PASS (28 checks passed, the lock check
among them; frozen, antenna, rebuilt, levels, faults and record not
applicable), and all twelve steps passed. Its record, runs/signoff.csv, was
committed as commit 00b42e5, the release commit, and run 23 built that
commit from a clean checkout (run record 23).

No port buffer moved between the tree stage and the final layout, where
680 had moved in run 21. The views read at most 0.80 ps optimistic
(``make check-views``).

========================= ============ ============ ============
Figure                    Run 14       Run 21       Run 22
========================= ============ ============ ============
setup SS, core (ps)       +57.9        +77.0        +67.5
setup SS, rx (ps)         +50.7        +60.6        +74.3
hold FF (ps)              +6.6         +8.1         +7.8
view optimism (ps)        0.78         5.28         0.80
hold cells                1,845        1,824        2,023
hold cells on rx inputs   1,406        1,391        1,595
hold cell area (um2)      160.1        155.3        172.2
cell area (um2)           12,572       12,775       12,797
========================= ============ ============ ============

Fixing the port buffers cost hold cells. In run 21 the moves had taken many
rx input buffers away from their pins, and the longer input wires served as
hold delay. Held at the pins, the rx inputs took 204 more hold cells than
in run 21 and gained 13.7 ps of setup. The view check needs only the
output buffers at their pins, so a flow that fixes the output buffers alone
may keep the smaller count. That was not tried, because it needs a new
candidate and release run.

The first ECO round read sign-off's hold at FF of +4.5 ps, added 35 hold
cells and resized 3, rerouted 72 nets with no clock net among them and no
router violation, and sign-off's timing of its result gave +7.8 ps, so the
second round kept the database.
