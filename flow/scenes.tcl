# ----------------------------------------------------------------------------
# scenes.tcl : modes, corners and clock trees of later stages
# ----------------------------------------------------------------------------

# Setup is judged at SS and hold at all three corners. The functional mode
# keeps the three clocks, the test mode has one clock on all pins, and both
# leave scan_en and test_mode free.
set SCENE_CORNERS {SS TT FF}
set SCENE_MODES   {func test}

# One release of each group, the one that sign-off reads; the fast corner
# ships a second release of the simple cells.
proc corner_libraries {corner} {
  set files {}
  foreach flavour $::VT_FLAVOURS {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
      set file $::PLATFORM_DIR/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
      if {![file exists $file]} {
        error "no library $file"
      }
      lappend files $file
    }
  }
  # The SRAM views are typical only and serve every corner.
  lappend files $::PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib \
                $::PLATFORM_DIR/lib/NLDM/fakeregfile_128x64.lib
  return $files
}

# Reads every corner's libraries, the database and both modes' constraints
# after the clock tree, and makes one scene of each mode and corner.
proc load_scenes {database} {
  set read {}
  foreach corner $::SCENE_CORNERS {
    foreach file [corner_libraries $corner] {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  read_db $database

  # Port budgets count from the built tree once this is set. Each mode gets
  # its scenes before its constraints are read, so that the budgets find the
  # registers' clock arrival in them.
  set ::clock_tree_built 1
  set files [dict create func $::env(SDC_FILE) test [list $::env(TEST_SDC_FILE)]]
  foreach mode $::SCENE_MODES {
    set_mode $mode
    foreach corner $::SCENE_CORNERS {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    with_output_to_variable messages {
      foreach sdc [dict get $files $mode] {
        read_sdc -mode $mode $sdc
      }
    }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages missing]} {
      error "constraint matches nothing: $missing"
    }
  }

  source $::PLATFORM_DIR/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

proc load_scene_stage {name} {
  load_scenes $::env(RESULTS_DIR)/$name.odb
}

# Worst setup and hold slack and total negative slack of every scene
proc report_scenes {file} {
  set report [open $file w]
  puts $report [format "%-9s %10s %10s %12s %12s" scene setup_ps hold_ps setup_tns_ps hold_tns_ps]
  foreach scene [get_scenes] {
    set name [$scene name]
    puts $report [format "%-9s %10.1f %10.1f %12.1f %12.1f" $name \
      [worst_slack -max -scene $name] [worst_slack -min -scene $name] \
      [total_negative_slack -max -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $report
  puts [exec cat $file]
}

# Hook of the tool that runs the stage, where one is given
proc stage_hook {stage} {
  if {[info exists ::env(PNR_HOOKS)]} {
    set hook [file join $::env(PNR_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
      source $hook
    }
  }
}

# ---------------------------------------------------------------- clock trees
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential] &&
                [regexp {^(BUF|INV)} [$master getName]]}]
}

# Register, latch and macro clock pins below a clock net, through repeaters
# and clock gates
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Extracted parasitics reach the timer through a SPEF file.
proc extract_for_timing {spef} {
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $::PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# Parasitics of the routed wires where there are any, else of the placement
proc time_wires {spef} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    extract_for_timing $spef
  } else {
    estimate_parasitics -placement
  }
  return $routed
}
