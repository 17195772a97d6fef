# ----------------------------------------------------------------------------
# load.tcl : settings, libraries and stage databases
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(NUM_CORES)

proc read_libraries {} {
  foreach lib $::LIB_FILES {
    read_liberty $lib
  }
}

# Constraints, wire values and cell bars, which the database does not keep
proc read_constraints {{chains stitched}} {
  check_constraints $chains
  source $::PLATFORM_DIR/setRC.tcl
  set_dont_use $::DONT_USE_CELLS
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# Stops the flow on a constraint that matches nothing or an endpoint that
# no constraint reaches. Scan inputs may wait for their chains.
proc check_constraints {chains} {
  with_output_to_variable sdc_messages {
    foreach sdc $::env(SDC_FILE) {
      read_sdc $sdc
    }
  }
  puts -nonewline $sdc_messages
  if {[regexp -line {^.*not found.*$} $sdc_messages missing]} {
    error "constraint matches nothing: $missing"
  }
  with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
      -loops -generated_clocks
  }
  set open {}
  set listing 0
  foreach line [split $setup_messages "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      if {!($chains eq "unstitched" && [string match */SI $pin])} {
        lappend open $pin
      }
      continue
    } else {
      set listing 0
    }
    if {$line ne ""} {
      puts $line
    }
  }
  if {[llength $open] > 0} {
    puts [join $open "\n"]
    error "[llength $open] endpoints are unconstrained"
  }
}

proc load_stage {name} {
  read_libraries
  read_db $::env(RESULTS_DIR)/$name.odb
}

proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
}

# Clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_port_of
  if {[info exists clock_port_of($net)]} {
    return $clock_port_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } else {
      set inputs {}
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[llength $inputs] != 1} {
        error "clock net [$net getName] is driven by [$driver getName] ($master)"
      }
      set port [clock_port [[lindex $inputs 0] getNet]]
    }
  }
  set clock_port_of($net) $port
  return $port
}

# Flops at the ends of the shortest paths: behind input ports, ahead of
# SRAM inputs and behind SRAM outputs. Their padding keeps room for the hold
# buffers that these paths will need.
proc hold_room_flops {} {
  set block [ord::get_db_block]
  set flops [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    set skip 0
    foreach pattern $::HOLD_ROOM_SKIP_PORTS {
      if {[string match $pattern [$bterm getName]]} {
        set skip 1
      }
    }
    if {!$skip && [$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL" &&
        [$bterm getNet] ne "NULL"} {
      lappend nets [list [$bterm getNet] 2]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend nets [list $net 2]
      } elseif {![string match *clk* [[$iterm getMTerm] getName]]} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential]} {
            dict set flops [$driver getInst] 1
          }
        }
      }
    }
  }

  # Loads forward, through the given number of cells
  while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      } elseif {[$master isSequential]} {
        dict set flops $inst 1
      } elseif {$depth > 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return [dict keys $flops]
}

proc pad_hold_room {} {
  set names {}
  foreach inst [hold_room_flops] {
    lappend names [$inst getName]
  }
  set_placement_padding -instances [get_cells $names] \
    -left $::HOLD_ROOM_PADDING -right $::HOLD_ROOM_PADDING
  puts "Padded [llength $names] flops at the ends of short paths."
}

# Every supply pin on its net, for the grid stages and the final placement
proc check_supplies {} {
  global_connect
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}

# Microns to database units and back
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
