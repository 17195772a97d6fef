.. ---------------------------------------------------------------------------
.. 30-release.rst : release run of release 1.5
.. ---------------------------------------------------------------------------

==============================================
Run 30: release 1.5
==============================================

Run 30 is ``make signoff RELEASE=1`` on a clean checkout of commit 2f1755c,
which holds run 29's record, with an empty build folder and an empty HOME.
It ran synthesis, every layout stage, the two ECO rounds, the views and the
GDS, the whole sign-off with signoff/frx.toml and ``--release``, and the
project's own checks, in 1 h 8 min (4057 s).

.. code-block:: text

   FAIL  sdc          33 of 34 items passed, 1417 s
           fail limits/func: set_max_delay: 5 (at most 0.8889) [open: tool: ...]
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL frx (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS met          rst_apb_n to apb_pready 368.9 ps at SS against 500.0 ps, slack 131.1 ps
   failed: signoff-run
   12 passed, 1 failed
   exit 2 after 4057 s

The release bars accept no open item, so the constraint check's refusal of
the 5000 ps bound from rst_apb_n to apb_pready, which stands in
signoff/pending as a tool row, fails the run's sign-off where the
candidate's was open. Every other check passed, the lock check among them,
which the candidate could not run because its work tree had no locked
limits beside it. ``make check-reset-out`` stands in for the refused item
and passed: 368.9 ps at SS against 500 ps.

The final DEF has the SHA-256 7ca0ded656b0bec4..., the same as run 29's,
and every figure of the record was met again. The filled layout and the
database after the first ECO round were also the same as run 29's, byte for
byte. Sign-off's timing of the filled layout read setup +38.3 ps and hold
+5.2 ps at FF, under the 6 ps target, and +38.3 and +7.6 ps after the first
round, which the second round kept as it was.

The figures of the README's section "Release 1.5" come from this run.
Release 1.5 is not signed off. Not run: DRC seeds beyond sign-off's own
draw, and the equivalence checker's own job on the routed netlist, which
ends without an answer on any routed netlist of this block.
