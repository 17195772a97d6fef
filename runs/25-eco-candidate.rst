.. ---------------------------------------------------------------------------
.. 25-eco-candidate.rst : candidate of release 1.3.1, recorded
.. ---------------------------------------------------------------------------

==============================================
Run 25: candidate of release 1.3.1
==============================================

Run 25 ran ``make signoff`` at commit 73cb72a, on the build folder of run
24. The change's stage ran again, since its script had changed, and wrote
the same edit list, so the route steps and the views were kept. The new
step of the stage wrote release 1.3's synthesized netlist with the same
spare gates, which signoff/frx_eco.toml now names as files.synth (run
record 24).

The whole sign-off with ``--record`` gave SIGNOFF PASS: 29 checks passed,
the lock, frozen, equiv and goals checks among them, with antenna, rebuilt,
levels, faults and record not applicable. All eleven checks of the
project's own passed, so ``make signoff`` counted 12 of its 12 steps passed
(37 min 34 s). Its record, the rows ``frx_eco`` of runs/signoff.csv, was
committed as commit dbce8c8, the release commit, and run 26 built that
commit from a clean checkout (run record 26).

.. code-block:: text

   PASS  frozen       16 of 16 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 398 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22
   SIGNOFF PASS frx_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The recorded figures are those of run 24 but one, synth_cells, which
counts files.synth: 55,480 cells, release 1.3's 55,471 and the 8 spare
gates and one tie cell of the synthesized form of the change.

The planted cases of the own checks ran on this layout (``make
eco-bad-cases``). Each failed as its header says, and so did a base changed
by one character against the digest. The planted case of the used spares
first crashed, because the free spares' tie nets are held (dont_touch); it
now releases them, and it fails the used, inputs_tied and outputs_free
items as planted.
