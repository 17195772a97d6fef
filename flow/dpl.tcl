# ----------------------------------------------------------------------------
# dpl.tcl : detailed placement and placed timing
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 9_spares
read_constraints

pad_hold_room
detailed_placement -max_displacement $DETAIL_PLACEMENT_MAX_DISPLACEMENT
optimize_mirroring
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
set timing $::env(REPORTS_DIR)/10_place_timing.rpt
report_checks -path_delay max -format slack_only > $timing
report_checks -path_delay min -format slack_only >> $timing
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  -digits 1 >> $timing
report_checks -path_delay min -group_path_count 1 -digits 1 >> $timing
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_cell_usage > $::env(REPORTS_DIR)/10_place_cells.rpt

save_stage 10_place
write_def $::env(RESULTS_DIR)/10_place.def
write_verilog $::env(RESULTS_DIR)/10_place.v
