# ----------------------------------------------------------------------------
# eco_setup_miss.tcl : final layout with one CRC path slowed down
# ----------------------------------------------------------------------------
# expect: setup misses at u_rx_crc.data_part_q[60] mended by the ECO stage

source [file join [file dirname [info script]] .. .. flow load.tcl]
source [file join [file dirname [info script]] .. .. flow scenes.tcl]

foreach file [corner_libraries SS] {
  read_liberty $file
}
read_db $::env(CASE_DIR)/source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(SDC_FILE)] func.sdc]
set_propagated_clock [all_clocks]
extract_for_timing $::env(CASE_DIR)/source.spef

# ---------------------------------------------------------------- path
set start {u_rx_in.in_data[330]$_DFF_P_}
set end   {u_rx_crc.data_part_q[60]$_DFF_P_}
foreach name [list $start $end] {
  if {[$block findInst $name] eq "NULL"} {
    error "no register $name"
  }
}

proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc worst_path {} {
  set paths [find_timing_paths -from [get_pins [pattern $::start]/CLK] \
               -to [get_pins [pattern $::end]/D] -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no setup path from $::start to $::end"
  }
  return [lindex $paths 0]
}

set path [worst_path]
set before [get_property $path slack]

# ---------------------------------------------------------------- planted miss
# Every gate between the two registers goes to the regular threshold, whose
# cells have the same outline and pins as the low and super-low ones, so no
# wire changes. The path's pins include the launching clock tree, so the
# gates are those between the two registers.
set names {}
foreach pin [[$path path] pins] {
  lappend names [regsub {/[^/]+$} [get_full_name $pin] {}]
}
set first [lsearch -exact $names $start]
set last  [lsearch -exact $names $end]
if {$first < 0 || $last < 0} {
  error "the path from $start to $end does not name both registers"
}
if {$first > $last} {
  set names [lreverse $names]
  set first [lsearch -exact $names $start]
  set last  [lsearch -exact $names $end]
}
set swapped {}
foreach name [lrange $names $first+1 $last-1] {
  if {$name eq $start || $name in $swapped} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name on the path"
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} regular]} {
    continue
  }
  set target [[ord::get_db] findMaster $regular]
  if {$target eq "NULL"} {
    error "no master $regular for $name"
  }
  $inst swapMaster $target
  lappend swapped $name
}
if {[llength $swapped] == 0} {
  error "no gate to slow down between $start and $end"
}

# The router's extraction stands in for sign-off's here.
extract_for_timing $::env(CASE_DIR)/planted.spef
set after [get_property [worst_path] slack]
if {$after >= 0} {
  error [format "the slowed path still meets setup (%.1f ps)" $after]
}
puts [format "planted: %d gates moved to the regular threshold (%s), setup at SS %.1f ps before, %.1f ps after" \
  [llength $swapped] [join $swapped {, }] $before $after]

write_db $::env(CASE_DIR)/15_fill.odb
write_def $::env(CASE_DIR)/15_fill.def
