# ----------------------------------------------------------------------------
# check_views.tcl : hand-off views against the layout and the constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] .. flow probe_bounds.tcl]

set script_file [file normalize [info script]]
set view_dir    $::env(VIEW_DIR)
set work_dir    $::env(VIEW_WORK)
set check_case  [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
set threads     [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
file mkdir $work_dir

set check_modes   {func shift capture}
set check_corners {SS TT FF}
set pin_file      constraints/frx.pins
set view_files    {frx.v frx.def frx.lef frx.spef frx.gds frx_SS.lib frx_TT.lib frx_FF.lib
                   frx_func.sdc frx_shift.sdc frx_capture.sdc}

# Arcs of a timing view against OpenSTA's timing of the netlist, in ps. The
# view may differ by its rounding, its load steps and the two timers' delay
# calculation, which came to 1.3 ps at most on either side.
set arc_optimism_max   3.0
set arc_pessimism_max  3.0

# The view puts each added load behind the whole resistance of the port
# net, where OpenSTA shields part of it, so its clock-to-output grows a
# little too fast with load (about 0.3 ohm for each ohm of the port net).
# With the port buffers at their pins, loads above 25 fF, two and a half
# times the specified port load of 10 fF, read up to 6 ps late at 92 fF.
# They are reported and not judged.
set arc_load_max       25.0

# A reference register of a port budget other than the project's, in ps
set reference_tolerance 0.5

# Commands that a stand-alone SDC may hold
set sdc_commands {current_design create_clock create_generated_clock set_clock_uncertainty
                  set_clock_latency set_clock_transition set_propagated_clock set_clock_groups
                  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
                  set_multicycle_path set_case_analysis set_disable_timing set_timing_derate
                  set_load set_driving_cell set_input_transition set_max_transition
                  set_max_capacitance set_max_fanout set_units}

# Timer variables that a stand-alone SDC may set, with their values. The
# functional constraints time the reset outputs through the synchronizers'
# clear arcs, which the timer passes only with this one set.
set sdc_variables {sta_preset_clear_arcs_enabled 1}

set failures 0

# Each check runs apart; one that cannot run fails.
proc check {name body} {
  global failures
  set details {}
  if {[catch {uplevel 1 [list apply [list {} $body]]} result]} {
    set ok 0
    set details "could not run: $result"
  } else {
    lassign $result ok details
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

proc view_file {name} {
  set file [file join $::view_dir $name]
  if {![file exists $file]} {
    error "no view $file"
  }
  return $file
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Up to a few entries of a list, for a report line
proc some {items {count 4}} {
  set shown [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append shown " and [expr {[llength $items] - $count}] more"
  }
  return $shown
}

# ---------------------------------------------------------------- SDC text
# Commands of an SDC file, continuation lines joined, comments left out,
# each as {line text}
proc sdc_statements {file} {
  set statements {}
  set pending ""
  set number 0
  foreach line [split [read_text $file] "\n"] {
    incr number
    if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
      continue
    }
    if {$pending eq ""} {
      set first $number
    }
    if {[regsub {\\\s*$} $line " " line]} {
      append pending $line
      continue
    }
    lappend statements [list $first [string trim "$pending$line"]]
    set pending ""
  }
  if {$pending ne ""} {
    error "$file ends inside a command"
  }
  return $statements
}

# ---------------------------------------------------------------- Liberty
# A Liberty file as nested groups {type arguments attributes members}. Any
# text that is not a group, an attribute or a closing brace stops the read.
proc liberty_read {file} {
  set text [read_text $file]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {\\\n} $text " " text
  set tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,"]} $text]
  set count [llength $tokens]
  set depth 0
  set members(0) {}
  set position 0
  while {$position < $count} {
    set word [lindex $tokens $position]
    if {$word eq "\}"} {
      if {$depth == 0} {
        error "cannot read $file: a brace closes no group"
      }
      set group [list $kind($depth) $arguments($depth) $attributes($depth) $members($depth)]
      incr depth -1
      lappend members($depth) $group
      incr position
      continue
    }
    set next [lindex $tokens $position+1]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $word] || $next ni {: (}} {
      error "cannot read $file near '[lrange $tokens $position $position+6]'"
    }
    if {$next eq ":"} {
      set value [lindex $tokens $position+2]
      if {[lindex $tokens $position+3] ne ";" || $value in {; ( ) \{ \} : , \"}} {
        error "cannot read $file near '[lrange $tokens $position $position+6]'"
      }
      dict set attributes($depth) $word [string trim $value \"]
      incr position 4
      continue
    }
    set values {}
    set index [expr {$position + 2}]
    while {[set token [lindex $tokens $index]] ne ")"} {
      if {$index >= $count || $token in {( \{ \} : ; \"}} {
        error "cannot read $file near '[lrange $tokens $position $position+6]'"
      }
      if {$token ne ","} {
        lappend values [string trim $token \"]
      }
      incr index
    }
    set after [lindex $tokens $index+1]
    if {$after eq "\{"} {
      incr depth
      set kind($depth) $word
      set arguments($depth) $values
      set attributes($depth) {}
      set members($depth) {}
    } elseif {$after eq ";"} {
      dict set attributes($depth) $word $values
    } else {
      error "cannot read $file near '[lrange $tokens $position $position+6]'"
    }
    set position [expr {$index + 2}]
  }
  if {$depth != 0} {
    error "cannot read $file: $depth groups are not closed"
  }
  return $members(0)
}

proc numbers {text} {
  set values {}
  foreach value [split $text ","] {
    set value [string trim $value]
    if {![string is double -strict $value]} {
      error "'$value' is not a number"
    }
    lappend values $value
  }
  return $values
}

# The cell of a timing view: pins maps each pin to its arcs. An arc is {related type early tables}, and a table
# maps its kind (cell_rise, setup rise_constraint and so on) to
# {variables axes rows}.
proc liberty_cell {file} {
  set groups [liberty_read $file]
  if {[llength $groups] != 1 || [lindex $groups 0 0] ne "library"} {
    error "$file holds no single library"
  }
  lassign [lindex $groups 0] kind arguments library members
  set units [list [dict get $library time_unit] [dict get $library capacitive_load_unit]]
  if {$units ne {1ps {1 fF}}} {
    error "$file is in $units, not ps and fF"
  }
  set templates [dict create]
  set cells {}
  foreach member $members {
    lassign $member kind arguments attributes
    if {$kind eq "lu_table_template"} {
      dict set templates [lindex $arguments 0] $attributes
    } elseif {$kind eq "cell"} {
      lappend cells $member
    }
  }
  if {[llength $cells] != 1} {
    error "$file holds [llength $cells] cells"
  }
  set pins [dict create]
  set groups [lindex $cells 0 3]
  while {[llength $groups]} {
    set groups [lassign $groups group]
    lassign $group kind arguments attributes members
    if {$kind eq "bus"} {
      lappend groups {*}$members
      continue
    }
    if {$kind ne "pin"} {
      continue
    }
    set pin [lindex $arguments 0]
    set arcs {}
    foreach timing $members {
      lassign $timing kind - arc tables
      if {$kind ne "timing"} {
        continue
      }
      set related [expr {[dict exists $arc related_pin] ? [dict get $arc related_pin] : ""}]
      set early [dict exists $arc sdf_cond]
      set kinds [dict create]
      foreach table $tables {
        lassign $table kind arguments attributes
        set template [lindex $arguments 0]
        set variables {}
        set axes {}
        foreach axis {1 2} {
          if {$template ne "scalar" && ![dict exists $templates $template]} {
            error "$file: no template $template"
          }
          if {$template ne "scalar" && [dict exists $templates $template variable_$axis]} {
            lappend variables [dict get $templates $template variable_$axis]
            set source [expr {[dict exists $attributes index_$axis] ? $attributes : [dict get $templates $template]}]
            lappend axes [numbers [lindex [dict get $source index_$axis] 0]]
          }
        }
        set rows [lmap row [dict get $attributes values] {numbers $row}]
        dict set kinds $kind [list $variables $axes $rows]
      }
      lappend arcs [list $related [dict get $arc timing_type] $early $kinds]
    }
    dict set pins $pin [list $arcs]
  }
  return $pins
}

# Value of a table where each slew axis is at zero, as a list along the
# load axis if the table has one: {loads values}
proc zero_slew {table} {
  lassign $table variables axes rows
  set rows [expr {[llength $axes] == 2 ? $rows : [list [join $rows]]}]
  set loads {}
  set row 0
  set column -1
  foreach variable $variables axis $axes number {0 1} {
    if {[string match *transition $variable]} {
      set at [lsearch -real -exact $axis 0.0]
      if {$at < 0} {
        error "the $variable axis has no zero"
      }
      if {$number == 0} {
        set row $at
      } else {
        set column $at
      }
    } elseif {$variable eq "total_output_net_capacitance"} {
      set loads $axis
    } else {
      error "unknown table axis $variable"
    }
  }
  if {$loads eq ""} {
    return [list {} [lindex $rows $row [expr {max($column, 0)}]]]
  }
  if {[lindex $variables 0] eq "total_output_net_capacitance"} {
    return [list $loads [lindex $rows 0]]
  }
  return [list $loads [lindex $rows $row]]
}

# ---------------------------------------------------------------- LEF and DEF
# Pins of the abstract: size and {pin {use rectangles}}, a rectangle as
# {layer x1 y1 x2 y2} in database units
proc lef_pins {file units} {
  set tokens [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read_text $file] ""]]
  set size {}
  set pins [dict create]
  set pin ""
  set layer ""
  set macros 0
  for {set at 0} {$at < [llength $tokens]} {incr at} {
    set word [lindex $tokens $at]
    switch -- $word {
      MACRO {
        incr macros
      }
      SIZE {
        lassign [lrange $tokens $at+1 $at+4] width by height end
        if {$by ne "BY" || $end ne ";"} {
          error "cannot read the SIZE of $file"
        }
        set size [list [expr {round($width * $units)}] [expr {round($height * $units)}]]
      }
      PIN {
        set pin [lindex $tokens [incr at]]
        dict set pins $pin {use {} rectangles {}}
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin use [lindex $tokens $at+1]
        }
      }
      OBS {
        set pin ""
      }
      LAYER {
        set layer [lindex $tokens $at+1]
      }
      RECT {
        set corners [lrange $tokens $at+1 $at+4]
        if {[lindex $tokens $at+5] ne ";" || ![string is list $corners] ||
            [llength [lsearch -all -not -regexp $corners {^-?[0-9.]+$}]]} {
          error "cannot read a RECT of $file: [lrange $tokens $at $at+5]"
        }
        if {$pin ne ""} {
          dict with pins $pin {
            lappend rectangles [list $layer {*}[lmap value $corners {expr {round($value * $units)}}]]
          }
        }
      }
      END {
        if {[lindex $tokens $at+1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  if {$macros != 1 || $size eq ""} {
    error "$file holds $macros macros"
  }
  return [list $size $pins]
}

# Die area, pins and component masters of the DEF, read up to its nets
proc def_layout {file} {
  set channel [open $file]
  set die {}
  set units {}
  set section ""
  set statement ""
  set pins [dict create]
  set masters [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS)\s} $line]} {
      break
    }
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
      set die [list $x1 $y1 $x2 $y2]
      continue
    }
    if {[regexp {^(PINS|COMPONENTS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (PINS|COMPONENTS)} $line]} {
      set section ""
      continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- \S+ (\S+)} $line -> master]} {
      dict incr masters $master
    } elseif {$section eq "PINS"} {
      append statement " $line"
      if {[string match *\; [string trim $line]]} {
        def_pin pins $statement
        set statement ""
      }
    }
  }
  close $channel
  if {$die eq "" || $units eq "" || [dict size $pins] == 0} {
    error "$file has no die area, units or pins"
  }
  return [list $units $die $pins $masters]
}

# One PINS statement into {pin {use rectangles}}, each port's shapes moved
# to its placement and orientation
proc def_pin {pins_name statement} {
  upvar 1 $pins_name pins
  if {![regexp {^\s*- (\S+)} $statement -> pin]} {
    error "cannot read the DEF pin '$statement'"
  }
  regexp {\+ USE (\S+)} $statement -> use
  set rectangles {}
  foreach port [lrange [split [string map {"+ PORT" \x01} $statement] \x01] 1 end] {
    if {![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> x y orient]} {
      error "the DEF pin $pin has a port without a placement"
    }
    foreach {- layer x1 y1 x2 y2} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
      set points {}
      foreach {px py} [list $x1 $y1 $x2 $y2] {
        switch -- $orient {
          N  { lappend points $px $py }
          S  { lappend points [expr {-$px}] [expr {-$py}] }
          W  { lappend points [expr {-$py}] $px }
          E  { lappend points $py [expr {-$px}] }
          FN { lappend points [expr {-$px}] $py }
          FS { lappend points $px [expr {-$py}] }
          FW { lappend points $py $px }
          FE { lappend points [expr {-$py}] [expr {-$px}] }
          default { error "the DEF pin $pin has orientation $orient" }
        }
      }
      lassign $points ax ay bx by
      lappend rectangles [list $layer [expr {$x + min($ax, $bx)}] [expr {$y + min($ay, $by)}] \
                                      [expr {$x + max($ax, $bx)}] [expr {$y + max($ay, $by)}]]
    }
  }
  if {[llength $rectangles] == 0} {
    error "the DEF pin $pin has no shape"
  }
  dict set pins $pin [list use $use rectangles [lsort $rectangles]]
}

# ---------------------------------------------------------------- netlist
# The libraries' warnings about one another are kept out of the log. The
# body of with_output_to_variable runs in a frame of its own and returns an
# error as its value, so it names globals and keeps its own status.
proc read_design {corners} {
  set ::library_files {}
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      if {$file ni $::library_files} {
        lappend ::library_files $file
      }
    }
  }
  with_output_to_variable ::library_messages {
    set ::library_status [catch {
      foreach file $::library_files {
        read_liberty $file
      }
    } ::library_error]
  }
  if {$::library_status} {
    error "cannot read the libraries: $::library_error"
  }
  read_verilog [view_file frx.v]
  link_design frx
}

# Rising clock arrival at a register clock pin in one scene, midway between
# early and late, in ps
proc clock_arrival {scene clock pin} {
  set ::arrival_scene $scene
  set ::arrival_pin $pin
  with_output_to_variable report {
    set ::arrival_status [catch {report_arrival -scene $::arrival_scene -digits 4 [get_pins $::arrival_pin]} ::arrival_error]
  }
  if {$::arrival_status} {
    error "no arrival at $pin: $::arrival_error"
  }
  set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
  if {![regexp $pattern $report -> early late] || ![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising $clock edge reaches $pin in $scene"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend ports [get_full_name $source]
    }
  }
  return [lsort -unique $ports]
}

# ============================================================================
# Session of one mode: the view's constraints, read alone, then the
# project's own constraints beside them
# ============================================================================
proc sdc_session {mode} {
  global view
  read_design $::check_corners
  set_mode $mode
  foreach corner $::check_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
  read_spef [view_file frx.spef]
  set view [view_file frx_$mode.sdc]

  set ::mode $mode
  check sdc_$mode {
    set mode $::mode
    set view $::view
    set problems {}
    set bounded [dict create]
    # Pins that a bound of the view ends at as a probe
    set probes [dict create]
    foreach statement [sdc_statements $view] {
      lassign $statement line text
      set command [lindex [regexp -inline {^\S+} $text] 0]
      if {$command eq "set" && [llength $text] == 3
          && [dict exists $::sdc_variables [lindex $text 1]]
          && [dict get $::sdc_variables [lindex $text 1]] eq [lindex $text 2]} {
        continue
      }
      if {$command ni $::sdc_commands} {
        lappend problems "line $line is not an SDC command ($command)"
      }
      if {$command eq "set_max_delay" && [regexp -- {-from (.*?)(-to |-through |$)} $text -> from]} {
        foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
          dict set bounded $name 1
        }
      }
      if {$command eq "set_max_delay" && [regexp -- {-probe\M} $text] && [regexp -- {-to (.*)$} $text -> to]} {
        foreach {- name} [regexp -all -inline {get_pins \{([^\}]+)\}} $to] {
          dict set probes $name 1
        }
      }
    }
    if {[info commands at_mean_arrival] ne ""} {
      error "the session is not a plain one"
    }
    with_output_to_variable messages {
      set ::read_status [catch {read_sdc -mode $::mode $::view} ::read_error]
    }
    # OpenSTA warns of a probe's pin as of any inner pin that ends a bound,
    # so that warning stands for the view's probes alone.
    set told {}
    foreach line [split [string trim $messages] "\n"] {
      if {[regexp {1551\M.*'([^']+)' is not a valid endpoint} $line -> name] && [dict exists $probes $name]} {
        continue
      }
      if {[string trim $line] ne ""} {
        lappend told [string trim $line]
      }
    }
    if {$::read_status} {
      lappend problems "read_sdc stops: $::read_error"
    } elseif {[llength $told]} {
      lappend problems "read_sdc reports: [string range [join $told { }] 0 300]"
    }

    # Every input a delay, a bound or a constant, every output a delay or a
    # bound, every register a clock
    with_output_to_variable report {
      check_setup -verbose -no_input_delay -no_output_delay -no_clock
    }
    with_output_to_variable bounds {
      check_setup -verbose -unconstrained_endpoints
    }
    set unbounded {}
    set listing 0
    foreach line [split $bounds "\n"] {
      if {[regexp {^Warning:.*unconstrained endpoint} $line]} {
        set listing 1
      } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
        lappend unbounded $name
      }
    }
    # An output with a delay that no timed path reaches: a bound that ends
    # inside the block without -probe cuts the paths through its pin.
    set delayed {}
    foreach statement [sdc_statements $view] {
      set text [lindex $statement 1]
      if {[regexp {^set_output_delay\s} $text]} {
        foreach {- name} [regexp -all -inline {get_ports \{([^\}]+)\}} $text] {
          dict set delayed $name 1
        }
      }
    }
    foreach name $unbounded {
      if {[dict exists $delayed $name]} {
        lappend problems "output $name has a delay and no timed path"
      }
    }
    set kind ""
    foreach line [split $report "\n"] {
      if {[regexp {^Warning: .*input ports? missing set_input_delay} $line]} {
        set kind input
      } elseif {[regexp {^Warning: .*output ports? missing set_output_delay} $line]} {
        set kind output
      } elseif {[regexp {^Warning: .*unclocked register} $line]} {
        set kind register
      } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
        if {$kind eq "input"} {
          # An asynchronous input has a bound in place of a delay.
          set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
          if {$value ni {0 1} && ![dict exists $bounded $name]} {
            lappend problems "input $name has no delay"
          }
        } elseif {$kind eq "output"} {
          if {$name in $unbounded} {
            lappend problems "output $name has no delay"
          }
        } else {
          lappend problems "register pin $name has no clock"
        }
      } elseif {[string trim $line] ne ""} {
        lappend problems "check_setup: $line"
        set kind ""
      }
    }
    list [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [some $problems 4] : "reads alone, [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, clocks on [join [clock_ports] {, }]"}]
  }

  # The project's constraints take the port budgets from sign-off's procedure
  # of the mean clock arrival. Written out here, they must be the view's.
  check budgets_$mode {
    set mode $::mode
    set view $::view
    set_mode project_$mode
    foreach corner $::check_corners {
      define_scene project_${mode}_$corner -mode project_$mode -liberty [corner_libraries $corner]
    }
    set ::clock_tree_built 1
    # Written as the views are: write_sdc leaves out -probe, which
    # probe_bounds_restore puts back.
    probe_bounds_watch
    set ::probe_bounds::bounds {}
    with_output_to_variable messages {
      set ::read_status [catch {read_sdc -mode project_$::mode constraints/$::mode.sdc} ::read_error]
    }
    if {$::read_status} {
      error "the project's constraints stop: $::read_error"
    }
    set project [file join $::work_dir project_$mode.sdc]
    write_sdc -no_timestamp $project
    probe_bounds_restore $project
    set references [dict create]
    set lines [dict create]
    foreach {name file} [list view $view project $project] {
      set counts [dict create]
      foreach statement [sdc_statements $file] {
        set text [lindex $statement 1]
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> clock pin]} {
          if {![dict exists $references $name $clock] || $pin ni [dict get $references $name $clock]} {
            dict lappend references $name $clock $pin
          }
          regsub { -reference_pin \[get_pins \{[^\}]+\}\]} $text { -reference_pin REFERENCE} text
        }
        dict incr counts $text
      }
      dict set lines $name $counts
    }
    set differ {}
    foreach {name other} {view project project view} {
      dict for {text count} [dict get $lines $name] {
        if {![dict exists $lines $other $text] || [dict get $lines $other $text] != $count} {
          lappend differ "$name: $text"
        }
      }
    }

    # Registers near the mean can swap places on rounding, so another
    # reference register stands if its clock arrives within the tolerance of
    # the project's at every corner.
    set moved {}
    if {[dict exists $references view]} {
      dict for {clock pins} [dict get $references view] {
        if {![dict exists $references project $clock] || [llength [dict get $references project $clock]] != 1} {
          lappend differ "view: -reference_pin for $clock that the project has not once"
          continue
        }
        set other [dict get $references project $clock]
        foreach pin $pins {
          if {$pin eq $other} {
            continue
          }
          foreach corner $::check_corners {
            set scene project_${mode}_$corner
            set gap [expr {[clock_arrival $scene $clock $pin] - [clock_arrival $scene $clock $other]}]
            lappend moved [format "%s %s %.3f ps" $clock $corner $gap]
            if {abs($gap) > $::reference_tolerance} {
              lappend differ [format "the view's reference for %s arrives %.3f ps from the project's at %s" $clock $gap $corner]
            }
          }
        }
      }
    }
    set ports 0
    dict for {text count} [dict get $lines view] {
      if {[regexp {^set_(input|output)_delay} $text]} {
        incr ports $count
      }
    }
    if {[llength $differ]} {
      list 0 "[llength $differ] commands differ, first: [some $differ 2]"
    } else {
      list 1 "the project's commands, $ports port delays[expr {[llength $moved] ? ", reference registers apart by [some $moved 3]" : ""}]"
    }
  }
}

# ============================================================================
# Session of one corner: each arc of the timing view against OpenSTA's
# timing of the netlist and SPEF, with the view's functional constraints
# less the port drivers, delays and loads
# ============================================================================
proc liberty_session {corner} {
  global pins clocks timed delays
  if {[catch {liberty_cell [view_file frx_$corner.lib]} pins]} {
    check liberty_$corner [list error $pins]
    return
  }
  read_design [list $corner]

  set model_sdc [file join $::work_dir model_$corner.sdc]
  set channel [open $model_sdc w]
  foreach statement [sdc_statements [view_file frx_func.sdc]] {
    set text [lindex $statement 1]
    if {![regexp {^set_(driving_cell|input_delay|output_delay|load)\s} $text]} {
      puts $channel $text
    }
  }
  close $channel
  read_sdc $model_sdc
  read_spef [view_file frx.spef]

  # ---------------------------------------------------------------- inputs
  # Setup and hold from each input, as the view defines them: the latest
  # (setup) or earliest (hold) data against the register's clock, with the
  # check's own margin, OCV included. Inputs that share no register are
  # timed together, one search a group.
  set clocks [dict create]
  foreach clock [all_clocks] {
    dict set clocks [get_name $clock] [lmap source [get_property $clock sources] {get_full_name $source}]
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [clock_ports]} {
      lappend inputs [get_full_name $port]
    }
  }

  # The inputs get a delay on no clock, as the model's writer gives them, so
  # that exceptions between clocks do not cut their paths.
  sta::set_use_default_arrival_clock 1
  set_input_delay 0 [get_ports $inputs]

  # Register endpoints of each input
  set users [dict create]
  foreach name $inputs {
    foreach pin [sta::find_fanout_pins [list [sta::get_port_pin [get_ports $name]]] 1 1 0 0 0 0] {
      dict lappend users [get_full_name $pin] $name
    }
  }
  set conflicts [dict create]
  dict for {end names} $users {
    foreach name $names {
      foreach other $names {
        if {$other ne $name} {
          dict set conflicts $name $other 1
        }
      }
    }
  }
  # Groups of inputs that share no endpoint
  set groups [dict create]
  set group_of [dict create]
  foreach name $inputs {
    set taken {}
    if {[dict exists $conflicts $name]} {
      foreach other [dict keys [dict get $conflicts $name]] {
        if {[dict exists $group_of $other]} {
          lappend taken [dict get $group_of $other]
        }
      }
    }
    for {set group 0} {$group in $taken} {incr group} {}
    dict set group_of $name $group
    dict lappend groups $group $name
  }

  # Worst margin of each input, data edge and clock edge
  set timed [dict create]
  dict for {group names} $groups {
    foreach data {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${data}_from [get_ports $names] -path_delay $side \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set clock [$end target_clk]
          if {$clock eq "NULL" || $clock eq ""} {
            continue
          }
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set margin [$end margin]
          set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
          set start [[$end path] start_path]
          set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set key [list [get_full_name [$start pin]] [expr {$side eq "max" ? "setup" : "hold"}] \
                     $edge [get_name $clock] [expr {[$start edge] eq "^" ? "rise" : "fall"}]]
          set value [sta::time_sta_ui $value]
          if {![dict exists $timed $key] || $value > [dict get $timed $key]} {
            dict set timed $key $value
          }
        }
      }
    }
  }

  # ---------------------------------------------------------------- outputs
  # Clock to output at each load of the view's tables, with no derate: the
  # chip derates the view's delays as it derates a cell's.
  unset_timing_derate
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set rounds [dict create]
  foreach name $outputs {
    if {![dict exists $pins $name]} {
      continue
    }
    foreach arc [lindex [dict get $pins $name] 0] {
      lassign $arc related type early tables
      if {$type ni {rising_edge falling_edge}} {
        continue
      }
      foreach kind {cell_rise cell_fall} {
        if {![dict exists $tables $kind]} {
          continue
        }
        lassign [zero_slew [dict get $tables $kind]] loads values
        set index 0
        foreach load $loads value $values {
          dict lappend rounds [list $kind $early $index $related $type] [list $name $load $related $type $value]
          incr index
        }
      }
    }
  }
  # One round a table point, each output loaded as that point says
  set delays [dict create]
  dict for {round entries} $rounds {
    lassign $round kind early index
    foreach entry $entries {
      lassign $entry name load
      set_load -pin_load $load [get_ports $name]
    }
    # The arrivals follow the new loads once the timer has updated.
    sta::worst_slack_cmd max
    set data [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
    set side [expr {$early ? "min" : "max"}]
    foreach entry $entries {
      lassign $entry name load related type value
      set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
      set paths [$vertex path_iterator $data $side]
      set found {}
      while {[$paths has_next]} {
        set path [$paths next]
        lassign [split [$path tag]] - - - clock mark
        if {![dict exists $clocks $clock] || $related ni [dict get $clocks $clock]} {
          continue
        }
        if {($mark eq "^") != ($type eq "rising_edge")} {
          continue
        }
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
        if {$found eq "" || ($early ? $time < $found : $time > $found)} {
          set found $time
        }
      }
      $paths finish
      dict set delays [list $name $kind $early $index $related $type] [list $found $value $load]
    }
  }

  set ::corner $corner
  check liberty_$corner {
    set table [open [file join $::work_dir liberty_$::corner.txt] w]
    puts $table [format "%-28s %-6s %-22s %-10s %8s %10s %10s %8s" pin side kind related load view timed excess]
    set compared 0
    set beyond 0
    set beyond_optimism 0.0
    set worst_optimism 0.0
    set worst_pessimism 0.0
    set problems {}
    set unjudged [dict create]
    set timed $::timed
    dict for {name entry} $::pins {
      lassign $entry arcs
      foreach arc $arcs {
        lassign $arc related type early tables
        if {$type in {setup_rising setup_falling hold_rising hold_falling}} {
          lassign [split $type _] role edge
          set clock ""
          dict for {candidate sources} $::clocks {
            if {$related in $sources} {
              set clock $candidate
            }
          }
          foreach {kind data} {rise_constraint rise fall_constraint fall} {
            if {![dict exists $tables $kind]} {
              continue
            }
            set value [lindex [zero_slew [dict get $tables $kind]] 1]
            set key [list $name $role $edge $clock $data]
            if {![dict exists $timed $key]} {
              lappend problems "$name $role $data to $related: the netlist has no such path"
              continue
            }
            set own [dict get $timed $key]
            dict unset timed $key
            # A larger setup or hold value is the pessimistic side.
            set excess [expr {$value - $own}]
            puts $table [format "%-28s %-6s %-22s %-10s %8s %10.2f %10.2f %8.2f" $name $data "$role $edge" $related - $value $own $excess]
            incr compared
            set worst_optimism [expr {max($worst_optimism, -$excess)}]
            set worst_pessimism [expr {max($worst_pessimism, $excess)}]
            if {-$excess > $::arc_optimism_max || $excess > $::arc_pessimism_max} {
              lappend problems [format "%s %s %s to %s: %.2f in the view, %.2f timed" $name $role $data $related $value $own]
            }
          }
        } elseif {$type in {rising_edge falling_edge}} {
          foreach kind {cell_rise cell_fall} {
            if {![dict exists $tables $kind]} {
              continue
            }
            lassign [zero_slew [dict get $tables $kind]] loads values
            for {set index 0} {$index < [llength $loads]} {incr index} {
              lassign [dict get $::delays [list $name $kind $early $index $related $type]] own value load
              if {$own eq ""} {
                lappend problems "$name $kind from $related: the netlist has no such path"
                continue
              }
              # The late delay is pessimistic when larger, the early when smaller.
              set excess [expr {$early ? $own - $value : $value - $own}]
              puts $table [format "%-28s %-6s %-22s %-10s %8.4g %10.2f %10.2f %8.2f" $name \
                [expr {$early ? "early" : "late"}] "$kind $type" $related $load $value $own $excess]
              if {$load > $::arc_load_max} {
                incr beyond
                set beyond_optimism [expr {max($beyond_optimism, -$excess)}]
                continue
              }
              incr compared
              set worst_optimism [expr {max($worst_optimism, -$excess)}]
              set worst_pessimism [expr {max($worst_pessimism, $excess)}]
              if {-$excess > $::arc_optimism_max || $excess > $::arc_pessimism_max} {
                lappend problems [format "%s %s %s from %s at %.4g fF: %.2f in the view, %.2f timed" \
                  $name [expr {$early ? "early" : "late"}] $kind $related $load $value $own]
              }
            }
          }
        } else {
          dict incr unjudged $type
        }
      }
    }
    close $table
    dict for {key value} $timed {
      lappend problems "[lrange $key 0 1] [lindex $key 4] to [lindex $key 3]: no arc in the view"
    }
    set summary [format "%d values, at most %.2f ps optimistic and %.2f ps pessimistic; %d above %g fF, up to %.2f ps optimistic, not judged" \
      $compared $worst_optimism $worst_pessimism $beyond $::arc_load_max $beyond_optimism]
    if {[dict size $unjudged]} {
      append summary "; not judged: [join [lmap {type count} $unjudged {format "%d %s" $count $type}] {, }]"
    }
    list [expr {[llength $problems] == 0 && $compared > 0}] \
      [expr {[llength $problems] ? "[llength $problems] arcs off: [some $problems 3]" : $summary}]
  }
}

# ============================================================================
# Checks on the files alone, then the sessions
# ============================================================================
proc driver {} {
  if {$::check_case ne ""} {
    source $::check_case
  }

  check views {
    set missing {}
    foreach name $::view_files {
      set file [file join $::view_dir $name]
      if {![file exists $file] || [file size $file] == 0} {
        lappend missing $name
      }
    }
    list [expr {[llength $missing] == 0}] \
      [expr {[llength $missing] ? "missing or empty: [join $missing {, }]" : "[llength $::view_files] files in $::view_dir"}]
  }

  set ::layout [def_layout [view_file frx.def]]

  # ---------------------------------------------------------------- netlist
  # Every cell of the DEF but the physical ones, and nothing else
  check netlist {
    lassign $::layout units die pins masters
    set physical [dict create]
    set known [dict create]
    foreach lef [concat $::SC_LEF $::ADDITIONAL_LEFS] {
      set master ""
      foreach line [split [read_text $lef] "\n"] {
        if {[regexp {^MACRO (\S+)} $line -> master]} {
          dict set known $master 1
        } elseif {[regexp {^\s*CLASS CORE (SPACER|WELLTAP)} $line] && $master ne ""} {
          dict set physical $master 1
        }
      }
    }
    set netlist [dict create]
    foreach line [split [read_text [view_file frx.v]] "\n"] {
      if {[regexp {^\s*([A-Za-z_]\w*)\s+\S} $line -> master] && [dict exists $known $master]} {
        dict incr netlist $master
      }
    }
    set problems {}
    set expected 0
    dict for {master count} $masters {
      if {[dict exists $physical $master]} {
        continue
      }
      incr expected $count
      set written [expr {[dict exists $netlist $master] ? [dict get $netlist $master] : 0}]
      if {$written != $count} {
        lappend problems "$master $written of $count"
      }
    }
    dict for {master count} $netlist {
      if {[dict exists $physical $master] || ![dict exists $masters $master]} {
        lappend problems "$count $master not in the layout's logic"
      }
    }
    set left 0
    dict for {master count} $masters {
      if {[dict exists $physical $master]} {
        incr left $count
      }
    }
    list [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [some $problems] : "$expected cells as in the DEF, $left fill and tap cells left out"}]
  }

  # ---------------------------------------------------------------- abstract
  check lef_size {
    lassign $::layout units die
    lassign [lef_pins [view_file frx.lef] $units] size
    lassign $die x1 y1 x2 y2
    set die_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    list [expr {$size eq $die_size}] \
      [format "LEF %.3f x %.3f um, die %.3f x %.3f um" {*}[lmap value [concat $size $die_size] {expr {$value / double($units)}}]]
  }

  check lef_pins {
    lassign $::layout units die def_pins
    lassign [lef_pins [view_file frx.lef] $units] size lef_pins
    lassign $die die_x die_y
    lassign $size width height
    set problems {}

    # Pin file: edge, layer and order from the west or the south
    set planned [dict create]
    set order [dict create]
    foreach line [split [read_text $::pin_file] "\n"] {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      lassign $line edge layer group name
      dict set planned $name [list $edge $layer]
      dict lappend order $edge $name
    }
    set signals [lsort [dict keys [dict filter $lef_pins script {name pin} {expr {[dict get $pin use] ni {POWER GROUND}}}]]]
    if {$signals ne [lsort [dict keys $planned]]} {
      lappend problems "the LEF's signal pins are not the pin file's"
    }

    set placed [dict create]
    dict for {name pin} $lef_pins {
      set rectangles [lsort [dict get $pin rectangles]]
      if {![dict exists $def_pins $name]} {
        lappend problems "$name is not in the DEF"
        continue
      }
      set moved [lmap shape [dict get $def_pins $name rectangles] {
        lassign $shape layer x1 y1 x2 y2
        list $layer [expr {$x1 - $die_x}] [expr {$y1 - $die_y}] [expr {$x2 - $die_x}] [expr {$y2 - $die_y}]
      }]
      if {$rectangles ne [lsort $moved]} {
        lappend problems "$name lies elsewhere in the DEF"
      }
      if {![dict exists $planned $name]} {
        continue
      }
      lassign [dict get $planned $name] edge layer
      if {[llength $rectangles] != 1} {
        lappend problems "$name has [llength $rectangles] shapes"
        continue
      }
      lassign [lindex $rectangles 0] shape_layer x1 y1 x2 y2
      set sides {}
      if {$y1 == 0} { lappend sides south }
      if {$x1 == 0} { lappend sides west }
      if {$y2 == $height} { lappend sides north }
      if {$x2 == $width} { lappend sides east }
      if {$sides ne [list $edge]} {
        lappend problems "$name on the [join $sides { and }] edge, planned $edge"
      }
      if {$shape_layer ne $layer} {
        lappend problems "$name on $shape_layer, planned $layer"
      }
      dict lappend placed $edge [list $name [expr {$edge in {south north} ? $x1 : $y1}]]
    }
    dict for {edge names} $order {
      set found [lmap entry [lsort -integer -index 1 [dict get $placed $edge]] {lindex $entry 0}]
      if {$found ne $names} {
        set at 0
        while {[lindex $found $at] eq [lindex $names $at]} {
          incr at
        }
        lappend problems "$edge edge out of order at [lindex $names $at] (found [lindex $found $at])"
      }
    }
    foreach name [dict keys $def_pins] {
      if {![dict exists $lef_pins $name]} {
        lappend problems "$name is not in the LEF"
      }
    }
    list [expr {[llength $problems] == 0}] \
      [expr {[llength $problems] ? [some $problems] : "[dict size $lef_pins] pins as in the DEF, [llength $signals] in the pin file's edge, layer and order"}]
  }

  # ---------------------------------------------------------------- corners
  # The views' clock to output grows from FF to SS at the first load.
  check liberty_corners {
    set values [dict create]
    set problems {}
    set read {}
    foreach corner $::check_corners {
      if {[catch {liberty_cell [view_file frx_$corner.lib]} cell]} {
        lappend problems "$corner: $cell"
        continue
      }
      lappend read $corner
      dict for {name entry} $cell {
        foreach arc [lindex $entry 0] {
          lassign $arc related type early tables
          if {$type ni {rising_edge falling_edge}} {
            continue
          }
          foreach kind {cell_rise cell_fall} {
            if {[dict exists $tables $kind]} {
              dict set values [list $name $related $type $early $kind] $corner \
                [lindex [lindex [zero_slew [dict get $tables $kind]] 1] 0]
            }
          }
        }
      }
    }
    # The corners that could be read are compared all the same.
    dict for {key corners} $values {
      if {[dict keys $corners] ne $read} {
        lappend problems "[lindex $key 0] [lindex $key 4] is in [join [dict keys $corners] {, }] only"
        continue
      }
      set order [lmap corner {FF TT SS} {expr {[dict exists $corners $corner] ? [dict get $corners $corner] : [continue]}}]
      if {$order ne [lsort -real -unique $order]} {
        lappend problems "[lindex $key 0] [lindex $key 4]: [join [lmap {corner value} $corners {format {%s %.2f} $corner $value}] {, }]"
      }
    }
    list [expr {[llength $problems] == 0 && [dict size $values] > 0}] \
      [expr {[llength $problems] ? "[llength $problems] arcs: [some $problems 3]" : "[dict size $values] clock-to-output arcs grow from FF to SS"}]
  }

  # ---------------------------------------------------------------- sessions
  # Each mode and each corner in an OpenSTA session of its own, three at a time
  set sessions {}
  foreach mode $::check_modes {
    lappend sessions sdc:$mode [list sdc_$mode budgets_$mode]
  }
  foreach corner $::check_corners {
    lappend sessions liberty:$corner [list liberty_$corner]
  }
  set running {}
  foreach {part names} $sessions {
    set command [list env VIEW_PART=$part VIEW_DIR=$::view_dir \
                   sta -no_splash -exit -threads $::threads $::script_file]
    lappend running $part $names [open "|$command 2>@1"]
    if {[llength $running] == 9 || $part eq [lindex $sessions end-1]} {
      foreach {part names channel} $running {
        set output [read $channel]
        set status [catch {close $channel} error]
        set results {}
        foreach line [split $output "\n"] {
          if {[regexp {^(PASS|FAIL) +(\S+) } $line -> verdict name]} {
            puts $line
            lappend results $name
            if {$verdict eq "FAIL"} {
              incr ::failures
            }
          }
        }
        foreach name $names {
          if {$name ni $results} {
            puts [format "%-4s %-20s %s" FAIL $name "the $part session ended without a result: [string range [string trim $error] 0 200]"]
            puts [join [lrange [split [string trim $output] "\n"] end-5 end] "\n"]
            incr ::failures
          }
        }
      }
      set running {}
    }
  }
}

if {[info exists ::env(VIEW_PART)]} {
  lassign [split $::env(VIEW_PART) :] part name
  ${part}_session $name
} else {
  driver
}

if {$failures > 0} {
  puts "$failures view checks failed"
  exit 1
}
puts "all view checks passed"
