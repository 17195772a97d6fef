.. ---------------------------------------------------------------------------
.. 24-eco-first-candidate.rst : first candidate of release 1.3.1
.. ---------------------------------------------------------------------------

==============================================
Run 24: first candidate of release 1.3.1
==============================================

Release 1.3.1 changes release 1.3 in metal only, through its spare cells:
a write to ID or STATUS is refused with ``apb_pslverr``, and ID reads
0x46525802 (FRX interface document, sections 1.4 and 2). Run 24 was the
first ``make signoff`` of the change with signoff/frx_eco.toml. It started
from release 1.3's final database, taken from run 23's build folder, whose
final DEF has the digest of eco/base.sha256 (``make eco-base`` passed).

Three layouts of the change came before it, each routed by the change's
stage in 20 s or less and judged by its report and a partial sign-off.

- The first edit list tapped three nets with wires on M5 (``net12222``,
  ``u_apb_regs._0553_`` and ``u_apb_regs._0730_``, with 4 M5 segments and
  8 V4 vias in release 1.3). Routed again on M1 to M4, they lost those
  wires, so the change would have needed the M5 and V4 masks too. The
  stage now leaves out nets with wiring on M5 or above while another
  support exists, and counts a tapped net's release wiring as distance,
  since that net is routed again. The touched wire fell from 363.8 to
  226.4 um, all on M1 to M4. Sign-off's timing of the first layout was
  the same as release 1.3's (+67.5 ps setup, +7.8 ps hold).
- The second took both AO22 spares of groups 3 and 73, and the spare
  check then found an AO22 29.8 um from input9588, over the reach of
  25 um. The stage now takes a spare only where every logic cell near it
  keeps a free spare of its kind within the reach.
- The third is run 24's layout: 8 spares in groups 3 and 4, 22 touched
  nets, 0 router violations, 0 antenna violations.

Run 24 gave SIGNOFF FAIL with 28 checks passed and one failed, equiv:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 702 s
           error registers: 9 of 18901 registers' next states are undecided:
             u_rx_crc.data_part_q[11], u_rx_crc.data_part_q[17], u_rx_crc.data_part_q[1],
             u_rx_crc.data_part_q[2], u_rx_crc.data_part_q[40] and 4 more

The check compared the changed layout with files.synth, which was then a
fresh synthesis of the patched RTL. That synthesis had restructured units
that the change does not touch: 54,990 cells against release 1.3's 55,481,
and worst slack before repair -68.7 ps against -255.9 ps. The CRC unit's
XOR trees of the two netlists then differ in shape, and the proof of 9 of
its registers stayed open. The rtl check, which compares the same layout
with the patched RTL, passed.

The fix keeps the fresh synthesis for what it is good at, finding the
changed registers and their new functions, and writes as files.synth
release 1.3's synthesized netlist with the same spare gates, each tap on
the net of equal function there (build/eco/flow/frx_synth.v). Its other
cones are those that release 1.3's layout was proved against, and the
stage checks it against the fresh synthesis by simulation. With it, equiv
proved all 18,901 registers in 52 s (``signoff run --only equiv``).

All eleven checks of the project's own passed on the changed layout. The
figures below are those of run 24, with release 1.3's (run 23) beside
them.

========================= ============ ============
Figure                    Run 23       Run 24
========================= ============ ============
setup SS, core (ps)       +67.5        +67.5
hold FF (ps)              +7.8         +7.8
hold cells                2,023        2,023
cell area (um2)           12,797       12,797
wire length (um)          752,139      752,352
power, func (mW)          79.93        79.93
spares free               1,479        1,471
spare reach (um)          21.5         23.3
view pessimism SS (ps)    20.03        20.03
========================= ============ ============

The spare reach is measured over the free spares alone. It grew from 21.5
to 23.3 um, still inside 25 um.
