# ----------------------------------------------------------------------------
# droute.tcl : detailed routing on the signal layers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scene_stage 13_groute
stage_hook droute

set drc_report $::env(REPORTS_DIR)/14_droute_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ---------------------------------------------------------------- reports
# The router's report holds one entry for each marker that it left.
set violations 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  foreach line [split [read $source] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $source
}
puts "router violations left: $violations"

save_stage 14_droute
write_def $::env(RESULTS_DIR)/14_droute.def
