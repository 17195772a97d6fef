.. ---------------------------------------------------------------------------
.. 32-release.rst : release run of release 1.6
.. ---------------------------------------------------------------------------

==============================================
Run 32: release 1.6
==============================================

Run 32 is ``make signoff RELEASE=1`` on a clean checkout of commit 842f1f7,
which holds run 31's record, with an empty build folder and an empty HOME.
It ran synthesis, every layout stage, the two ECO rounds, the views and the
GDS, the whole sign-off with signoff/frx.toml and ``--release``, and the
project's own checks, in 1 h 16 min (4546 s).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        69 of 69 items passed, 886 s
   PASS  sdc          34 of 34 items passed, 1910 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS frx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS met          rst_apb_n to output9452/Y 445.8 ps at SS against 500.0 ps, slack 54.2 ps
   PASS port         rst_apb_n to the port apb_pready 447.1 ps at SS against 500.0 ps, slack 52.9 ps
   13 passed, 0 failed

The release bars passed with no open item and no pending list, the lock
check compared the limits with their locked copy, and every one of the 22
recorded figures was met again. All twelve of the project's own steps
passed, the view check among them, and the bad cases of the reset output
check fail as listed on this layout's build of run 31 (``make bad-cases``:
every planted case failed as expected).

The final DEF has the SHA-256 ede5ad9158c074fe..., the same as run 31's,
and so have the netlist, the LEF and the Liberty views. The SPEF differs
from run 31's in its date line alone, the GDS in the time stamps of its
library and cell records alone, and the functional and test-mode SDC views in the order of the derate lines of the SRAM macros, which the
view writer does not keep from one session to the next. The
hold table and the figures of every own check are run 31's.

The figures of the README's section "Release 1.6" come from this run.
Release 1.6 is signed off. Not run: DRC seeds beyond sign-off's own draw,
and the equivalence checker's own job on the routed netlist, which ends
without an answer on any routed netlist of this block.
