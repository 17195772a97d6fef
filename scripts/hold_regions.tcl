# ----------------------------------------------------------------------------
# hold_regions.tcl : hold cells and local utilization by region
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] regions.tcl]

# ---------------------------------------------------------------- limits
# Above 90% a region has less than one free site in ten, while a hold
# buffer here is five or seven sites wide (BUFx2, BUFx4). Repair must then
# put its cells away from the pins that they serve. Global placement spreads
# cells to 65%, so a region reaches the limit only after later repairs have
# added 25 points to it.
set utilization_max 90.0
set south_columns   8

read_db $::env(CHECK_DB)
if {$::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set core [$block getCoreArea]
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
  set verdict [expr {$ok eq "skip" ? "SKIP" : ($ok ? "PASS" : "FAIL")}]
  puts [format "%-4s %-12s %s" $verdict $name $details]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Hold repair names its buffers hold<N> at every stage that runs it.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# ---------------------------------------------------------------- regions
check regions {
  find_regions
}

# ---------------------------------------------------------------- cells
# Cells count at their centre. Taps take sites that no hold cell can use, so
# they count, while fillers and decaps only occupy what is left.
set names [concat [dict keys $regions] rest]
foreach name $names {
  dict set totals $name {cells 0 cell_area 0.0 hold 0 hold_area 0.0}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set keys {cells cell_area}
  if {[is_hold_cell $inst]} {
    lappend keys hold hold_area
  }
  foreach {count sum} $keys {
    dict set totals $name $count [expr {[dict get $totals $name $count] + 1}]
    dict set totals $name $sum [expr {[dict get $totals $name $sum] + [area $master]}]
  }
}

# Groups of regions, summed
proc group_row {members} {
  set sums {cells 0 cell_area 0.0 hold 0 hold_area 0.0 free 0.0}
  foreach name $members {
    foreach key {cells cell_area hold hold_area} {
      dict set sums $key [expr {[dict get $sums $key] + [dict get $::totals $name $key]}]
    }
    if {[dict exists $::free_area $name]} {
      dict set sums free [expr {[dict get $sums free] + [dict get $::free_area $name]}]
    }
  }
  return $sums
}

set south {}
set band {}
foreach name [dict keys $regions] {
  if {[string match south* $name]} {
    lappend south $name
  } else {
    lappend band $name
  }
}

# ---------------------------------------------------------------- table
set hold_count [dict get [group_row $names] hold]
set hold_total [dict get [group_row $names] hold_area]

proc table_line {name box sums} {
  if {$box eq ""} {
    set corners [format "%7s %7s %7s %7s" - - - -]
  } else {
    set corners [format "%7.1f %7.1f %7.1f %7.1f" {*}[lmap value $box {um $value}]]
  }
  set free [dict get $sums free]
  set hold_area [dict get $sums hold_area]
  set utilization [format %11s -]
  if {$free > 0} {
    set utilization [format %11.1f [expr {100.0 * [dict get $sums cell_area] / $free}]]
  }
  set share [expr {$::hold_total > 0 ? 100.0 * $hold_area / $::hold_total : 0.0}]
  return [format "%-9s %s %9.1f %7d %9.1f %6d %8.1f %10.1f %s" $name $corners $free \
    [dict get $sums cells] [dict get $sums cell_area] [dict get $sums hold] $hold_area $share $utilization]
}

set lines {}
lappend lines [format "%-9s %7s %7s %7s %7s %9s %7s %9s %6s %8s %10s %11s" region x0_um y0_um x1_um y1_um \
  rows_um2 cells cell_um2 hold hold_um2 hold_share utilization]
foreach {name box} $regions {
  lappend lines [table_line $name $box [group_row $name]]
}
lappend lines [table_line rest "" [group_row rest]]
lappend lines [table_line south "" [group_row $south]]
lappend lines [table_line band "" [group_row $band]]
lappend lines [table_line total "" [group_row $names]]

# A planted case writes its table beside the real one, never over it.
set table_file $::env(REPORTS_DIR)/hold_regions_[file rootname [file tail $::env(CHECK_DB)]].rpt
if {$::env(CHECK_CASE) ne ""} {
  set table_file $::env(REPORTS_DIR)/hold_regions_case.rpt
}
set table [open $table_file w]
puts $table "Hold cells and local utilization of [file tail $::env(CHECK_DB)]"
puts $table "utilization: percent of the free row area, fillers left out, taps counted"
puts $table "hold_share: percent of all hold cell area"
puts $table ""
puts $table [join $lines "\n"]
close $table
puts [exec cat $table_file]

# ---------------------------------------------------------------- checks
# Hold repair follows the clock tree, so a database without the tree root
# has none yet.
check hold_cells {
  if {[$::block findInst core_trunk_root] eq "NULL"} {
    list skip "$::hold_count cells, the database has no clock tree, so hold repair has not run"
  } else {
    list [expr {$::hold_count > 0}] [format "%d cells, %.1f um2" $::hold_count $::hold_total]
  }
}

check utilization {
  set worst ""
  set crowded {}
  set unjudged {}
  foreach name [dict keys $::regions] {
    set free [dict get $::free_area $name]
    if {$free <= 0} {
      lappend unjudged $name
      continue
    }
    set value [expr {100.0 * [dict get $::totals $name cell_area] / $free}]
    if {$worst eq "" || $value > [lindex $worst 1]} {
      set worst [list $name $value]
    }
    if {$value > $::utilization_max} {
      lappend crowded [format "%s %.1f%%" $name $value]
    }
  }
  if {$worst eq ""} {
    error "no region with free rows"
  }
  set text [format "highest %s %.1f%% (at most %.0f%%)" {*}$worst $::utilization_max]
  if {[llength $crowded] > 0} {
    append text ", over: [join $crowded {, }]"
  }
  if {[llength $unjudged] > 0} {
    append text ", not judged without free rows: [join $unjudged {, }]"
  }
  list [expr {[llength $crowded] == 0 && [llength $unjudged] == 0}] $text
}

if {$failures > 0} {
  error "$failures checks failed"
}
