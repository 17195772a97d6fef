# ----------------------------------------------------------------------------
# groute.tcl : global routing, judged for overflow, and repair on its wires
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scene_stage 12_cts_repair
stage_hook groute

# ---------------------------------------------------------------- route
# Capacity kept back on the lower layers for pin access; the trunk and the
# tree roots keep their non-default rules.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15

# The route stops with an error on overflow, so detailed routing never
# starts on a congested design.
global_route -congestion_report_file $::env(REPORTS_DIR)/13_groute_congestion.rpt \
  -guide_file $::env(RESULTS_DIR)/13_groute.guide

# ---------------------------------------------------------------- repair
estimate_parasitics -global_routing
report_scenes $::env(REPORTS_DIR)/13_groute_before.rpt

global_route -start_incremental
# On the busiest pins of run 14, sign-off's slew and load came out up to 15%
# above this estimate (95th percentile) and about equal at the median.
repair_design -slew_margin 5 -cap_margin 5
# No setup margin: on every end that this estimate put under 80 ps in
# run 14, sign-off read at least 6 ps more (32 ps at the median).
repair_timing -setup -setup_margin 0
# On ends under 15 ps in run 14, sign-off read hold 0.1 ps above this
# estimate at the median, 4.1 ps below it at the 5th percentile and 8.3 ps
# below at worst. The margin covers all but the last few ends, which the ECO
# stage mends on sign-off's own parasitics.
# Options of the router's own that limit hold cells to the ends that miss
# may come from the hook.
if {![info exists ::groute_hold_args]} {
  set ::groute_hold_args {}
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 25 {*}$::groute_hold_args
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/13_groute_congestion.rpt

check_placement -verbose
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -global_routing
report_scenes $::env(REPORTS_DIR)/13_groute.rpt
report_design_area

save_stage 13_groute
write_def $::env(RESULTS_DIR)/13_groute.def
