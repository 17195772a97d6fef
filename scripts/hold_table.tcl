# ----------------------------------------------------------------------------
# hold_table.tcl : hold slack of one mode and corner by path class
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

set clock_ports {clk_core clk_rx clk_apb}

# Ports are grouped by interface, and reset and scan ports stand alone.
set port_groups {rx_* fab_* tx_* apb_* rst_core_n rst_rx_n rst_apb_n scan_in scan_out scan_en test_mode}

# One mode at one corner a session, as sign-off times them. The port budgets
# of the constraints can be placed for one mode a session only, and they
# then count from the register nearest to this corner's own mean arrival.
set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
if {$mode ni {func shift capture}} {
  error "HOLD_MODE is $mode, not one of func shift capture"
}
if {$corner ni {SS TT FF}} {
  error "HOLD_CORNER is $corner, not one of SS TT FF"
}

set signoff_dir build/signoff/frx
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}
set signoff_session $signoff_dir/timing/$mode/$corner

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
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# ---------------------------------------------------------------- sign-off inputs
# Sign-off reads its own copy of a library where it had to change one, so
# those copies are read here too.
proc signoff_libraries {corner} {
  set files {}
  foreach file [corner_libraries $corner] {
    set copy $::signoff_dir/liberty[file normalize $file]
    if {[file exists $copy]} {
      set file $copy
    }
    lappend files [file normalize $file]
  }
  return $files
}

proc signoff_parasitics {corner} {
  set file $::signoff_dir/parasitics/$corner.spef
  if {![file exists $file]} {
    error "sign-off wrote no $file"
  }
  return [file normalize $file]
}

set def_file [file normalize $::env(CHECK_DEF)]

# The sign-off session of this mode and corner names the libraries,
# parasitics, constraints and variables that it read, and its layout was
# read from the same DEF before that DEF last changed.
check inputs {
  set script [read_text $::signoff_session/sta.tcl]
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $script -> libraries] ||
      ![regexp -line {^set ::so::spef "(.*)"$} $script -> spef] ||
      ![regexp -line {^set ::so::sdc \[list (.*)\]$} $script -> sdc] ||
      ![regexp -line {^set ::so::vars \[list (.*)\]$} $script -> ::signoff_vars]} {
    error "$::signoff_session/sta.tcl names no libraries, parasitics, constraints or variables"
  }
  if {![regexp -line {^SCRIPT FINISHED$} [read_text $::signoff_session/sta.log]]} {
    error "the sign-off session of $::mode at $::corner did not finish"
  }
  set export [read_text $::signoff_dir/layout/export.tcl]
  if {![regexp -line {^set ::so::def "(.*)"$} $export -> layout]} {
    error "$::signoff_dir/layout/export.tcl names no DEF"
  }
  set wrong {}
  if {[lsort [lmap file $libraries {file normalize $file}]] ne [lsort [signoff_libraries $::corner]]} {
    lappend wrong libraries
  }
  if {[file normalize $spef] ne [signoff_parasitics $::corner]} {
    lappend wrong parasitics
  }
  if {[lmap file $sdc {file normalize $file}] ne [list [file normalize constraints/$::mode.sdc]]} {
    lappend wrong constraints
  }
  if {[file normalize $layout] ne $::def_file} {
    lappend wrong "layout from $layout"
  } elseif {[file mtime $::def_file] > [file mtime $::signoff_dir/layout/final.odb]} {
    lappend wrong "layout older than $::def_file"
  }
  set text "libraries, parasitics, constraints and layout of $::mode at $::corner"
  if {[llength $wrong]} {
    set text "sign-off read others for $::mode at $::corner: [join $wrong {, }]"
  }
  list [expr {[llength $wrong] == 0}] $text
}

# Sign-off's hold, output hold and removal slack of this mode and corner in ps
check signoff_figures {
  set report $::signoff_dir/report.json
  if {![file exists $report]} {
    error "no $report"
  }
  set lines [exec python3 -c {
import json, sys
for item in json.load(open(sys.argv[1]))["checks"]["slack"]["items"]:
    print(item["name"], *item["text"].split()[:2])
} $report]
  set ::signoff_items [dict create]
  foreach line [split $lines \n] {
    lassign $line name value unit
    lassign [split $name /] kind item_mode item_corner
    if {$kind ni {hold output_hold removal} || $item_mode ne $::mode || $item_corner ne $::corner} {
      continue
    }
    if {![string is double -strict $value] || $unit ne "ns"} {
      error "unread item: $line"
    }
    dict set ::signoff_items $kind [expr {1000.0 * $value}]
  }
  set ok [dict exists $::signoff_items hold]
  set text "[join [dict keys $::signoff_items] {, }] of $::mode at $::corner in $report"
  if {!$ok} {
    set text "no hold item of $::mode at $::corner in $report"
  }
  list $ok $text
}

if {$failures > 0} {
  error "$failures checks failed"
}

# ---------------------------------------------------------------- design
set session_start [clock seconds]
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
foreach file [signoff_libraries $corner] {
  read_liberty $file
}
read_def $def_file

# The parasitics are read before the constraints, since the port budgets
# look up clock arrivals as they are read, and again after them, since the
# timer keeps each net's reduced model from that lookup and a later set_load
# would not reach it. Sign-off reads them the same way.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    error "$file divides names with $divider"
  }
  read_spef $file
}

puts "layout read in [expr {[clock seconds] - $session_start}] s"
set started [clock seconds]
read_parasitics [signoff_parasitics $corner]

# Sign-off's own variables of the session, which the constraints may read
foreach {name value} $signoff_vars {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
source constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

read_parasitics [signoff_parasitics $corner]
set load_time [expr {[clock seconds] - $started}]
puts "parasitics and constraints read in $load_time s"

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ---------------------------------------------------------------- clock trees
# Each cell on a clock pin's tree, repeaters and clock gates included, is
# keyed by that pin.
proc walk_tree {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set ::tree_of([plain [$inst getName]]) $port
    if {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          walk_tree [$output getNet] $port
        }
      }
    }
  }
}

foreach port $clock_ports {
  walk_tree [[$block findBTerm $port] getNet] $port
}

proc kind_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[string match ICG* $name]} {
    return gate
  } elseif {[string match DLL* $name] || [string match DHL* $name]} {
    return latch
  } elseif {[$master isSequential]} {
    return register
  }
  return other
}

proc port_group {name} {
  set base [regsub {\[[0-9]+\]$} $name {}]
  foreach group $::port_groups {
    if {[string match $group $base]} {
      return $group
    }
  }
  return $base
}

# Where a path starts or ends: its tree or port group, and the kind of cell
proc start_of {pin} {
  if {[$pin is_top_level_port]} {
    return [list [port_group [get_full_name $pin]] port]
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set name [plain [$inst getName]]
  set tree [expr {[info exists ::tree_of($name)] ? $::tree_of($name) : "none"}]
  set kind [kind_of $inst]
  return [list $tree [expr {$kind eq "latch" ? "register" : $kind}]]
}

proc end_of {pin} {
  set name [get_full_name $pin]
  if {[info exists ::end_cache($name)]} {
    return $::end_cache($name)
  }
  if {[$pin is_top_level_port]} {
    set result [list [port_group $name] port]
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set inst_name [plain [$inst getName]]
    set tree [expr {[info exists ::tree_of($inst_name)] ? $::tree_of($inst_name) : "none"}]
    set kind [kind_of $inst]
    if {$kind eq "latch" || ($kind eq "register" && [$pin port_name] eq "SI")} {
      set kind scan
    }
    set result [list $tree $kind]
  }
  set ::end_cache($name) $result
  return $result
}

# A scan hop ends at a scan input or a lockup latch and starts at a register
# or lockup. A crossing is any other path between registers or SRAMs on
# different trees. Removal checks fall in the class of their path.
proc path_class {launch launch_kind capture end_kind} {
  if {$launch_kind eq "port" && $end_kind eq "port"} {
    return "port to port"
  } elseif {$launch_kind eq "port"} {
    return "port to register"
  } elseif {$end_kind eq "port"} {
    return "register to port"
  } elseif {$end_kind eq "scan" && $launch_kind eq "register"} {
    return "scan hop"
  } elseif {$launch ne $capture} {
    return "crossing"
  } elseif {$end_kind eq "sram"} {
    return "register to SRAM"
  } elseif {$launch_kind eq "sram"} {
    return "SRAM to register"
  } elseif {$end_kind eq "gate"} {
    return "register to gate"
  }
  return "register to register"
}

proc path_key {path} {
  lassign [start_of [get_property $path startpoint]] launch launch_kind
  lassign [end_of [get_property $path endpoint]] capture end_kind
  return [list $launch $capture [path_class $launch $launch_kind $capture $end_kind]]
}

# ---------------------------------------------------------------- launch groups
# The registers and lockups of each tree, the SRAMs of each tree, and each
# group of input ports. A search from one group finds its worst path to
# every endpoint, so that a row is not hidden where a worse path of another
# row ends at the same pin.
set group_cells [dict create]
foreach instance [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $instance]
  set name [plain [$inst getName]]
  if {![info exists tree_of($name)]} {
    continue
  }
  switch [kind_of $inst] {
    register -
    latch {
      dict lappend group_cells [list $tree_of($name) register] $instance
    }
    sram {
      dict lappend group_cells [list $tree_of($name) sram] $instance
    }
  }
}
set launch_groups {}
dict for {key cells} $group_cells {
  lappend launch_groups {*}$key $cells
}
set input_groups [dict create]
foreach port [all_inputs -no_clocks] {
  dict lappend input_groups [port_group [get_full_name $port]] $port
}
dict for {group ports} $input_groups {
  lappend launch_groups $group port $ports
}

# ---------------------------------------------------------------- hold cells
# A chain of hold cells counts for the row of the worst hold path through
# the pin that the chain drives.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

set chains {}
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr hold_total
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {![$iterm isInputSignal] || [is_hold_cell [$iterm getInst]]} {
      continue
    }
    set count 0
    set area 0.0
    set net $output_net
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![is_hold_cell [$driver getInst]] || [info exists counted([$driver getInst])]} {
        break
      }
      set counted([$driver getInst]) 1
      incr count
      set area [expr {$area + [area [[$driver getInst] getMaster]]}]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$count > 0} {
      lappend chains [plain [pin_name $iterm]] $count $area
    }
  }
}

# ---------------------------------------------------------------- paths
set started [clock seconds]
set rows [dict create]
set kinds [dict create]
set uncovered [dict create]
set untimed {}

# Worst path from each launch group to each endpoint. The timer frees the
# paths of a search at the next one, so each result is read at once.
set worst_at [dict create]
foreach {launch launch_kind members} $launch_groups {
  foreach path [find_timing_paths -from $members -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set end [plain [get_full_name $pin]]
    lassign [end_of $pin] capture end_kind
    set key [list $launch $capture [path_class $launch $launch_kind $capture $end_kind]]
    set slack [get_property $path slack]
    if {![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0]} {
      dict set rows $key [list $slack $end 0 0.0]
    }
    set kind [string map {{ } _} [$path check_role]]
    if {![dict exists $kinds $kind] || $slack < [dict get $kinds $kind]} {
      dict set kinds $kind $slack
    }
    if {![dict exists $worst_at $end] || $slack < [lindex [dict get $worst_at $end] 0]} {
      dict set worst_at $end [list $slack $key]
    }
  }
}

# Every endpoint's worst path must be among those of the groups.
set endpoints 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  incr endpoints
  set end [plain [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  if {![dict exists $worst_at $end] || [lindex [dict get $worst_at $end] 0] > $slack + 0.01} {
    dict set uncovered $end $slack
  }
}

# A chain that ends at an inner pin counts for the worst path through that
# pin. One search through all such pins serves most of them, wherever the
# path that it keeps for an endpoint runs through the pin at the pin's own
# slack. Each of the others gets a search of its own.
set inner [dict create]
foreach {end count area} $chains {
  if {![dict exists $worst_at $end]} {
    dict set inner $end {}
  }
}
set through [dict create]
if {[dict size $inner]} {
  foreach path [find_timing_paths -through [get_pins [dict keys $inner]] -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set key {}
    foreach pin [[$path path] pins] {
      set name [plain [get_full_name $pin]]
      if {![dict exists $inner $name] ||
          ([dict exists $through $name] && [lindex [dict get $through $name] 0] <= $slack)} {
        continue
      }
      if {$key eq ""} {
        set key [path_key $path]
      }
      dict set through $name [list $slack $key]
    }
  }
}
set searched 0
foreach end [dict keys $inner] {
  set pin_slack [get_property [get_pins $end] slack_min]
  if {[dict exists $through $end] && [string is double -strict $pin_slack] &&
      abs([lindex [dict get $through $end] 0] - $pin_slack) < 0.01} {
    dict set inner $end [lindex [dict get $through $end] 1]
    continue
  }
  incr searched
  set paths [find_timing_paths -through [get_pins $end] -path_delay min -group_path_count 1]
  if {[llength $paths]} {
    dict set inner $end [path_key [lindex $paths 0]]
  }
}

foreach {end count area} $chains {
  if {[dict exists $worst_at $end]} {
    set key [lindex [dict get $worst_at $end] 1]
  } else {
    set key [dict get $inner $end]
    if {$key eq ""} {
      lappend untimed $end
      continue
    }
    if {![dict exists $rows $key]} {
      error "$end is on a path of no row in $mode at $corner"
    }
  }
  lassign [dict get $rows $key] slack worst_end row_count row_area
  dict set rows $key [list $slack $worst_end [expr {$row_count + $count}] [expr {$row_area + $area}]]
}
set path_time [expr {[clock seconds] - $started}]

# ---------------------------------------------------------------- test pins
# scan_en switches between the last shift edge and the capture edge, so it
# is timed in the test modes to every scan enable and clock gate test
# enable. test_mode is static and stays under case analysis, so no hold path
# starts at it.
proc worst_of {paths} {
  set worst none
  set where none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set where [plain [get_full_name [get_property $path endpoint]]]
    }
  }
  return [list $worst $where]
}

set enable_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $SPARE_PREFIX* [$inst getName]] ||
      !([string match SDF* $master] || [string match ICG* $master])} {
    continue
  }
  dict set enable_pins [plain [$inst getName]]/SE 1
}

set enable_hold [find_timing_paths -from [get_ports scan_en] -path_delay min \
                   -group_path_count 1000000 -endpoint_path_count 1]
set enable_hold_ends [lmap path $enable_hold {plain [get_full_name [get_property $path endpoint]]}]
lassign [worst_of $enable_hold] enable_hold_worst enable_hold_where
set enable_timed 0
foreach end $enable_hold_ends {
  if {[dict exists $enable_pins $end]} {
    incr enable_timed
  }
}

set enable_setup [find_timing_paths -from [get_ports scan_en] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1]
set enable_setup_count [llength $enable_setup]
lassign [worst_of $enable_setup] enable_setup_worst enable_setup_where

# Hold cells on the scan_en tree, up to the enables
proc enable_tree_hold_cells {net} {
  set count 0
  set area 0.0
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [dict exists $seen $inst] || [$master isBlock] ||
          [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      dict set seen $inst 1
      if {[is_hold_cell $inst]} {
        incr count
        set area [expr {$area + [area $master]}]
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $count $area]
}
lassign [enable_tree_hold_cells [[$block findBTerm scan_en] getNet]] enable_cells enable_area

# Standard-cell area without taps, fill, decaps and spares, which the hold
# cells' budget counts against
set logic_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match FILLER* $name] ||
      [string match DECAP* $name] || [string match TAPCELL* $name] ||
      [string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  set logic_area [expr {$logic_area + [area $master]}]
  if {[is_hold_cell $inst]} {
    set hold_area [expr {$hold_area + [area $master]}]
  }
}

set mode_paths [find_timing_paths -from [get_ports test_mode] -path_delay min \
                  -group_path_count 1000000 -endpoint_path_count 1]
set mode_ends [lmap path $mode_paths {plain [get_full_name [get_property $path endpoint]]}]

# ---------------------------------------------------------------- table
# The rows go to a table for reading and a list for the join, which holds
# them and the session's own figures.
set ordered {}
dict for {key row} $rows {
  lappend ordered [list {*}$key {*}$row]
}
set ordered [lsort -real -index 3 $ordered]

# The folder is printed as the checkout names it, since build/ is often a
# link to a folder of the build machine.
proc checkout_path {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}
set signoff_folder [checkout_path $signoff_dir]

set reports_dir $::env(REPORTS_DIR)
file mkdir $reports_dir
set table [open $reports_dir/hold_table_${mode}_$corner.rpt w]
puts $table "Hold and removal slack of $mode at $corner, on the parasitics in $signoff_folder"
puts $table [format "%-8s %-6s %-10s %-10s %-20s %9s %6s %9s  %s" \
  mode corner launch capture class slack_ps cells area_um2 endpoint]
foreach row $ordered {
  lassign $row launch capture class slack end count area
  puts $table [format "%-8s %-6s %-10s %-10s %-20s %9.1f %6d %9.2f  %s" \
    $mode $corner $launch $capture $class $slack $count $area $end]
}
close $table
puts [read_text $reports_dir/hold_table_${mode}_$corner.rpt]

proc record {channel args} {
  puts $channel [join $args \t]
}

set listing [open $reports_dir/hold_table_${mode}_$corner.tsv w]
record $listing session $mode $corner $signoff_folder $load_time $path_time $endpoints
foreach row $ordered {
  record $listing row {*}$row
}
dict for {kind slack} $kinds {
  record $listing kind $kind $slack
}
dict for {kind slack} $signoff_items {
  record $listing signoff $kind $slack
}
dict for {end slack} $uncovered {
  record $listing uncovered $end $slack
}
set credited 0
foreach {end count area} $chains {
  incr credited $count
}
record $listing hold_cells $hold_total $credited [expr {[llength $chains] / 3}]
foreach end $untimed {
  record $listing untimed $end
}
record $listing scan_enable [dict size $enable_pins] $enable_timed [llength $enable_hold_ends] \
  $enable_hold_worst $enable_hold_where $enable_setup_count $enable_setup_worst $enable_setup_where
record $listing scan_enable_cells $enable_cells $enable_area $hold_area $logic_area
record $listing test_mode_paths [llength $mode_ends] [lindex $mode_ends 0]
record $listing end
close $listing

puts "scan_en $mode $corner: $enable_timed of [dict size $enable_pins] enable pins timed, [llength $enable_hold_ends] hold ends, worst hold $enable_hold_worst ps at $enable_hold_where, [llength $enable_setup] setup ends, worst setup $enable_setup_worst ps at $enable_setup_where, $enable_cells hold cells ($enable_area um2); test_mode [llength $mode_ends] hold ends"
puts "session $mode $corner: $endpoints endpoints, [dict size $rows] rows, [dict size $inner] chains to inner pins ($searched searched alone), loaded in $load_time s, paths in $path_time s"

if {$failures > 0} {
  error "$failures checks failed"
}
