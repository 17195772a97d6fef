# ----------------------------------------------------------------------------
# eco.tcl : last timing violations mended on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scene_stage 15_fill
stage_hook eco

set spef $::env(RESULTS_DIR)/16_eco.spef
extract_for_timing $spef
report_scenes $::env(REPORTS_DIR)/16_eco_before.rpt

proc failing {side} {
  foreach scene [get_scenes] {
    if {[worst_slack $side -scene [$scene name]] < 0} {
      return 1
    }
  }
  return 0
}

# Placement and masters of every cell, to find what the repair touched
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Options of the router's own that keep an ECO small may come from the hook.
if {![info exists ::eco_setup_args]} {
  set ::eco_setup_args {}
}

if {[failing -max] || [failing -min]} {
  remove_fillers
  set before [cell_states]

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  if {[failing -max]} {
    repair_timing -setup -setup_margin 0 {*}$::eco_setup_args
  }
  if {[failing -min]} {
    repair_timing -hold -hold_margin 1 -max_buffer_percent 25
  }
  detailed_placement

  # Nets of new, resized or moved cells lose their wires and are routed again.
  set touched 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  puts "ECO: wires of $touched nets removed"
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/16_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  check_supplies

  extract_for_timing $spef
} else {
  puts "ECO: no scene fails, the database is kept as it is"
}

# ---------------------------------------------------------------- reports
report_scenes $::env(REPORTS_DIR)/16_eco.rpt

save_stage 16_eco
write_def $::env(RESULTS_DIR)/16_eco.def
