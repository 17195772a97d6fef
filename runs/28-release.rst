.. ---------------------------------------------------------------------------
.. 28-release.rst : release run of release 1.4
.. ---------------------------------------------------------------------------

==============================================
Run 28: release 1.4
==============================================

Run 28 is ``make signoff RELEASE=1`` on a clean checkout of commit a901025,
which holds run 27's record, with an empty build folder and an empty HOME.
It ran synthesis, every layout stage, the two ECO rounds, the views and the
GDS, the whole sign-off with signoff/frx.toml and ``--release``, and the
project's own checks, in 1 h 8 min.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... setup_slack_ns=0.058729 hold_slack_ns=0.007726 ...
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   12 passed, 0 failed
   exit 0 after 4081 s

The final DEF has the SHA-256 07ad5b62d303a5dd..., the same as run 27's,
and every figure of the record was met again. The filled layout before the
ECO stage was also the same as run 27's, byte for byte, and so were the ECO
stage's sign-off timing figures (setup +60.1 ps and hold -1.3 ps at FF on
the filled layout, +58.7 and +7.7 ps after the first round).

The figures of the README's section "Release 1.4" come from this run. Not
run: DRC seeds beyond sign-off's own draw, and the equivalence checker's
own job on the routed netlist, which ends without an answer on any routed
netlist of this block.
