# ----------------------------------------------------------------------------
# gpl.tcl : timing and routability driven global placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 6_scan_swap
read_constraints unstitched

pad_hold_room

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
