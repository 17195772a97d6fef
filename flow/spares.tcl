# ----------------------------------------------------------------------------
# spares.tcl : spare gate groups for metal-only changes
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 9_repair

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# ---------------------------------------------------------------- logic cells
# Every standard cell counts but taps, ties and cells that are already spares.
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    return 0
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match TIE* $name]} {
    return 0
  }
  return [expr {![string match $::SPARE_PREFIX* [$inst getName]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set logic {}
foreach inst [$block getInsts] {
  if {![is_logic $inst]} {
    continue
  }
  lassign [centre $inst] x y
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  lappend logic [list $x $y $area $inst]
}
if {[llength $logic] == 0} {
  error "spares: no logic cell in 9_repair"
}

# ---------------------------------------------------------------- group sites
# Each tile gets a group for every SPARE_AREA_PER_GROUP of logic area it
# holds, at least one where it holds any. Its cells are cut into that many
# parts of equal area along the longer side, and each group stands at the
# logic cell nearest the centroid of its part, so that none lands on a macro.
set tile [dbu $SPARE_TILE]
set tiles [dict create]
foreach entry $logic {
  lassign $entry x y
  set key [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
  dict lappend tiles $key $entry
}

proc nearest_cell {entries x y} {
  set best ""
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $entry
      set best_distance $distance
    }
  }
  return $best
}

proc part_site {entries} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_area 0.0
  foreach entry $entries {
    lassign $entry x y area
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set sum_area [expr {$sum_area + $area}]
  }
  set cell [nearest_cell $entries [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]]
  return [list [lindex $cell 0] [lindex $cell 1] $entries]
}

set sites {}
foreach key [lsort [dict keys $tiles]] {
  set entries [dict get $tiles $key]
  set area 0.0
  set xs {}
  set ys {}
  foreach entry $entries {
    set area [expr {$area + [lindex $entry 2]}]
    lappend xs [lindex $entry 0]
    lappend ys [lindex $entry 1]
  }
  set parts [expr {max(1, int(round($area / $SPARE_AREA_PER_GROUP)))}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set entries [lsort -integer -index $axis $entries]
  set share [expr {$area / $parts}]
  set part {}
  set part_area 0.0
  set cut 1
  foreach entry $entries {
    lappend part $entry
    set part_area [expr {$part_area + [lindex $entry 2]}]
    if {$cut < $parts && $part_area >= $share} {
      lappend sites [part_site $part]
      set part {}
      set part_area 0.0
      incr cut
    }
  }
  lappend sites [part_site $part]
}
set tile_groups [llength $sites]

# ---------------------------------------------------------------- pin strip
# The strip along the south pins keeps its room for the hold cells of the
# input paths and the port buffers, so no group stands in it.
set strip_top [expr {[$core yMin] + [dbu $SPARE_PIN_STRIP]}]
proc clear_of_strip {site} {
  lassign $site x y entries
  return [list $x [expr {max($y, $::strip_top)}] $entries]
}
set sites [lmap site $sites {clear_of_strip $site}]

# ---------------------------------------------------------------- reach
# Where a logic cell is still farther than SPARE_PLAN_REACH from every group,
# a group is added at the cell nearest the centroid of the cells around the
# farthest one. The reach left to legalization is SPARE_REACH less this.
# The clock tree roots count too, although the tree comes later, because
# they stand at the clock pins, in the corner of the pin strip (run 20).
set reach [dbu $SPARE_PLAN_REACH]
proc distance {x0 y0 x1 y1} {
  return [expr {hypot($x1 - $x0, $y1 - $y0)}]
}
set targets $logic
foreach {domain port} $SCAN_DOMAINS {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  lappend targets [list [expr {[$core xMin] + [dbu 1.0]}] [$pin_box yMin] 0.0 ""]
}

# The SRAM clock pins get their drivers and pads at the tree stage too,
# beside the pin, where the corner of the header-queue stack holds no other
# logic (run 27).
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {clk wclk rclk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      set box [$iterm getBBox]
      lappend targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0.0 ""]
    }
  }
}
set nearest {}
foreach entry $targets {
  lassign $entry x y
  set best inf
  foreach site $sites {
    set best [expr {min($best, [distance $x $y [lindex $site 0] [lindex $site 1]])}]
  }
  lappend nearest $best
}
set added 0
while 1 {
  set worst -1
  set worst_distance 0
  for {set index 0} {$index < [llength $targets]} {incr index} {
    if {[lindex $nearest $index] > $worst_distance} {
      set worst $index
      set worst_distance [lindex $nearest $index]
    }
  }
  if {$worst_distance <= $reach} {
    break
  }
  lassign [lindex $targets $worst] worst_x worst_y
  set around {}
  foreach entry $logic {
    if {[distance $worst_x $worst_y [lindex $entry 0] [lindex $entry 1]] <= $reach} {
      lappend around $entry
    }
  }
  set site ""
  if {[llength $around] > 0} {
    set site [clear_of_strip [part_site $around]]
  }
  if {$site eq "" || [distance $worst_x $worst_y [lindex $site 0] [lindex $site 1]] > $reach} {
    set site [clear_of_strip [list $worst_x $worst_y $around]]
  }
  lappend sites $site
  incr added
  if {$added > 200} {
    error "spares: no cover within $SPARE_PLAN_REACH um after 200 added groups"
  }
  set updated {}
  foreach entry $targets best $nearest {
    lappend updated [expr {min($best, [distance [lindex $entry 0] [lindex $entry 1] [lindex $site 0] [lindex $site 1]])}]
  }
  set nearest $updated
}
puts [format "Spare sites: %d from tiles, %d added for reach, farthest logic cell %.1f um" \
  $tile_groups $added [um $worst_distance]]

# ---------------------------------------------------------------- groups
# A group's flop is clocked like most flops of its part, straight from the
# domain's clock pin, so that the tree builder makes it a sink of that
# domain. Its cells fill rows of at most SPARE_ROW_WIDTH from the site up.
array set domain_net {}
foreach {domain port} $SCAN_DOMAINS {
  set domain_net($port) [[$block findBTerm $port] getNet]
}

proc part_clock {entries} {
  set votes [dict create]
  foreach entry $entries {
    set inst [lindex $entry 3]
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict incr votes [clock_port [$clock getNet]]
  }
  set port clk_core
  set most 0
  dict for {name count} $votes {
    if {$count > $most && [info exists ::domain_net($name)]} {
      set port $name
      set most $count
    }
  }
  return $port
}

set tie_master [$db findMaster $SPARE_TIE_CELL]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [dbu $SPARE_ROW_WIDTH]
set group 0
set spare_area 0.0
set clocks [dict create]
foreach site $sites {
  lassign $site site_x site_y entries
  set prefix ${SPARE_PREFIX}g$group
  set x $site_x
  set y $site_y
  set placed 0

  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  set port [part_clock $entries]
  dict incr clocks $port
  foreach {master_name count} $SPARE_GROUP {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      regsub {_ASAP7.*$} $master_name {} kind
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          continue
        }
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $domain_net($port)
        } elseif {[$iterm getSigType] eq "SIGNAL"} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }

  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$placed + $width > $row_width} {
      set placed 0
      set y [expr {$y + $row_height}]
    }
    $inst setLocation [expr {$x + $placed}] $y
    $inst setPlacementStatus PLACED
    set placed [expr {$placed + $width}]
    set spare_area [expr {$spare_area + [um $width] * [um [[$inst getMaster] getHeight]]}]
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  incr group
}

set logic_area 0.0
foreach entry $logic {
  set logic_area [expr {$logic_area + [lindex $entry 2]}]
}
puts [format "Spares: %d groups, %.1f um2, %.2f%% of %.1f um2 of logic; flops on %s" \
  $group $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area $clocks]

check_supplies

save_stage 9_spares
