.. ---------------------------------------------------------------------------
.. 08-closure.rst : closure on sign-off's parasitics
.. ---------------------------------------------------------------------------

========================================
Run 08: closure on sign-off's parasitics
========================================

The layout of run 07 passed sign-off, but the project's own clock figures
and hold table were read on the router's single extraction, and its hold
table keyed the test modes by one clock. This run moves those figures onto
sign-off's own per-corner parasitics and gives back margin where it was
thin. Each step below was built with ``make backend`` from the layout of
run 07 (rebuilt first, with the same routed result), in a build folder of
its own.

Cause and fix
=============

The insertion delay of run 07 was set by the write-pool entries: each
entry's clock gate drove 512 registers spread over 175 x 120 um, because an
entry feeds every bank, and the tree behind one gate took about 190 ps. The
tree stage now copies each gate for every region that holds 24 or more of
its registers, and halves a region's share until one copy drives at most
128 registers (126 copies in run 08a, 139 from run 08b on, where
placement differs). Each copy takes the original's clock, enable and
test enable, so the logic is unchanged.

The 25 ps of extra hold margin on the test-mode inputs into the apb
registers was removed from the flow's scenes. Sign-off's test-mode hold
stayed positive without it (table below), so no measured difference
justifies a margin there. The remaining hold margins of the flow (8 ps after
the tree and 5 ps after global routing) cover the step from estimated to
extracted wires, and the ECO stage repairs to 2 ps on sign-off's own
parasitics.

The 256 fabric header slots and their select register sat beside the
header-queue SRAMs at the east end, 110 to 135 um from the fab_hdr pins,
so every fab_hdr output crossed the south strip with rebuffers and the
strip over its pins stayed nearly empty. Global placement now keeps them in
a region over the fab_hdr pins, 12 um high, so that the long wire falls on
the SRAM read path, which has the whole cycle.

The gate copies left no early tree net within 80 um of the upper
header-queue SRAM, and its clock arrived 34 to 38 ps after its write
registers at SS (16 ps at FF), with 155 hold cells (12.5 um2) on its
inputs. The search for its net now widens to 160 and 320 um before it
settles, and the SRAM clock is again 40 to 46 ps ahead of its registers at
SS, with no hold cell on its inputs.

The ECO stage now reads the parasitics of a sign-off timing run of the
filled layout (``signoff run --only slack`` on 15_fill.def) and times
sign-off's three modes at every corner. On every build below no scene
failed, so the stage kept the database as it was. No miss was planted to
exercise it.

Results
=======

Run 08a is the gate copies with the margin removed, 08b adds the header
region and 08c the wider SRAM clock search. Slack is sign-off's (``--only
slack`` in the ECO stage, and the whole run for 08b). Clock, cell and SRAM
figures come from ``make check-backend``, ``make macro-clocks`` and ``make
hold-regions`` on sign-off's parasitics of the same layout. Run 07 was
measured again on sign-off's parasitics.

=================================== ========== ========== ========== ==========
Figure                              Run 07     Run 08a    Run 08b    Run 08c
=================================== ========== ========== ========== ==========
setup, func SS (ps)                 +52.9      +59.5      +53.8      +50.6
hold, func SS / TT / FF (ps)        +50.2 /    +46.5 /    +39.0 /    +39.3 /
                                    +27.7 /    +26.2 /    +16.9 /    +17.1 /
                                    +12.9      +12.1      +7.4       +7.3
hold, shift and capture FF (ps)     +10.9      +12.1      +10.1      +13.0
insertion at SS, core / rx (ps)     343 / 335  298 / 285  307 / 302  307 / 302
skew, worst (ps)                    32.0                             26.6
test trees apart, SS/TT/FF (ps)     13.9 /                           7.6 /
                                    8.6 / 6.1                        9.8 / 10.7
hold cells (n, um2, share)          3,657,                           3,435,
                                    304.3,                           298.1,
                                    2.44%                            2.35%
south-strip hold cells (n, um2)     2,693,                           2,446,
                                    226.4                            219.9
least SRAM clock advance, SS (ps)   14.3                  -37.9      9.0
SRAM-input hold cells (n, um2)      367,                             509,
                                    30.2                             39.6
whole sign-off                      PASS                  PASS
=================================== ========== ========== ========== ==========

The insertion figures of run 08a were read from the register clock pins on
that run's sign-off parasitics, before ``make check-backend`` moved onto
them, and its other clock figures were not measured. The hold cells on the
SRAM inputs count every cell on the chains that drive the inputs once,
including those that a slice's two banks share.

Sign-off's power rose from 74.2 to 80.0 mW in run 08b (clock power 16.8 mW),
because the gate copies and their trees switch with the clock. The static
drop stayed at 0.82% on the worst rail.

The ECO stage's own timing of run 08c agreed with sign-off's hold within
1.3 ps in every mode and corner. Its setup at func SS read 39.5 ps against
sign-off's 50.6 ps, because the router's timer counts an output budget from
the reference register's late clock arrival ("Tools of the frx flow", section 4).

Worst paths
===========

The five worst setup paths at SS and hold paths at FF of each mode in run
08c, from ``scripts/worst_paths.py`` on the ECO stage's sign-off timing run.
Capture gives the same paths as shift.

.. code-block:: text

   func setup at SS
        +50.6 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[2]
        +54.0 ps  u_apb_regs.counter[6].value[0]  ->  u_apb_regs.counter[6].value[31]
        +55.9 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[1]
        +55.9 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[5]
        +57.5 ps  fab_dat_ready (input port clocked by core)  ->  u_fab_out.ahead[6]
   func hold at FF
         +7.3 ps  apb_pwdata[15] (input port clocked by apb)  ->  u_apb_regs.nak_register[15]
         +8.2 ps  apb_pwdata[3] (input port clocked by apb)  ->  u_apb_regs.nak_register[3]
         +8.4 ps  apb_pwdata[10] (input port clocked by apb)  ->  u_apb_regs.nak_register[10]
        +10.5 ps  apb_paddr[2] (input port clocked by apb)  ->  u_apb_regs.req_register[0]
        +11.4 ps  apb_paddr[5] (input port clocked by apb)  ->  u_apb_regs.req_register[3]
   shift setup at SS
      +1373.4 ps  rst_core_n (input port clocked by test)  ->  fab_dat_valid (output port)
      +1379.4 ps  rst_core_n (input port clocked by test)  ->  fab_hdr_valid (output port)
      +4432.9 ps  u_cdc_fifo.entry[0].word[127]  ->  scan_lockup_1_1
      +4447.3 ps  scan_lockup_0_0  ->  u_rx_in.in_data[14]
      +4450.2 ps  scan_lockup_1_1  ->  u_slice0.rd_data[70]
   shift hold at FF
        +13.0 ps  apb_pwdata[15] (input port clocked by test)  ->  u_apb_regs.nak_register[15]
        +13.2 ps  u_tlp_parser.gen_buffer[2].entry_beat[122]  ->  u_tlp_parser.gen_buffer[2].entry_beat[56]
        +13.4 ps  u_slice1.wr_data_q[124]  ->  u_slice1.u_bank1.u_macro
        +13.8 ps  u_cdc_fifo.beat_data[17]  ->  u_cdc_fifo.beat_data[87]
        +14.0 ps  apb_pwdata[3] (input port clocked by test)  ->  u_apb_regs.nak_register[3]

What limits each:

- func setup: the fabric's ready input, whose 480 ps input budget leaves
  about 380 ps for the skid buffer's enables, and the 32-bit counter
  increments of the APB registers.
- func hold: APB write data and address, whose minimum input delay is 0 ps
  against registers clocked later than the mean of the port registers.
- shift setup: the paths that the test mode times loosely (reset pins to
  the valid outputs, and the lockup latches, which have half a test cycle).
- shift hold: the APB inputs again, then short register-to-register and
  register-to-SRAM paths, each with its hold cells from repair.

Unchecked
=========

Run 08c was not given a whole sign-off of its own: the release run, which
rebuilds it from a clean checkout, is its whole sign-off. The plan's 40 ps
SRAM clock advance is met only at two SRAMs (the upper header-queue SRAM's
write clock and bank 0 of slice 0); the other clock pins are 9 to 40 ps
ahead and their inputs carry 39.6 um2 of hold cells, 13% of the hold area,
against 30.2 um2 in run 07.
