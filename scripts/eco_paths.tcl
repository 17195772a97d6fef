# ----------------------------------------------------------------------------
# eco_paths.tcl : slack through the nets that a change touched
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set mode   $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set side   [expr {$corner eq "SS" ? "max" : "min"}]
set signoff_dir $::env(SIGNOFF_DIR)

proc read_lines {file} {
  set channel [open $file]
  set lines {}
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}

# ---------------------------------------------------------------- design
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach file [corner_libraries $corner] {
  set copy $signoff_dir/liberty[file normalize $file]
  read_liberty [expr {[file exists $copy] ? $copy : $file}]
}
read_def $::env(CHECK_DEF)

set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  error "sign-off wrote no $spef"
}
read_spef $spef
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
read_spef $spef

# ---------------------------------------------------------------- paths
# Worst path through each net that exists in this layout, and worst path
# into each changed register's data pin.
puts [format "%-8s %-6s %-4s %-40s %10s  %s" mode corner side object slack_ps endpoint]
foreach net [read_lines $::env(PATHS_NETS)] {
  set found [get_nets -quiet $net]
  if {[llength $found] == 0} {
    puts [format "%-8s %-6s %-4s %-40s %10s  %s" $mode $corner $side $net - "not in this layout"]
    continue
  }
  set ends [find_timing_paths -through $found -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    puts [format "%-8s %-6s %-4s %-40s %10s  %s" $mode $corner $side $net - "no timed path"]
    continue
  }
  set end [lindex $ends 0]
  puts [format "%-8s %-6s %-4s %-40s %10.1f  %s" $mode $corner $side $net \
    [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
foreach register [read_lines $::env(PATHS_REGISTERS)] {
  set pin [get_pins -quiet "$register/D"]
  if {[llength $pin] == 0} {
    error "no data pin of $register"
  }
  set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
  puts [format "%-8s %-6s %-4s %-40s %10.1f  %s" $mode $corner $side $register \
    [get_property $end slack] [get_full_name [get_property $end startpoint]]]
}
