.. ---------------------------------------------------------------------------
.. 18-eco-second-round.rst : second ECO round on the layout of run 17
.. ---------------------------------------------------------------------------

==============================================
Run 18: a second ECO round on run 17's layout
==============================================

In run 17 the ECO stage repaired every end under its 8 ps margin, and
sign-off then read hold at FF +5.9 ps on an end that the stage had left
alone at +7.6 ps: its incremental route had given new wires to 151 nets, 40
of them clock nets. The stage does not time its own result, so nothing
caught the loss before the whole sign-off.

The stage now runs in two rounds (commit 9e84808). The second round reads
sign-off's timing of the first round's layout, fails a scene on sign-off's
figure or its own reading as the first round does, and keeps the database
where nothing misses. 17_final reads its result, 16_eco2.

Run 18 made the second round on a copy of run 17's build, at commit
9e84808. The flow's stages up to the first round kept their databases,
because their inputs had not changed, so the first round's layout was run
17's. Sign-off's timing of that layout gave hold at FF +5.9 ps in every
mode, and the stage's own reading on the same parasitics gave +6.6 ps. The
round failed the scenes on sign-off's figure, repaired the ends under its
8 ps margin and kept the rest.

================== ========== ==========
Figure             Round 1    Round 2
                   (run 17)   (run 18)
================== ========== ==========
cells added        44         8
cells changed      0          0
nets touched       88         16
nets rerouted      151        43
clock nets         40         21
router DRC         0          0
stage time (s)     128        157
================== ========== ==========

Sign-off's timing of the final layout (``signoff run --only
slack,electrical``, 1,118 s at 5 jobs) passed both checks.

======== ========== ========== ========== ========== ========== ==========
Mode     Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
         (ps)       (ps)       (ps)       (ps)       (ps)       (ps)
======== ========== ========== ========== ========== ========== ==========
func          +60.9     +166.0     +214.2      +38.6      +19.6       +7.6
shift       +1389.4    +1468.7    +1514.5      +34.2      +19.6       +7.6
capture     +1389.4    +1468.7    +1514.5      +34.2      +19.6       +7.6
======== ========== ========== ========== ========== ========== ==========

The worst hold ends at FF are the write-data inputs of u_slice0.u_bank1
(wd_in[93] and wd_in[95] at +7.6 ps) and of u_slice1.u_bank0 (wd_in[118]
at +7.7 ps). The second round's route again rewired 21 clock nets that it
did not touch, 17 of them trunk padding nets, and no end fell under the
target after it. The sign-off timing run of the first round's layout added
1,235 s to the build.

Not run
=======

The whole sign-off and the own checks were not run on this layout, and the
port buffers of run 17 are still off their pins here (run 19 holds them).
No clean-checkout build has been made with the second round.
