# ----------------------------------------------------------------------------
# gpl.tcl : timing and routability driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 6_scan_swap
read_constraints unstitched

pad_hold_room

# ---------------------------------------------------------------- fabric header
# The header slots drive fab_hdr through a multiplexer alone, and the
# header-queue SRAMs that fill them stand at the east end. Kept in a region
# over the fab_hdr pins, the slots put the long wire on the SRAM read path,
# which has the whole cycle, and not on the 400 ps output budget.
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_west [$core xMax]
set pin_east [$core xMin]
foreach bterm [$block getBTerms] {
  if {[string match fab_hdr* [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set pin_west [expr {min($pin_west, [$box xMin])}]
      set pin_east [expr {max($pin_east, [$box xMax])}]
    }
  }
}
set header_slots {}
foreach inst [$block getInsts] {
  if {[regexp {^u_fab_out\.(header_slot[01]|header_read)} [$inst getName]]} {
    lappend header_slots $inst
  }
}
if {$pin_east <= $pin_west || [llength $header_slots] != 257} {
  error "fabric header: [llength $header_slots] slot registers, pins from $pin_west to $pin_east"
}
set region [odb::dbRegion_create $block fab_header]
odb::dbBox_create $region $pin_west [$core yMin] $pin_east \
  [expr {[$core yMin] + [dbu $HEADER_REGION_HEIGHT]}]
set group [odb::dbGroup_create $region fab_header]
foreach inst $header_slots {
  $group addInst $inst
}
puts "Fabric header: [llength $header_slots] registers kept over the fab_hdr pins."

set options {}
if {$GPL_TIMING_DRIVEN} {
  lappend options -timing_driven
}
if {$GPL_ROUTABILITY_DRIVEN} {
  lappend options -routability_driven
}
global_placement -density $PLACE_DENSITY {*}$options

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 7_gpl
