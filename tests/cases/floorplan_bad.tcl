# ----------------------------------------------------------------------------
# floorplan_bad.tcl : placed design with planted floorplan and scan faults
# ----------------------------------------------------------------------------
# expect: utilization_setting routing_layers macro_orientation keepout_gap pin_sides pin_order scan_flops chains chain_lockups

set block [ord::get_db_block]

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

# Settings off their targets
set CORE_UTILIZATION 60
set MAX_ROUTING_LAYER M8

# Bank 0 of slice 1 left unmirrored
set bank [find_macro {u_slice1[./]u_bank0[./]}]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# Blockage between the second and third pair removed
set second_pair_east [[[find_macro {u_slice1[./]u_bank1[./]}] getBBox] xMax]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] xMin] == $second_pair_east} {
    odb::dbBlockage_destroy $blockage
  }
}

# One fabric pin on the west edge, two flit input bits swapped
place_pin -pin_name fab_hdr_valid -layer M4 -location {0 130} -force_to_die_boundary
set low [[lindex [[$block findBTerm {rx_dat[4]}] getBPins] 0] getBBox]
set high [[lindex [[$block findBTerm {rx_dat[5]}] getBPins] 0] getBBox]
place_pin -pin_name {rx_dat[4]} -layer M5 -force_to_die_boundary \
  -location [list [um [expr {([$high xMin] + [$high xMax]) / 2}]] 0]
place_pin -pin_name {rx_dat[5]} -layer M5 -force_to_die_boundary \
  -location [list [um [expr {([$low xMin] + [$low xMax]) / 2}]] 0]

# One chain cut in the middle
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# A plain flop off every chain, as if the swap had missed it, and a spare
# flop beside it that must not be reported
set plain_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set clock [[$block findBTerm clk_core] getNet]
foreach name [list planted_plain_flop ${SPARE_PREFIX}planted_flop] {
  set flop [odb::dbInst_create $block $plain_master $name]
  [$flop findITerm CLK] connect $clock
}

# First lockup latch bypassed
foreach inst [$block getInsts] {
  if {[string match DLL* [[$inst getMaster] getName]]} {
    set data [[$inst findITerm D] getNet]
    set loads [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$loads getITerms] {
      $iterm connect $data
    }
    break
  }
}
