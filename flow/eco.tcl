# ----------------------------------------------------------------------------
# eco.tcl : last timing violations mended on the routed database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] probe_repair.tcl]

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
# A round reads the stage before it and sign-off's timing of that stage.
set eco_input  $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)
read_db $::env(RESULTS_DIR)/$eco_input.odb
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
report_scenes $::env(REPORTS_DIR)/${eco_output}_before.rpt

# Flat timing at the chip reads hold inside a block 4 to 6 ps worse than the
# block alone, so the block keeps 6 ps of hold at every end and counts an end
# under that as failing.
set BLOCK_HOLD_TARGET 6

# Sign-off's own figures of the filled layout, in ns
set source [open $::env(ECO_SIGNOFF_REPORT)]
set signoff_report [read $source]
close $source
proc signoff_slack {side mode corner} {
  set name [expr {$side eq "-min" ? "hold" : "setup"}]_slack_${mode}_${corner}_ns
  if {![regexp "\"$name\"\\s*:\\s*(-?\[0-9.eE+-\]+)" $::signoff_report -> value]} {
    error "sign-off's report has no figure $name"
  }
  return [expr {1000.0 * $value}]
}

# On the same parasitics the stage read hold up to 0.7 ps above sign-off
# (the ECO case of run 14), so a scene fails on either reading.
proc failing {side} {
  set target [expr {$side eq "-min" ? $::BLOCK_HOLD_TARGET : 0}]
  foreach scene [get_scenes] {
    lassign [split [$scene name] _] mode corner
    if {[worst_slack $side -scene [$scene name]] < $target ||
        [signoff_slack $side $mode $corner] < $target} {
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

# Shape of every net's wires, to find the nets that the route changed
proc wire_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set states [$net getName] {}
    } else {
      set box [$wire getBBox]
      dict set states [$net getName] [list [$wire getLength] [$wire length] [$wire count] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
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

# The ECO repairs 2 ps past the block's hold target: 0.7 ps for its own
# reading against sign-off's, and 1.2 ps by which sign-off read the routed
# repair below the router's own extraction (run 14).
set ECO_HOLD_MARGIN [expr {$BLOCK_HOLD_TARGET + 2}]
set summary [open $::env(REPORTS_DIR)/${eco_output}_summary.rpt w]

if {[failing -max] || [failing -min]} {
  remove_fillers
  set before [cell_states]
  set wires_before [wire_states]

  # ---------------------------------------------------------------- repair
  global_route -start_incremental
  if {[failing -max]} {
    repair_timing -setup -setup_margin 0 {*}$::eco_setup_args
    # The reset bound of apb_pready ends at a probe, which the repair above
    # misjudges and sets apart (probe_repair.tcl).
    set ready_driver [get_pins -of_objects [get_nets apb_pready] -filter "direction == output"]
    lassign [repair_probe_bound [get_ports rst_apb_n] $ready_driver 2.0] changes slack
    foreach change $changes {
      puts "Probe repair: [join $change { }]"
    }
    puts [format "Probe repair: rst_apb_n to %s slack %.1f ps, %d cells changed" \
            [get_full_name $ready_driver] $slack [llength $changes]]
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
  # The repair may have taken some of these wires off already. A cell that
  # only changed its threshold keeps its place and its wires, because the
  # kit draws the three thresholds with the same outline and pins.
  set added 0
  set changed 0
  set swapped 0
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    if {[dict exists $before $name]} {
      incr changed
      lassign [dict get $before $name] old_master old_x old_y
      if {[list $old_x $old_y] eq [$inst getLocation] &&
          [regsub {_ASAP7_75t_(R|L|SL)$} $old_master {} ] eq
          [regsub {_ASAP7_75t_(R|L|SL)$} [lindex $state 0] {}]} {
        incr swapped
        continue
      }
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

  set drc_report $::env(REPORTS_DIR)/${eco_output}_drc.rpt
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

  # Every net whose wires differ, touched or not: the incremental routes
  # also move neighbours and clock wires.
  set rerouted {}
  set clock_rerouted 0
  dict for {name state} [wire_states] {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $state} {
      lappend rerouted $name
      if {[[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK"} {
        incr clock_rerouted
      }
    }
  }
  set listing [open $::env(REPORTS_DIR)/${eco_output}_nets.rpt w]
  puts $listing [join $rerouted "\n"]
  close $listing

  puts $summary "cells added     $added"
  puts $summary "cells changed   $changed"
  puts $summary "threshold only  $swapped"
  puts $summary "nets touched    [dict size $touched]"
  puts $summary "nets rerouted   [llength $rerouted]"
  puts $summary "clock nets      $clock_rerouted"
  puts $summary "router DRC      $violations"

  # The router's own extraction of the mended layout, for its report only;
  # sign-off extracts afresh.
  extract_for_timing $::env(RESULTS_DIR)/$eco_output.spef
} else {
  puts $summary "no scene misses setup or the hold target, in sign-off's figures or the stage's reading: the database is kept as it is"
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/${eco_output}_summary.rpt]

# ---------------------------------------------------------------- reports
report_scenes $::env(REPORTS_DIR)/$eco_output.rpt

save_stage $eco_output
write_def $::env(RESULTS_DIR)/$eco_output.def
