# ----------------------------------------------------------------------------
# settings.tcl : layout flow settings by stage
# ----------------------------------------------------------------------------

# ---------------------------------------------------------------- common
set DESIGN_NAME        frx
set PLATFORM_DIR       $::env(FLOW_HOME)/platforms/asap7
set PLACE_SITE         asap7sc7p5t

# Every flavour that synthesis or repair may pick is loaded.
set VT_FLAVOURS        {R L SL}
set LIB_CORNER         SS

set TECH_LEF           $PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
set SC_LEF             {}
foreach flavour $VT_FLAVOURS {
  lappend SC_LEF $PLATFORM_DIR/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set ADDITIONAL_LEFS    [list $PLATFORM_DIR/lef/fakeram_256x128.lef \
                             $PLATFORM_DIR/lef/fakeregfile_128x64.lef]

set LIB_FILES          {}
foreach flavour $VT_FLAVOURS {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend LIB_FILES {*}[glob $PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${LIB_CORNER}_nldm_2*.lib*]
  }
}
lappend LIB_FILES $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
                  $PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib

# Fractional drives, hold delay cells and DFFHQx4 (no scan twin) stay out.
set DONT_USE_CELLS     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DLL* DHL*}

set MIN_ROUTING_LAYER  M2
set MAX_ROUTING_LAYER  M7
set MIN_CLK_ROUTING_LAYER M4

# Sites kept free on each side of a flop at the end of a short path, from
# global placement on
set HOLD_ROOM_PADDING  4

# Spare cells carry this prefix alone, and every check that counts flops,
# chains or hold cells leaves them out by it.
set SPARE_PREFIX       spare_

# Ports whose paths are not counted among the short ones. scan_en reaches
# every scan flop, so its hold is repaired on its tree, not beside each flop.
set HOLD_ROOM_SKIP_PORTS {clk_* rst_* scan_* test_mode}

# ---------------------------------------------------------------- floorplan
set CORE_UTILIZATION   54
set CORE_ASPECT_RATIO  0.5
set CORE_MARGIN        2.16

# Core height in rows is a multiple of this, so that a macro flush with
# the north edge has its M4 pins on track.
set ROW_MULTIPLE       8

# The outline stays that of the released block, 289.33 x 144.72 um with the
# margins, because the chip places it 18 times. The netlist must fill it
# within half a point of the starting utilization (floorplan check).
set CORE_ROWS          520
set CORE_SITES         5278

# ---------------------------------------------------------------- macros
set REORDER_MACRO      fakeram_256x128
set HEADER_MACRO       fakeregfile_128x64

# Reorder band, from the west edge of the core
set BAND_WEST          40.0
set CHANNEL_WIDTH      16.0
set PAIR_GAP           2.0

# ---------------------------------------------------------------- pins
set PIN_FILE           constraints/frx.pins
set IO_PLACER_H        M4
set IO_PLACER_V        M5

# South edge, in tracks of M5 and microns from the west core edge
set SOUTH_PIN_TRACKS   4
set SOUTH_RX_START     20.0
set SOUTH_FAB_END_MARGIN 20.0

# West edge, in tracks of M4; each group starts at a height in microns
set WEST_PIN_TRACKS    6
set WEST_GROUP_START   {rx_clock 10.0 test 20.0 core_clock 60.0 tx 70.0 apb 100.0}

# ---------------------------------------------------------------- taps
set TAP_CELL_NAME      TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE   25

# Rows stop short of the macros: little on the pin side, so that channel
# rows stay wide enough for taps, more below the band.
set MACRO_ROWS_HALO_X  0.5
set MACRO_ROWS_HALO_Y  2.0
set ROW_MIN_WIDTH      10.0

# ---------------------------------------------------------------- pdn
set PDN_RAIL_WIDTH     0.018
set PDN_M5_WIDTH       0.12
set PDN_M5_PITCH       2.7
set PDN_M5_OFFSET      0.3
set PDN_M6_WIDTH       0.288
set PDN_M6_PITCH       5.4
set PDN_M6_OFFSET      0.513

# Over the SRAMs
set PDN_MACRO_M5_WIDTH  0.216
set PDN_MACRO_M5_PITCH  1.2
set PDN_MACRO_M5_OFFSET 0.3

# Bump map of the chip, in microns from the die origin: VDD bumps at
# origin + pitch * (i, j), VSS bumps a further offset in both axes
set PDN_BUMP_PITCH     50.0
set PDN_BUMP_ORIGIN    12.5
set PDN_BUMP_VSS_SHIFT 25.0
set PDN_BUMP_SIZE      16.0

# M8 and M9 mesh, one strap of each net every pitch. The pitch is the bump
# pitch over 7, so every footprint covers two straps of its net, one each
# side of its centre. Straps of 1.5 um keep the 2 um gap between the nets
# that the grid generator needs. At 1.6 um it builds no VSS straps.
set PDN_MESH_WIDTH     1.5
set PDN_MESH_PITCH     7.142857

# M7 straps only join M6 to M8. They lie under every M9 strap of their net
# (1) or every second one (2).
set PDN_M7_WIDTH       0.544
set PDN_M7_EVERY       1

# Header-queue stack, which draws several times the density of the band
set PDN_STACK_M6_WIDTH  0.288
set PDN_STACK_M6_PITCH  2.16
set PDN_STACK_M7_PITCH  4.18

# Via cut pitches that the kit's spacing rules accept
set PDN_M6_M7_CUT_PITCH {0.078 0.078}
set PDN_M8_M9_CUT_PITCH {0.114 0.114}

# ---------------------------------------------------------------- scan_swap
# Plain flop master to scan twin; DFFHQx4 has none and is barred above.
set SCAN_CELL_MAP {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set SCAN_ENABLE_PORT   scan_en

# Reset synchronizer flops keep their asynchronous reset and stay off the chains.
set SCAN_EXCLUDE       {*stage1_n* *stage2_n*}

# ---------------------------------------------------------------- gpl
set PLACE_DENSITY      0.65
set HEADER_REGION_HEIGHT 12.0
set GPL_TIMING_DRIVEN  1
set GPL_ROUTABILITY_DRIVEN 1

# ---------------------------------------------------------------- scan_stitch
set SCAN_CHAINS        8
set SCAN_IN_PORT       scan_in
set SCAN_OUT_PORT      scan_out
set SCAN_LOCKUP_CELL   DLLx1_ASAP7_75t_R

# Clock port of each domain, in the order in which the chains visit them
set SCAN_DOMAINS       {apb clk_apb rx clk_rx core clk_core}

# First stage of a synchronizer, by the last part of its name; the second
# stage has stage2 in its place.
set SYNC_FIRST_STAGE   stage1*

# Stripe height in microns of the serpentine that orders each domain
set SCAN_STRIPE        10.0

# ---------------------------------------------------------------- repair
set SCAN_IN_BUFFER     BUFx4_ASAP7_75t_R
set SLEW_MARGIN        10
set CAP_MARGIN         10
set MAX_WIRE_LENGTH    200
set SETUP_SLACK_MARGIN 0
set TNS_END_PERCENT    100

# ---------------------------------------------------------------- spares
# One group: master and count. The kit has no two-input multiplexer, so an
# AO22 with one of the inverters on its select stands in for one.
set SPARE_GROUP {
  INVx2_ASAP7_75t_R     2
  BUFx2_ASAP7_75t_R     1
  BUFx4_ASAP7_75t_R     1
  NAND2x1_ASAP7_75t_R   2
  NOR2x1_ASAP7_75t_R    2
  NAND3x1_ASAP7_75t_R   1
  NOR3x1_ASAP7_75t_R    1
  AOI22x1_ASAP7_75t_R   1
  OAI22x1_ASAP7_75t_R   1
  AO22x1_ASAP7_75t_R    1
  XOR2x1_ASAP7_75t_R    1
  XNOR2x1_ASAP7_75t_R   1
  DFFHQNx1_ASAP7_75t_R  1
}
set SPARE_TIE_CELL     TIELOx1_ASAP7_75t_R

# Groups by logic area, in square tiles
set SPARE_TILE         30.0
set SPARE_AREA_PER_GROUP 200.0

# Every logic cell lies within SPARE_REACH of a spare of each kind. Placement
# aims at SPARE_PLAN_REACH and leaves the rest to legalization.
set SPARE_REACH        25.0
set SPARE_PLAN_REACH   18.0
set SPARE_ROW_WIDTH    3.0

# No group nearer the south core edge than this
set SPARE_PIN_STRIP    15.0

# ---------------------------------------------------------------- dpl
set DETAIL_PLACEMENT_MAX_DISPLACEMENT {50 10}
