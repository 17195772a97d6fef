# ----------------------------------------------------------------------------
# hold_regions.tcl : hold cells and local utilization by region
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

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

# Overlap of two boxes given as {x0 y0 x1 y1}, in square database units
proc overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {wide($dx) * $dy}]
}

proc box_of {dbbox} {
  return [list [$dbbox xMin] [$dbbox yMin] [$dbbox xMax] [$dbbox yMax]]
}

# Hold repair names its buffers hold<N> at every stage that runs it.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# ---------------------------------------------------------------- regions
# The reorder macros stand in one band along the north edge. Above the band
# bottom lie the west strip, each slice's channel and the east end with the
# header stack. Below it lies the south strip over the wide pins, cut into
# columns of equal width.
set regions {}
set free_area [dict create]
check regions {
  set reorder {}
  set obstacles {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend obstacles [box_of [$inst getBBox]]
    if {[[$inst getMaster] getName] eq $::REORDER_MACRO} {
      lappend reorder $inst
    }
  }
  foreach blockage [$::block getBlockages] {
    lappend obstacles [box_of [$blockage getBBox]]
  }
  if {[llength $reorder] == 0} {
    error "no $::REORDER_MACRO macro in the database"
  }

  set problems {}
  set band_bottom [$::core yMax]
  set band_west [$::core xMax]
  set band_east [$::core xMin]
  set banks [dict create]
  foreach inst $reorder {
    set box [$inst getBBox]
    set band_bottom [expr {min($band_bottom, [$box yMin])}]
    set band_west [expr {min($band_west, [$box xMin])}]
    set band_east [expr {max($band_east, [$box xMax])}]
    if {[regexp {u_slice([0-9]+)[./]u_bank([01])[./]} [$inst getName] -> slice bank]} {
      dict set banks $slice $bank $box
    } else {
      lappend problems "[$inst getName] is in no bank slice"
    }
  }

  set core_x0 [$::core xMin]
  set core_y0 [$::core yMin]
  set core_x1 [$::core xMax]
  set core_y1 [$::core yMax]
  set width [expr {($core_x1 - $core_x0) / $::south_columns}]
  for {set column 0} {$column < $::south_columns} {incr column} {
    set left [expr {$core_x0 + $column * $width}]
    set right [expr {$column == $::south_columns - 1 ? $core_x1 : $left + $width}]
    lappend ::regions south$column [list $left $core_y0 $right $band_bottom]
  }
  lappend ::regions west [list $core_x0 $band_bottom $band_west $core_y1]
  foreach slice [lsort -integer [dict keys $banks]] {
    if {[dict size [dict get $banks $slice]] != 2} {
      lappend problems "slice $slice has [dict size [dict get $banks $slice]] bank"
      continue
    }
    set first [dict get $banks $slice 0]
    set second [dict get $banks $slice 1]
    set channel_x0 [expr {min([$first xMax], [$second xMax])}]
    set channel_x1 [expr {max([$first xMin], [$second xMin])}]
    lappend ::regions channel$slice [list $channel_x0 $band_bottom $channel_x1 $core_y1]
  }
  lappend ::regions east [list $band_east $band_bottom $core_x1 $core_y1]

  # Free row area: rows within the region less any macro or blockage on them
  foreach {name box} $::regions {
    set free 0
    foreach row [$::block getRows] {
      set row_box [box_of [$row getBBox]]
      set inside [overlap $row_box $box]
      if {$inside == 0} {
        continue
      }
      lassign $row_box rx0 ry0 rx1 ry1
      lassign $box x0 y0 x1 y1
      set clipped [list [expr {max($rx0, $x0)}] [expr {max($ry0, $y0)}] \
                        [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}]]
      foreach obstacle $obstacles {
        set inside [expr {$inside - [overlap $clipped $obstacle]}]
      }
      set free [expr {$free + $inside}]
    }
    dict set ::free_area $name [um [um $free]]
    if {$free <= 0} {
      lappend problems "$name has no free rows"
    }
  }

  set text [format "%d regions, SRAM band from %.1f um, %d south columns" \
    [expr {[llength $::regions] / 2}] [um $band_bottom] $::south_columns]
  if {[llength $problems] > 0} {
    append text ", [join $problems {, }]"
  }
  list [expr {[llength $problems] == 0}] $text
}

# ---------------------------------------------------------------- cells
# Cells count at their centre. Taps take sites that no hold cell can use, so
# they count, while fillers and decaps only occupy what is left.
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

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
