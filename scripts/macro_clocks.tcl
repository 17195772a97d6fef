# ----------------------------------------------------------------------------
# macro_clocks.tcl : SRAM clock advance over their input registers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set corners     {SS TT FF}
set macro_count 10
set signoff_dir build/signoff/frx
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}

set failures 0
set failed [dict create]
proc fail {name text} {
  puts [format "FAIL %-9s %s" $name $text]
  incr ::failures
  dict incr ::failed $name
}

# ---------------------------------------------------------------- design
# Every figure rests on the parasitics that sign-off extracted, one file a
# corner, so a missing file stops the run.
foreach corner $corners {
  set spef_file($corner) $signoff_dir/parasitics/$corner.spef
  if {![file exists $spef_file($corner)]} {
    fail figures "no parasitics at $corner: $spef_file($corner) is missing"
  }
}
if {$failures > 0} {
  error "sign-off parasitics are missing"
}

set read {}
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    if {$file ni $read} {
      read_liberty $file
      lappend read $file
    }
  }
}
read_db $::env(CHECK_DB)

foreach corner $corners {
  with_output_to_variable messages {
    read_spef -name $corner $spef_file($corner)
  }
  puts -nonewline $messages
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    fail figures "parasitics at $corner do not fit the layout: $line"
  }
}

set ::clock_tree_built 1
set_mode func
foreach corner $corners {
  define_scene func_$corner -mode func -liberty [corner_libraries $corner] -spef $corner
}
with_output_to_variable messages {
  read_sdc -mode func constraints/func.sdc
}
puts -nonewline $messages
if {[regexp -line {^.*not found.*$} $messages missing]} {
  fail figures "constraint matches nothing: $missing"
}
set_propagated_clock [all_clocks]

if {$::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

# ---------------------------------------------------------------- input cones
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# Registers and hold cells behind one SRAM input, through buffers, inverters
# and hold cells alone
proc input_cone {iterm} {
  set registers {}
  set holds {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} {
      continue
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    if {[$master isSequential]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL"} {
        lappend registers $clock
      }
      continue
    }
    if {![is_hold_cell $inst] && ![is_repeater $inst]} {
      continue
    }
    if {[is_hold_cell $inst]} {
      lappend holds $inst
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return [list $registers $holds]
}

# Rising-edge clock arrival at a pin in one scene, midway between early and
# late, as sign-off takes the mean clock arrival of the registers. The pin
# property would give the latest over all scenes instead.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# ---------------------------------------------------------------- groups
# Each SRAM input is grouped under the clock pin that checks it, by the
# setup and hold arcs of the macro's Liberty.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort $macros]
if {[llength $macros] != $macro_count} {
  fail figures "[llength $macros] SRAMs found, $macro_count expected"
}

set groups {}
foreach name $macros {
  set macro [$block findInst $name]
  set clock_pins [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
  if {[llength $clock_pins] == 0} {
    fail figures "$name has no clock pin"
    continue
  }
  set checked {}
  foreach clock_pin $clock_pins {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      fail figures "[get_full_name $clock_pin] carries [llength $clocks] clocks, one expected"
      continue
    }
    set group [list $name [get_property $clock_pin name]]
    lappend groups $group
    lappend checked $clock_pin
    set group_clock($group)     [get_name [lindex $clocks 0]]
    set group_clock_pin($group) $clock_pin
    set group_inputs($group)    {}
    set group_registers($group) {}
    set group_holds($group)     {}
  }
  foreach data_pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
    set iterm [$macro findITerm [get_property $data_pin name]]
    if {[get_property $data_pin is_clock] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach clock_pin $checked {
      if {[llength [get_timing_edges -from $clock_pin -to $data_pin]] == 0} {
        continue
      }
      set group [list $name [get_property $clock_pin name]]
      lassign [input_cone $iterm] registers holds
      lappend group_inputs($group) $data_pin
      lappend group_registers($group) {*}$registers
      lappend group_holds($group) {*}$holds
    }
  }
}

# A slice writes the same data to both of its banks, so a hold cell ahead
# of the shared inverter serves two SRAMs and is counted for each.
set hold_macros [dict create]
foreach group $groups {
  foreach inst [lsort -unique $group_holds($group)] {
    dict set hold_macros $inst [lindex $group 0] 1
  }
}

# ---------------------------------------------------------------- figures
set rows {}
foreach group $groups {
  lassign $group name pin
  set clock $group_clock($group)
  set inputs $group_inputs($group)
  set registers [lsort -unique $group_registers($group)]
  set holds [lsort -unique $group_holds($group)]
  set hold_area 0.0
  set shared 0
  foreach inst $holds {
    set hold_area [expr {$hold_area + [cell_area $inst]}]
    if {[dict size [dict get $hold_macros $inst]] > 1} {
      incr shared
    }
  }
  if {[llength $inputs] == 0} {
    fail registers "$name/$pin: none of its inputs is connected"
    continue
  }
  if {[llength $registers] == 0} {
    fail registers "$name/$pin: no register reaches its [llength $inputs] inputs"
    continue
  }
  foreach corner $corners {
    set scene func_$corner
    if {[catch {
      set macro_arrival [clock_arrival $group_clock_pin($group) $clock $scene]
      set values {}
      foreach register $registers {
        lappend values [clock_arrival [get_pins [pin_name $register]] $clock $scene]
      }
      set slack ""
      foreach path [find_timing_paths -path_delay min -scenes $scene -to $inputs \
                      -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
          set slack $value
        }
      }
      if {$slack eq ""} {
        error "no hold path ends at its inputs"
      }
    } message]} {
      fail figures "$name/$pin at $corner: $message"
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set advance [expr {$mean - $macro_arrival}]
    lappend rows [list $corner $name $pin $macro_arrival [llength $values] $mean \
      [lindex $values 0] [lindex $values end] $advance $slack [llength $holds] $shared $hold_area]
  }
}

# ---------------------------------------------------------------- report
# A planted case writes its table beside the real one, never over it.
set report_file $::env(REPORTS_DIR)/macro_clocks.rpt
if {$::env(CHECK_CASE) ne ""} {
  set report_file $::env(REPORTS_DIR)/macro_clocks_case.rpt
}
set report [open $report_file w]
puts $report [format "%-6s %-28s %-5s %9s %9s %9s %9s %9s %10s %8s %10s %7s %9s" \
  corner macro pin clock_ps registers mean_ps least_ps most_ps advance_ps hold_ps hold_cells shared hold_um2]
foreach corner $corners {
  foreach row $rows {
    if {[lindex $row 0] eq $corner} {
      puts $report [format "%-6s %-28s %-5s %9.1f %9d %9.1f %9.1f %9.1f %10.1f %8.1f %10d %7d %9.2f" {*}$row]
    }
  }
}
set all_holds [dict keys $hold_macros]
set total_area 0.0
foreach inst $all_holds {
  set total_area [expr {$total_area + [cell_area $inst]}]
}
puts $report [format "hold cells on SRAM inputs: %d, %.2f um2, each counted once" \
  [llength $all_holds] $total_area]
puts $report "parasitics: $signoff_dir/parasitics"
close $report
puts [exec cat $report_file]

# ---------------------------------------------------------------- checks
set least ""
foreach row $rows {
  lassign $row corner name pin macro_arrival count mean first last advance
  if {$advance < 0.0} {
    fail advance [format "%s/%s at %s: clock %.1f ps, %.1f ps after the mean of its %d registers" \
      $name $pin $corner $macro_arrival [expr {-$advance}] $count]
  }
  if {$least eq "" || $advance < [lindex $least 0]} {
    set least [list $advance "$name/$pin at $corner"]
  }
}
if {[llength $rows] == 0} {
  fail figures "no SRAM clock pin was measured"
}

if {![dict exists $failed figures]} {
  puts [format "PASS %-9s %d SRAMs, %d clock pins, every figure read at %s" \
    figures [llength $macros] [llength $groups] [join $corners {, }]]
}
if {![dict exists $failed registers]} {
  puts [format "PASS %-9s every clock pin has registers behind its inputs" registers]
}
if {![dict exists $failed advance] && $least ne ""} {
  puts [format "PASS %-9s every clock pin ahead of its registers, least advance %.1f ps (%s)" \
    advance {*}$least]
}
puts "note: the SRAM views are typical only, so hold slack at their inputs is an estimate"

if {$failures > 0} {
  error "$failures SRAM clock checks failed"
}
