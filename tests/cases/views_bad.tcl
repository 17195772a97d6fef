# ----------------------------------------------------------------------------
# views_bad.tcl : hand-off views with planted faults, copied from the good ones
# ----------------------------------------------------------------------------
# expect: views netlist lef_size lef_pins liberty_corners liberty_SS liberty_TT liberty_FF sdc_shift budgets_shift sdc_capture budgets_capture sdc_func budgets_func

set ::good_dir $::view_dir
set ::view_dir [file join $::work_dir planted]
file delete -force $::view_dir
file mkdir $::view_dir

# The large views stay links to the good ones, and the GDS is left out.
foreach name {frx.def frx.spef} {
  file link -symbolic [file join $::view_dir $name] [file normalize [file join $::good_dir $name]]
}

proc plant {name script} {
  set text [read_text [file join $::good_dir $name]]
  set text [apply [list text $script] $text]
  set channel [open [file join $::view_dir $name] w]
  puts -nonewline $channel $text
  close $channel
}

# Index just past the first match of a pattern, after a start
proc after_match {text pattern {start 0}} {
  if {![regexp -indices -start $start -- $pattern $text match]} {
    error "planting found no '$pattern'"
  }
  return [expr {[lindex $match 1] + 1}]
}

proc insert_at {text at line} {
  return "[string range $text 0 [expr {$at - 1}]]$line[string range $text $at end]"
}

# The first number of the first values() after a start, changed by a script
proc change_value {text start script} {
  set at [after_match $text {values\("} $start]
  set end [after_match $text {[,"]} $at]
  set value [string range $text $at [expr {$end - 2}]]
  set new [apply [list value $script] $value]
  puts "planted: $value becomes $new"
  return [string replace $text $at [expr {$end - 2}] $new]
}

# ---------------------------------------------------------------- netlist
# A filler cell, as in a netlist written with the physical cells
plant frx.v {
  insert_at $text [string first "endmodule" $text] " FILLER_ASAP7_75t_R planted_filler ();\n"
}

# ---------------------------------------------------------------- abstract
# Width one site larger, and rx_dat[5] one track to the east
plant frx.lef {
  regexp {SIZE (\S+) BY} $text -> width
  regsub {SIZE \S+ BY} $text "SIZE [format %.3f [expr {$width + 0.054}]] BY" text
  set at [after_match $text {PIN rx_dat\[5\]\n}]
  regexp -start $at -indices {RECT\s+(\S+) (\S+) (\S+) (\S+)} $text match x1 y1 x2 y2
  set shifted "RECT  [expr {[string range $text {*}$x1] + 0.144}] [string range $text {*}$y1] [expr {[string range $text {*}$x2] + 0.144}] [string range $text {*}$y2]"
  string replace $text {*}$match $shifted
}

# ---------------------------------------------------------------- timing views
# SS: the late clock-to-output of the first output below the FF view's
plant frx_SS.lib {
  set at [after_match $text {timing_type : rising_edge;\s+cell_rise}]
  change_value $text $at {format %.2f [expr {$value / 3.0}]}
}

# TT: a line that is no Liberty
plant frx_TT.lib {
  insert_at $text [after_match $text {timing_type : setup_rising;\n}] "        this line is no liberty\n"
}

# FF: the first setup arc 20 ps short, the optimistic side
plant frx_FF.lib {
  set at [after_match $text {timing_type : setup_rising;}]
  change_value $text $at {format %.2f [expr {$value - 20.0}]}
}

# ---------------------------------------------------------------- constraints
# func: one input budget 10 ps off the project's, a command that no timer
# reads as SDC, and the reset bound of apb_pready without -probe, as
# write_sdc leaves it
plant frx_func.sdc {
  regsub -line {set_input_delay 450.0000( -clock \[get_clocks \{rx\}\] -max -add_delay .*?\[get_ports \{rx_dat\[0\]\}\])} $text {set_input_delay 440.0000\1} text
  if {[regsub -all {set_max_delay -probe } $text {set_max_delay } text] != 1} {
    error "planting found no one probe bound"
  }
  insert_at $text [after_match $text {current_design frx\n}] "report_checks -path_delay max\n"
}

# shift: fab_hdr_ready without its input delays
plant frx_shift.sdc {
  regsub -all -line {^set_input_delay .*\[get_ports \{fab_hdr_ready\}\]\n} $text "" text
  set text
}

# capture: the sign-off command's procedures sourced
plant frx_capture.sdc {
  insert_at $text [after_match $text {current_design frx\n}] "source /opt/signoff/sdc.tcl\n"
}

foreach name {frx_func.sdc frx_shift.sdc frx_capture.sdc frx_SS.lib frx_TT.lib frx_FF.lib frx.lef frx.v} {
  if {[read_text [file join $::good_dir $name]] eq [read_text [file join $::view_dir $name]]} {
    error "planting left $name as it was"
  }
}
