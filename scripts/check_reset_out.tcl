# ----------------------------------------------------------------------------
# check_reset_out.tcl : rst_apb_n to apb_pready against its reset figure
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

# apb_pready is low at an APB edge 5000 ps after rst_apb_n falls, of which
# the output budget takes 4500 ps. The functional constraints bound the rest
# to the output of the port's driver.
set limit_ps 500.0
set mode     func
set corner   SS

set sdc_file constraints/$mode.sdc
if {[info exists ::env(RESET_OUT_SDC)] && $::env(RESET_OUT_SDC) ne ""} {
  set sdc_file $::env(RESET_OUT_SDC)
}

set signoff_dir build/signoff/frx
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}

set failures 0

# Each check runs apart, and one that cannot run fails.
proc check {name body} {
  global failures
  set details {}
  if {[catch {uplevel 1 [list apply [list {} $body]]} result]} {
    set ok 0
    set details "could not run: $result"
  } else {
    lassign $result ok details
  }
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

# ---------------------------------------------------------------- design
# Sign-off reads its own copy of a library where it had to change one.
set libraries {}
foreach file [corner_libraries $corner] {
  set copy $signoff_dir/liberty[file normalize $file]
  if {[file exists $copy]} {
    set file $copy
  }
  lappend libraries $file
}
set parasitics $signoff_dir/parasitics/$corner.spef
if {![file exists $parasitics]} {
  puts "FAIL inputs       sign-off wrote no $parasitics"
  exit 1
}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach file $libraries {
  read_liberty $file
}
read_def [file normalize $::env(CHECK_DEF)]

# The parasitics go in before the constraints, whose port budgets look up
# clock arrivals, and again after them, as sign-off reads them.
read_spef $parasitics
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE slow] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $parasitics
puts "read $sdc_file at $corner"

# ---------------------------------------------------------------- paths
set reset_pin [get_ports rst_apb_n]
set ready_pin [get_ports apb_pready]
set clear_out [get_pins -quiet {u_clocking.u_apb_reset_sync.stage2_n*/QN}]
# The output of apb_pready's port driver, where the bound ends
set ready_driver [get_pins -quiet -of_objects [get_nets -quiet apb_pready] -filter "direction == output"]

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# The worst path from the reset pin to an end and the bound that times it
proc bound_path {end args} {
  set ends [find_timing_paths -from $::reset_pin {*}$args -to $end -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    set loose [find_timing_paths -from $::reset_pin {*}$args -to $end -path_delay max \
                 -group_path_count 1 -unconstrained]
    if {[llength $loose] == 0} {
      return [list {} "no path"]
    }
    return [list {} "unconstrained"]
  }
  set path_end [lindex $ends 0]
  if {![$path_end is_path_delay]} {
    return [list {} "timed by a clock, not by a bound"]
  }
  return [list $path_end ""]
}

proc driver_name {} {
  if {[llength $::ready_driver] != 1} {
    error "apb_pready has [llength $::ready_driver] drivers"
  }
  return [get_full_name $::ready_driver]
}

check clear_arcs {
  set enabled $::sta_preset_clear_arcs_enabled
  list [expr {$enabled == 1}] "the timer passes preset and clear arcs: $enabled"
}

# The bound ends at the driver's output with the block's 500 ps.
check bound {
  set name [driver_name]
  lassign [bound_path $::ready_driver] path_end problem
  if {$path_end eq ""} {
    return [list 0 "rst_apb_n to $name: $problem"]
  }
  set required [ps [$path_end data_required_time]]
  list [expr {abs($required - $::limit_ps) < 0.05}] [format "rst_apb_n to %s required at %.1f ps" $name $required]
}

# The bound ends there as a probe: the clocked path from the APB registers
# still reaches the port and is timed against the APB clock.
check clocked {
  set name [driver_name]
  set ends [find_timing_paths -through $::ready_driver -to $::ready_pin -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list 0 "no timed path through $name to apb_pready"]
  }
  set path_end [lindex $ends 0]
  if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
    return [list 0 "the path through $name to apb_pready is not timed by a clock"]
  }
  set clock [get_name [get_property $path_end endpoint_clock]]
  set start [get_full_name [get_property $path_end startpoint]]
  list [expr {$clock eq "apb"}] [format "through %s to apb_pready from %s against %s, slack %.1f ps" \
                                  $name $start $clock [ps [$path_end slack]]]
}

# The path through the clear arc of the APB reset synchronizer is the one
# that a functional reset takes.
check clear_path {
  if {[llength $::clear_out] != 1} {
    return [list 0 "no APB reset synchronizer output u_clocking.u_apb_reset_sync.stage2_n*/QN"]
  }
  lassign [bound_path $::ready_driver -through $::clear_out] path_end problem
  set name [get_full_name $::clear_out]
  if {$path_end eq ""} {
    return [list 0 "through $name: $problem"]
  }
  list 1 [format "through %s: %.1f ps" $name [ps [$path_end data_arrival_time]]]
}

check met {
  set name [driver_name]
  lassign [bound_path $::ready_driver] path_end problem
  if {$path_end eq ""} {
    error "no bound to judge: $problem"
  }
  set arrival [ps [$path_end data_arrival_time]]
  set slack   [expr {$::limit_ps - $arrival}]
  list [expr {$slack >= 0.0}] [format "rst_apb_n to %s %.1f ps at %s against %.1f ps, slack %.1f ps" \
                                 $name $arrival $::corner $::limit_ps $slack]
}

# The port itself, with the wire from the driver: the check takes the
# constraints' false path at the port away, so that the reset pins' bound
# times the pair, and reads the arrival at the port through the clear arc
# against the same 500 ps.
check port {
  if {[llength $::clear_out] != 1} {
    return [list 0 "no APB reset synchronizer output u_clocking.u_apb_reset_sync.stage2_n*/QN"]
  }
  unset_path_exceptions -from $::reset_pin -to $::ready_pin
  set ends [find_timing_paths -from $::reset_pin -through $::clear_out -to $::ready_pin -path_delay max \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return [list 0 "no timed path from rst_apb_n through the clear arc to the port apb_pready"]
  }
  set arrival [ps [[lindex $ends 0] data_arrival_time]]
  set slack   [expr {$::limit_ps - $arrival}]
  list [expr {$slack >= 0.0}] [format "rst_apb_n to the port apb_pready %.1f ps at %s against %.1f ps, slack %.1f ps" \
                                 $arrival $::corner $::limit_ps $slack]
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
