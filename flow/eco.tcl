# ----------------------------------------------------------------------------
# eco.tcl : last timing violations mended on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# ---------------------------------------------------------------- scenes
# The routed design is timed as sign-off times it: its three modes at every
# corner, on the parasitics that sign-off extracted from this layout.
foreach corner $SCENE_CORNERS {
  foreach file [corner_libraries $corner] {
    if {![info exists read_library($file)]} {
      read_liberty $file
      set read_library($file) 1
    }
  }
}
read_db $::env(RESULTS_DIR)/15_fill.odb
stage_hook eco

set parasitics_dir $::env(ECO_PARASITICS)
foreach corner $SCENE_CORNERS {
  set spef $parasitics_dir/$corner.spef
  if {![file exists $spef]} {
    error "no sign-off parasitics $spef"
  }
  read_spef -name $corner $spef
}
set ::clock_tree_built 1
set ECO_MODES {func shift capture}
foreach mode $ECO_MODES {
  set_mode $mode
  foreach corner $SCENE_CORNERS {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
  }
  read_sdc -mode $mode [file join [file dirname $::env(SDC_FILE)] $mode.sdc]
  set_propagated_clock [all_clocks]
}
source $PLATFORM_DIR/setRC.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
report_scenes $::env(REPORTS_DIR)/16_eco_before.rpt

# Flat timing at the chip reads hold inside a block 4 to 6 ps worse than the
# block alone, so the block keeps 6 ps of hold at every end and counts an end
# under that as failing.
set BLOCK_HOLD_TARGET 6

proc failing {side} {
  set target [expr {$side eq "-min" ? $::BLOCK_HOLD_TARGET : 0}]
  foreach scene [get_scenes] {
    if {[worst_slack $side -scene [$scene name]] < $target} {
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
if {![info exists ::eco_hold_args]} {
  set ::eco_hold_args {}
}

# Sign-off's parasitics and the router's own extraction differ by a few ps
# on a rerouted net, so the ECO repairs 2 ps past the block's hold target.
set ECO_HOLD_MARGIN [expr {$BLOCK_HOLD_TARGET + 2}]
set summary [open $::env(REPORTS_DIR)/16_eco_summary.rpt w]

if {[failing -max] || [failing -min]} {
  remove_fillers
  set before [cell_states]

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  if {[failing -max]} {
    repair_timing -setup -setup_margin 0 {*}$::eco_setup_args
  }
  if {[failing -min]} {
    repair_timing -hold -hold_margin $ECO_HOLD_MARGIN -max_buffer_percent 25 {*}$::eco_hold_args
  }

  # Cells that the repair left alone are held while the new ones are
  # legalized into the free sites nearest to them.
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells lose their wires and are routed again.
  # The repair may have taken some of these wires off already.
  set added 0
  set changed 0
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    if {[dict exists $before $name]} {
      incr changed
    } else {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set touched [$net getName] 1
      }
    }
  }
  global_route -end_incremental

  set drc_report $::env(REPORTS_DIR)/16_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set source [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $source]]
    close $source
  }
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  check_placement -verbose
  check_supplies

  puts $summary "cells added     $added"
  puts $summary "cells changed   $changed"
  puts $summary "nets rerouted   [dict size $touched]"
  puts $summary "router DRC      $violations"

  # The router's own extraction of the mended layout, for its report only;
  # sign-off extracts afresh.
  extract_for_timing $::env(RESULTS_DIR)/16_eco.spef
} else {
  puts $summary "no scene misses setup or the hold target on sign-off's parasitics: the database is kept as it is"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/16_eco_summary.rpt]

# ---------------------------------------------------------------- reports
report_scenes $::env(REPORTS_DIR)/16_eco.rpt

save_stage 16_eco
write_def $::env(RESULTS_DIR)/16_eco.def
