# ----------------------------------------------------------------------------
# cts.tcl : clock trunks, trees below their taps, SRAM clocks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# ---------------------------------------------------------------- procedures
proc new_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Net names end in _net, because a net named like a cell breaks netlist readers.
proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc behind_gate {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver [driver_of [$input getNet]]
  }
  return 0
}

proc macro_behind {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc region_at {regions x y} {
  set best ""
  set best_distance ""
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    set distance [expr {$dx + $dy}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A chain of trunk cells from a driver to a sink pin, one cell for each
# segment, along the x leg and then the y leg. Every trunk net is then short,
# so that its delay is set by cells and tracks them from SS to FF.
proc repeat_to {domain driver x0 y0 sink x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(0, int(ceil(double($length) / $::TRUNK_SEGMENT)) - 1)}]
  set nets {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / ($count + 1)}]
    set x_leg [expr {abs($x1 - $x0)}]
    if {$along <= $x_leg} {
      set x [expr {$x0 + ($x1 >= $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($along - $x_leg)}]
    }
    set name ${domain}_trunk_[incr ::trunk_count]
    set cell [new_cell $::TRUNK_DRIVER $name $x $y]
    set net [new_clock_net $name]
    [$cell findITerm A] connect [$driver getNet]
    [$cell findITerm Y] connect $net
    lappend nets $net
    set driver [$cell findITerm Y]
  }
  $sink connect [$driver getNet]
  return $nets
}

# Halves of a set of end points, cut across their longer side
proc bisect {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set half [expr {[llength $points] / 2}]
  return [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]]
}

# A driver at (x, y) reaches its end points directly where they are few, and
# otherwise through a trunk cell for each quarter of them, placed where the
# quarter's bounding box is nearest to the driver, so that no branch turns back.
proc build_level {domain driver x y points} {
  set nets {}
  if {[llength $points] <= $::TRUNK_FANOUT} {
    foreach point $points {
      lassign $point name point_x point_y sink
      lappend nets {*}[repeat_to $domain $driver $x $y $sink $point_x $point_y]
    }
    return $nets
  }
  set groups {}
  foreach half [bisect $points] {
    if {[llength $half] <= $::TRUNK_FANOUT / 2} {
      lappend groups $half
    } else {
      lappend groups {*}[bisect $half]
    }
  }
  foreach group $groups {
    set xs [lsort -integer [lmap point $group {lindex $point 1}]]
    set ys [lsort -integer [lmap point $group {lindex $point 2}]]
    set group_x [expr {max([lindex $xs 0], min([lindex $xs end], $x))}]
    set group_y [expr {max([lindex $ys 0], min([lindex $ys end], $y))}]
    set name ${domain}_trunk_[incr ::trunk_count]
    set cell [new_cell $::TRUNK_DRIVER $name $group_x $group_y]
    set net [new_clock_net $name]
    [$cell findITerm Y] connect $net
    lappend nets {*}[repeat_to $domain $driver $x $y [$cell findITerm A] $group_x $group_y]
    lappend nets $net {*}[build_level $domain [$cell findITerm Y] $group_x $group_y $group]
  }
  return $nets
}

# Sink pins by the region that holds them. Small groups join the nearest
# larger one.
proc region_groups {regions sinks {least ""}} {
  if {$least eq ""} {
    set least $::MIN_TAP_SINKS
  }
  set groups [dict create]
  foreach iterm $sinks {
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [region_at $regions $x $y] $iterm
  }
  foreach name [dict keys $groups] {
    if {![dict exists $groups $name]} {
      continue
    }
    set members [dict get $groups $name]
    if {[llength $members] >= $least || [dict size $groups] == 1} {
      continue
    }
    lassign [centroid $members] x y
    set nearest ""
    foreach {other others} $groups {
      if {$other eq $name} {
        continue
      }
      lassign [centroid $others] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    dict lappend groups $nearest {*}$members
    dict unset groups $name
  }
  return $groups
}

# End points in groups whose members lie within CLUSTER_SPAN of the first
proc cluster_points {points} {
  set remaining [lsort -integer -index 1 $points]
  set clusters {}
  while {[llength $remaining] > 0} {
    lassign [lindex $remaining 0] name x y
    set members {}
    set others {}
    foreach point $remaining {
      set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
      if {$distance <= $::CLUSTER_SPAN} {
        lappend members $point
      } else {
        lappend others $point
      }
    }
    lappend clusters $members
    set remaining $others
  }
  return $clusters
}

# Root at the pin, a spine of trunk cells running east below the band, and a
# branch from the nearest spine cell to a tap in each region that holds
# registers of the domain and to a tap for the clock gates of each region.
# Every end point is then about its Manhattan distance from the pin.
proc build_trunk {domain port regions spine_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  set sinks {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend sinks $iterm
    }
  }
  set groups [region_groups $regions $sinks]

  # End points: name, x, y and the input pin that the trunk drives
  set points {}
  set taps {}
  foreach name [dict keys $groups] {
    set members [dict get $groups $name]
    lassign [centroid $members] x y
    set tap [new_cell $::TRUNK_CELL ${domain}_tap_$name $x $y]
    set tap_net [new_clock_net ${domain}_tap_$name]
    [$tap findITerm Y] connect $tap_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $tap_net
    }
    lappend taps $tap_net
    lappend points [list $name [expr {round($x)}] [expr {round($y)}] [$tap findITerm A]]
    puts [format "%-5s tap %-9s %5d sinks at %6.1f %6.1f um" $domain $name \
      [llength $members] [um $x] [um $y]]
  }

  # Every clock gate is an end point of its own, driven by its branch
  # without a tap, because the tree behind a gate is the longest.
  foreach iterm $gates {
    lassign [centre [$iterm getInst]] x y
    $iterm disconnect
    lappend points [list gate_[[$iterm getInst] getName] [expr {round($x)}] [expr {round($y)}] $iterm]
  }
  puts "$domain trunk: [llength $taps] taps and [llength $gates] clock gates"

  set ends $gates
  foreach point $points {
    if {![string match gate_* [lindex $point 0]]} {
      lappend ends [lindex $point 3]
    }
  }

  # Root and spine
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set root_x [expr {[$core xMin] + [dbu 1.0]}]
  set root_y [$pin_box yMin]
  set root [new_cell $::TRUNK_DRIVER ${domain}_trunk_root $root_x $root_y]
  [$root findITerm A] connect $port_net
  set feed [new_clock_net ${domain}_trunk_feed]
  [$root findITerm Y] connect $feed
  set trunk [list $feed]

  set spine_y [expr {min($spine_y, $root_y)}]
  set east $root_x
  foreach point $points {
    set east [expr {max($east, [lindex $point 1])}]
  }
  set spine_count [expr {int(floor(double($east - $root_x) / $::TRUNK_SEGMENT))}]
  set spine [list [list $root_x $root_y [$root findITerm Y]]]
  set driver [$root findITerm Y]
  for {set index 1} {$index <= $spine_count} {incr index} {
    set x [expr {$root_x + $index * $::TRUNK_SEGMENT}]
    set cell [new_cell $::TRUNK_DRIVER ${domain}_trunk_spine_$index $x $spine_y]
    set net [new_clock_net ${domain}_trunk_spine_$index]
    [$cell findITerm A] connect [$driver getNet]
    [$cell findITerm Y] connect $net
    lappend trunk $net
    lappend spine [list $x $spine_y [$cell findITerm Y]]
    set driver [$cell findITerm Y]
  }

  # The end points of each spine cell, those west of the next one, hang on
  # cells of their own beside it, so that the spine nets carry no branch
  # wire. Clock gates, whose trees are the deepest, take the shortest way:
  # gates close together share one cell, and a spine cell's gates are driven
  # without further levels.
  set attached [dict create]
  foreach point $points {
    set index [expr {int(floor(double([lindex $point 1] - $root_x) / $::TRUNK_SEGMENT))}]
    set index [expr {max(0, min($spine_count, $index))}]
    set kind [expr {[string match gate_* [lindex $point 0]] ? "gates" : "taps"}]
    dict lappend attached [list $index $kind] $point
  }
  dict for {key group} $attached {
    lassign $key index kind
    lassign [lindex $spine $index] node_x node_y node_pin
    set name ${domain}_trunk_[incr ::trunk_count]
    set cell [new_cell $::TRUNK_DRIVER $name $node_x $node_y]
    set net [new_clock_net $name]
    [$cell findITerm A] connect [$node_pin getNet]
    [$cell findITerm Y] connect $net
    lappend trunk $net
    if {$kind eq "taps"} {
      lappend trunk {*}[build_level $domain [$cell findITerm Y] $node_x $node_y $group]
      continue
    }
    set singles {}
    foreach cluster [cluster_points $group] {
      if {[llength $cluster] < $::CLUSTER_MIN} {
        lappend singles {*}[lmap point $cluster {list $point}]
      } else {
        lappend singles [list {*}$cluster]
      }
    }
    foreach cluster $singles {
      if {[llength $cluster] == 1} {
        lassign [lindex $cluster 0] point_name x y sink
      } else {
        lassign [centroid [lmap point $cluster {lindex $point 3}]] x y
        set name ${domain}_trunk_[incr ::trunk_count]
        set shared [new_cell $::TRUNK_DRIVER $name $x $y]
        set shared_net [new_clock_net $name]
        [$shared findITerm Y] connect $shared_net
        foreach point $cluster {
          [lindex $point 3] connect $shared_net
        }
        lappend trunk $shared_net
        set sink [$shared findITerm A]
      }
      lappend trunk {*}[repeat_to $domain [$cell findITerm Y] $node_x $node_y $sink $x $y]
    }
  }

  return [dict create taps $taps trunk $trunk ends $ends]
}

# Clock nets of the domain's tree near a point, with the arrival at their drivers
proc clock_nets_near {port x y reach} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]] ||
        [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {[catch {clock_port $net} net_port] || $net_port ne $port || [behind_gate $net]} {
      continue
    }
    lassign [centre [$driver getInst]] dx dy
    if {abs($dx - $x) + abs($dy - $y) > $reach} {
      continue
    }
    lappend found [list $net [arrival $driver]]
  }
  return [lsort -real -index 1 $found]
}

# Registers that reach a macro's pins through buffers and inverters alone
proc macro_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach other [$net getITerms] {
          set inst [$other getInst]
          set master [$inst getMaster]
          if {$inst eq $macro || [$master isBlock] || [string match ICG* [$master getName]]} {
            continue
          }
          if {[$master isSequential]} {
            set clock [$inst findITerm CLK]
            if {$clock ne "NULL"} {
              lappend registers $clock
            }
          } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
            # Upstream from an input, downstream from an output
            foreach pin [$inst getITerms] {
              set pin_net [$pin getNet]
              if {$pin_net eq "NULL" || $pin_net eq $net || [$pin getSigType] ne "SIGNAL"} {
                continue
              }
              if {([$iterm isInputSignal] && [$pin isInputSignal]) ||
                  ([$iterm isOutputSignal] && [$pin isOutputSignal])} {
                lappend next $pin_net
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

# Hangs a macro clock pin on the tree net that brings it closest to, and not
# later than, the target, then pads it with tree cells.
proc hang_macro_clock {macro pin advance} {
  set registers [macro_registers $macro]
  if {[llength $registers] == 0} {
    error "[$macro getName] has no registers at its pins"
  }
  set sum 0.0
  foreach clock $registers {
    set sum [expr {$sum + [arrival $clock]}]
  }
  set target [expr {$sum / [llength $registers] - $advance}]
  foreach name {clk wclk} {
    set macro_pin [$macro findITerm $name]
    if {$macro_pin ne "NULL"} {
      break
    }
  }

  # A clock pin of the macro itself is heavy: a tree cell of its own drives
  # it, so that the net it is hung on keeps its delay.
  if {[$pin getInst] eq $macro} {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [new_cell $::PAD_CELL "[$macro getName]_[[$pin getMTerm] getName]_driver" $x $y]
    set net [new_clock_net "[$macro getName]_[[$pin getMTerm] getName]"]
    [$driver findITerm Y] connect $net
    $pin connect $net
    set pin [$driver findITerm A]
  }

  # Where the gated trees around a macro leave no early net close by, the
  # search reaches further, towards the trunk.
  lassign [centre [$pin getInst]] x y
  foreach reach $::MACRO_CLOCK_REACH {
    set candidates [clock_nets_near clk_core $x $y [dbu $reach]]
    if {[llength $candidates] == 0} {
      continue
    }
    lassign [lindex $candidates 0] net net_arrival
    $pin connect $net
    estimate_parasitics -placement
    set offset [expr {[arrival $macro_pin] - $net_arrival}]
    $pin disconnect
    if {$net_arrival + $offset <= $target} {
      break
    }
  }
  if {[llength $candidates] == 0} {
    error "no core clock net near [$macro getName]"
  }
  $pin connect $net
  foreach candidate $candidates {
    lassign $candidate other other_arrival
    if {$other_arrival + $offset <= $target} {
      set net $other
    }
  }
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement

  set pads 0
  while {$pads < 6} {
    set late [arrival $macro_pin]
    if {$late + $::PAD_STEP / 2 > $target} {
      break
    }
    set location [centre [$pin getInst]]
    insert_buffer -buffer_cell $::PAD_CELL -load_pins [get_pins [pin_name $pin]] \
      -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
      -buffer_name macro_clock_pad -net_name macro_clock_pad_net
    incr pads
    estimate_parasitics -placement
  }
  set late [arrival $macro_pin]
  puts [format "%-36s %-5s registers %6.1f ps, clock %6.1f ps, %d pads" [$macro getName] \
    [[$macro_pin getMTerm] getName] [expr {$target + $advance}] $late $pads]
}

# Latest register clock arrival below a trunk end point
proc end_latest {iterm} {
  set latest 0.0
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [tree_sinks [$output getNet]] {
      if {![[[$sink getInst] getMaster] isBlock]} {
        set latest [expr {max($latest, [arrival $sink])}]
      }
    }
  }
  return $latest
}

proc compare_ends {ends first second} {
  set values [dict create {*}$ends]
  return [expr {[dict get $values $second] < [dict get $values $first] ? -1 : 1}]
}

# Trunk cells go in front of end points that finish early, as many as the
# shortfall against the latest end takes. The target stays that of the first
# measurement, so that ends never chase each other upwards.
proc balance_ends {ends report_file} {
  set target ""
  for {set round 0} {$round < 4} {incr round} {
    set latest 0.0
    foreach iterm $ends {
      set end($iterm) [end_latest $iterm]
      set latest [expr {max($latest, $end($iterm))}]
    }
    if {$target eq ""} {
      set target $latest
    }
    set padded 0
    foreach iterm $ends {
      set count [expr {int(floor(($target - $end($iterm)) / $::TRUNK_STEP + 0.3))}]
      set location [centre [$iterm getInst]]
      for {set pad 0} {$pad < $count} {incr pad} {
        insert_buffer -buffer_cell $::TRUNK_CELL -load_pins [get_pins [pin_name $iterm]] \
          -location [list [um [lindex $location 0]] [um [lindex $location 1]]] \
          -buffer_name trunk_pad -net_name trunk_pad_net
        incr padded
      }
    }
    puts [format "balance round %d: target %.1f ps, latest %.1f ps, %d trunk cells added" \
      $round $target $latest $padded]
    foreach iterm [lrange [lsort -command [list compare_ends [array get end]] $ends] 0 4] {
      puts [format "  %-56s %7.1f ps" [pin_name $iterm] $end($iterm)]
    }
    if {$round == 0} {
      set report [open $report_file w]
      puts $report [format "%-56s %9s %9s" end latest_ps pin_ps]
      foreach iterm [lsort -command [list compare_ends [array get end]] $ends] {
        puts $report [format "%-56s %9.1f %9.1f" [pin_name $iterm] $end($iterm) [arrival $iterm]]
      }
      close $report
    }
    if {$padded == 0} {
      return
    }
    estimate_parasitics -placement
  }
}

# Latency and skew of each clock, from its registers
proc report_clock_trees {file} {
  set report [open $file w]
  foreach {domain port} {core clk_core rx clk_rx apb clk_apb} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set first ""
    set last ""
    set count 0
    foreach iterm [tree_sinks $net] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set value [arrival $iterm]
      if {$first eq "" || $value < $first} {
        set first $value
      }
      if {$last eq "" || $value > $last} {
        set last $value
      }
      incr count
    }
    puts $report [format "%-5s %6d registers, arrival %6.1f to %6.1f ps, spread %5.1f ps" \
      $domain $count $first $last [expr {$last - $first}]]
  }
  close $report
  puts [exec cat $file]
}

load_stage 10_place
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# ---------------------------------------------------------------- regions
# Above the band: the west strip, each slice's channel and the east end.
# The south strip is cut into columns of about equal width.
set reorder_macros {}
set header_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $REORDER_MACRO} {
    lappend reorder_macros $inst
  } elseif {$master eq $HEADER_MACRO} {
    lappend header_macros $inst
  }
}
if {[llength $reorder_macros] != 8 || [llength $header_macros] != 2} {
  error "expected 8 reorder and 2 header macros"
}

set band_bottom [$core yMax]
set band_west [$core xMax]
set band_east [$core xMin]
foreach inst $reorder_macros {
  set box [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_west [expr {min($band_west, [$box xMin])}]
  set band_east [expr {max($band_east, [$box xMax])}]
}

set regions [list west [list [$core xMin] $band_bottom $band_west [$core yMax]]]
for {set slice 0} {$slice < 4} {incr slice} {
  set bank0 [[$block findInst "u_slice$slice.u_bank0.u_macro"] getBBox]
  set bank1 [[$block findInst "u_slice$slice.u_bank1.u_macro"] getBBox]
  lappend regions channel$slice [list [$bank0 xMax] $band_bottom [$bank1 xMin] [$core yMax]]
}
lappend regions east [list $band_east $band_bottom [$core xMax] [$core yMax]]

set SOUTH_COLUMNS 6
set column_width [expr {[$core dx] / $SOUTH_COLUMNS}]
for {set column 0} {$column < $SOUTH_COLUMNS} {incr column} {
  set left [expr {[$core xMin] + $column * $column_width}]
  lappend regions south$column [list $left [$core yMin] [expr {$left + $column_width}] $band_bottom]
}

# ---------------------------------------------------------------- gate clones
# A write-pool entry or a parser buffer feeds every bank, so its registers
# spread across the die, and one gate's tree across them set the insertion
# delay. Each region that holds enough of a gate's registers gets a copy of
# the gate, with the same clock, enable and test enable, and a region's
# share is halved until one copy drives at most GATE_LOADS_MOST registers,
# so that every gated tree stays within a region and two levels deep.
set GATE_REGION_LEAST 24
set GATE_LOADS_MOST   128

proc split_loads {loads most} {
  if {[llength $loads] <= $most} {
    return [list $loads]
  }
  set points {}
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    lappend points [list $iterm [expr {round($x)}] [expr {round($y)}]]
  }
  set parts {}
  foreach half [bisect $points] {
    lappend parts {*}[split_loads [lmap point $half {lindex $point 0}] $most]
  }
  return $parts
}

set clone_count 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL" || [macro_behind $gated]} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }

  # Parts named by region, and numbered where a region is split
  set parts {}
  dict for {region members} [region_groups $regions $loads $GATE_REGION_LEAST] {
    set pieces [split_loads $members $GATE_LOADS_MOST]
    if {[llength $pieces] == 1} {
      lappend parts $region [lindex $pieces 0]
      continue
    }
    set index 0
    foreach piece $pieces {
      lappend parts ${region}_[incr index] $piece
    }
  }
  if {[llength $parts] < 4} {
    continue
  }

  # The largest part stays on the original gate.
  set largest ""
  foreach {name members} $parts {
    if {$largest eq "" || [llength $members] > $largest_count} {
      set largest $name
      set largest_count [llength $members]
    }
  }
  foreach {name members} $parts {
    if {$name eq $largest} {
      continue
    }
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$name"]
    lassign [centroid $members] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated getName]_${name}_net"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $clone_net
    }
    incr clone_count
  }
}
puts "Clock gates cloned by region and size: $clone_count copies."

# ---------------------------------------------------------------- clock gates
# The wrapper's gate is the smallest. An SRAM clock pin takes 25 fF and a
# gated tree starts with a buffer behind a weak gate, so every gate is sized
# up before the trees are planned.
set GATE_CELL ICGx4_ASAP7_75t_SL
set gate_master [$db findMaster $GATE_CELL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Each gate moves to the centre of what it drives, so that the tree behind
# it stays short. Placement left some far from their registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    # An SRAM's gate goes next to the macro's clock pin.
    set box [[lindex $loads 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [centroid $loads] x y
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
}

# ---------------------------------------------------------------- macro clock pins
# SRAM clock gates and header-queue clock pins leave the tree builder's view.
# They are hung on the register tree afterwards, ahead of their registers.
# A macro behind a clock gate of its own is hung by the gate's clock pin.
set macro_clock_pins {}
foreach inst [concat $reorder_macros $header_macros] {
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {[lsearch -exact [lmap entry $macro_clock_pins {lindex $entry 1}] $iterm] < 0} {
      lappend macro_clock_pins [list $inst $iterm]
    }
  }
}
foreach entry $macro_clock_pins {
  [lindex $entry 1] disconnect
}

# ---------------------------------------------------------------- trunks
# Each domain's trunk runs from its west pin along a spine below the band,
# with a branch to a tap in every region that holds its registers and to a
# tap for the region's clock gates. No trunk net is longer than one segment.
# The three trunks are alike in cells and wire, so that their delays track
# each other at every corner in the test modes.
set TRUNK_CELL        BUFx16f_ASAP7_75t_SL
set TRUNK_DRIVER      BUFx24_ASAP7_75t_SL
set TRUNK_STEP        21.0
set TRUNK_FANOUT      4
set CLUSTER_SPAN      [dbu 30.0]
set CLUSTER_MIN       4
set TRUNK_NDR         clock_trunk
set MIN_TAP_SINKS     24
set TRUNK_SEGMENT     [dbu 80.0]
set trunk_spine_y     [expr {$band_bottom - [dbu 6.0]}]

# The extraction rules hold one width for each layer, so a wider wire is read
# at the resistance of the least width. The trunk keeps the least width, at
# twice the spacing to lower its coupling.
create_ndr -name $TRUNK_NDR -width {M6:M7 0.032} -spacing {M6:M7 *2}

set tap_nets {}
set trunk_nets {}
set trunk_ends {}
set trunk_count 0
foreach {domain port} {core clk_core rx clk_rx apb clk_apb} {
  set result [build_trunk $domain $port $regions $trunk_spine_y]
  lappend tap_nets {*}[dict get $result taps]
  lappend trunk_nets {*}[dict get $result trunk]
  lappend trunk_ends {*}[dict get $result ends]
}

set trunk_net_names {}
foreach net $trunk_nets {
  assign_ndr -ndr $TRUNK_NDR -net [$net getName]
  lappend trunk_net_names [$net getName]
}
stage_hook cts

# Trunk cells are legalized once and then held.
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------- trees
# The builder works below the taps and behind every clock gate that drives
# registers; an SRAM's own gate drives one pin and needs no tree.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [macro_behind $net]} {
    continue
  }
  lappend gated_nets $net
}

set build_nets {}
foreach net [concat $tap_nets $gated_nets] {
  lappend build_nets [$net getName]
}
puts "Tree below [llength $tap_nets] taps and [llength $gated_nets] clock gates."

set CTS_BUFFERS {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -clk_nets $build_nets -buf_list $CTS_BUFFERS \
  -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 60 \
  -sink_clustering_max_diameter 60 {*}$cts_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# Taps that end early get trunk cells in front of them, until every tree
# ends within a few picoseconds of the latest.
balance_ends $trunk_ends $::env(REPORTS_DIR)/11_cts_ends.rpt

# ---------------------------------------------------------------- SRAM clocks
# Each macro's clock reaches it about 40 ps ahead of its registers, which
# takes most hold repair off its inputs, whose hold time is 50 ps.
set MACRO_CLOCK_LEAD 40.0
set MACRO_CLOCK_REACH {80.0 160.0 320.0}
set PAD_CELL BUFx4_ASAP7_75t_L
set PAD_STEP 12.0
foreach entry $macro_clock_pins {
  lassign $entry macro pin
  hang_macro_clock $macro $pin $MACRO_CLOCK_LEAD
}

detailed_placement
check_placement -verbose
check_supplies

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_clock_trees $::env(REPORTS_DIR)/11_cts_clocks.rpt

save_stage 11_cts
write_def $::env(RESULTS_DIR)/11_cts.def
