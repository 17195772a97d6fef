# ----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair of every mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] probe_repair.tcl]

load_scene_stage 11_cts
stage_hook cts_repair

estimate_parasitics -placement
report_scenes $::env(REPORTS_DIR)/12_cts_repair_before.rpt

# ---------------------------------------------------------------- port buffers
# The port buffers stay at their pins. Moved by the setup repair, the fabric
# output buffers ended up to 30 um from their pins and the timing views'
# early clock-to-output ran 3 ps late (run 17).
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
    }
  }
}
if {[llength $port_buffers] == 0} {
  error "no port buffer found"
}
# The repair also moves cells off the supply rails that sag most, which
# dont_touch does not stop, so each buffer is fixed in place as well (FIRM,
# as the trunk cells). In the first build with spares that move took 30
# port buffers up to 31 um from their pins, and the views' early
# clock-to-output ran up to 5.3 ps late (run 21).
foreach inst $port_buffers {
  set_dont_touch [get_cells [$inst getName]]
  $inst setPlacementStatus FIRM
}
puts "Port buffers held: [llength $port_buffers]"

# ---------------------------------------------------------------- electrical
# On the busiest pins of run 14, sign-off read slew 12% above these
# estimates at the median and 33% at the 95th percentile, and load alike.
repair_design -slew_margin 10 -cap_margin 10

# ---------------------------------------------------------------- setup
# No margin: these estimates read setup below sign-off's on the routed
# layout (+24.9 ps here against +50.7 ps at SS in run 14).
repair_timing -setup -setup_margin 0 -repair_tns 100

# The reset bound of apb_pready ends at a probe, which the repair above
# misjudges (probe_repair.tcl). It gets 20 ps in hand here: in run 31 the
# routed layout read that path 35.7 ps faster at sign-off than this stage's
# estimate did. The hold repair may slow the reset pin for its removal
# checks, so the bound is repaired again after it.
set PROBE_MARGIN 20
set ready_driver [get_pins -of_objects [get_nets apb_pready] -filter "direction == output"]
proc repair_ready_bound {when} {
  lassign [repair_probe_bound [get_ports rst_apb_n] $::ready_driver $::PROBE_MARGIN] changes slack
  foreach change $changes {
    puts "Probe repair $when: [join $change { }]"
  }
  puts [format "Probe repair %s: rst_apb_n to %s slack %.1f ps, %d cells changed" \
          $when [get_full_name $::ready_driver] $slack [llength $changes]]
}
repair_ready_bound "after setup repair"

# ---------------------------------------------------------------- hold
# Every scene is repaired together. The margin covers the step from these
# estimates to the global route's, which took 5.2 ps (func) and 10.8 ps
# (test) off the worst hold at FF in run 14. Hold cells take the room that
# placement left free beside the short paths. The cap counts cells, not
# area: the scan hops alone need about one buffer in ten cells, while their
# area stays far below the tenth of the cell area that the hold-buffer check
# allows.
set HOLD_MARGIN       8
set HOLD_BUFFER_CAP   25
# Options of the router's own that limit hold cells to the ends that miss
# may come from the hook.
if {![info exists ::cts_repair_hold_args]} {
  set ::cts_repair_hold_args {}
}
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_CAP \
  {*}$::cts_repair_hold_args
repair_ready_bound "after hold repair"

detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_scenes $::env(REPORTS_DIR)/12_cts_repair.rpt
report_design_area
report_cell_usage > $::env(REPORTS_DIR)/12_cts_repair_cells.rpt

save_stage 12_cts_repair
write_def $::env(RESULTS_DIR)/12_cts_repair.def
