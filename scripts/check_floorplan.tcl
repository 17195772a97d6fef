# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]

# ---------------------------------------------------------------- targets
set target_utilization     54.0
set target_aspect_ratio    0.5
set utilization_tolerance  0.5
set placed_utilization_max 70.0
set target_chains          8
set target_channel         16.0
set target_pair_gap        2.0
set target_band_west       40.0
set band_west_tolerance    1.0
set south_pin_tracks       4

# Top signal and supply layers, from the locked limits
set limits [open signoff/frx.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits_text -> top_signal_layer] ||
    ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  error "signoff/frx.limits.toml gives no routing layers"
}

read_libraries
read_db $::env(CHECK_DB)
if {$::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set core [$block getCoreArea]
set die [$block getDieArea]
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

proc near {a b tolerance} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# ---------------------------------------------------------------- utilization
check utilization_setting {
  set ok [expr {$::CORE_UTILIZATION == $::target_utilization &&
                $::CORE_ASPECT_RATIO == $::target_aspect_ratio}]
  list $ok "setting $::CORE_UTILIZATION% at $::CORE_ASPECT_RATIO, target $::target_utilization% at $::target_aspect_ratio"
}

check utilization {
  set start [[odb::dbDoubleProperty_find $::block starting_utilization] getValue]
  set width [um [$::core dx]]
  set height [um [$::core dy]]
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set placed [expr {100.0 * $area / ($width * $height)}]
  set ok [expr {[near $start $::target_utilization $::utilization_tolerance] &&
                [near [expr {$height / $width}] $::target_aspect_ratio 0.02] &&
                $placed <= $::placed_utilization_max}]
  list $ok [format "start %.1f%%, placed %.1f%%, core %.1f x %.1f um" $start $placed $width $height]
}

# ---------------------------------------------------------------- macros
set reorder {}
set header {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $REORDER_MACRO} {
    regexp {u_slice([0-9]+)[./]u_bank([01])[./]} [$inst getName] -> slice bank
    dict set reorder $slice $bank $inst
  } elseif {$master eq $HEADER_MACRO} {
    regexp {u_ram_(lo|hi)} [$inst getName] -> half
    dict set header $half $inst
  }
}

check macro_count {
  set count [expr {[dict size $::reorder] * 2}]
  list [expr {$count == 8 && [dict size $::header] == 2}] \
    "$count reorder, [dict size $::header] header"
}

check macro_orientation {
  set wrong {}
  dict for {slice banks} $::reorder {
    if {[[dict get $banks 0] getOrient] ne "MY"} {
      lappend wrong "slice $slice bank 0 [[dict get $banks 0] getOrient]"
    }
    if {[[dict get $banks 1] getOrient] ne "R0"} {
      lappend wrong "slice $slice bank 1 [[dict get $banks 1] getOrient]"
    }
  }
  dict for {half inst} $::header {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "header $half [$inst getOrient]"
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "bank 0 MY, bank 1 and header R0"}]
}

check macro_position {
  set wrong {}
  set core_left [um [$::core xMin]]
  set core_right [um [$::core xMax]]
  set core_top [um [$::core yMax]]
  set previous_right ""
  foreach slice [lsort -integer [dict keys $::reorder]] {
    set west [[dict get $::reorder $slice 0] getBBox]
    set east [[dict get $::reorder $slice 1] getBBox]
    foreach box [list $west $east] {
      if {![near [um [$box yMax]] $core_top 0.001]} {
        lappend wrong "slice $slice not flush north"
      }
    }
    set channel [expr {[um [$east xMin]] - [um [$west xMax]]}]
    if {![near $channel $::target_channel 0.01]} {
      lappend wrong "slice $slice channel [format %.2f $channel] um"
    }
    if {$previous_right ne ""} {
      set gap [expr {[um [$west xMin]] - $previous_right}]
      if {![near $gap $::target_pair_gap 0.01]} {
        lappend wrong "gap before slice $slice [format %.2f $gap] um"
      }
    } elseif {![near [expr {[um [$west xMin]] - $core_left}] $::target_band_west $::band_west_tolerance]} {
      lappend wrong "band starts at [format %.2f [expr {[um [$west xMin]] - $core_left}]] um"
    }
    set previous_right [um [$east xMax]]
  }
  set high [[dict get $::header hi] getBBox]
  set low [[dict get $::header lo] getBBox]
  if {![near [um [$high xMax]] $core_right 0.001] || ![near [um [$low xMax]] $core_right 0.001] ||
      ![near [um [$high yMax]] $core_top 0.001] || [$low yMax] != [$high yMin]} {
    lappend wrong "header stack not at the north end of the east edge"
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "band and header stack in place"}]
}

check macro_legal {
  set wrong {}
  set boxes {}
  set grid [$::tech getManufacturingGrid]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend wrong "[$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$::core xMin] || [$box xMax] > [$::core xMax] ||
        [$box yMin] < [$::core yMin] || [$box yMax] > [$::core yMax]} {
      lappend wrong "[$inst getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend wrong "[$inst getName] off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend wrong "[$inst getName] overlaps $name"
      }
    }
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $boxes] macros placed, inside, apart"}]
}

# ---------------------------------------------------------------- keep-outs
# Standard cells by box, for the keep-out tests
set cell_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set box [$inst getBBox]
    lappend cell_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc cells_in {x0 y0 x1 y1} {
  set inside {}
  foreach cell $::cell_boxes {
    lassign $cell name cx0 cy0 cx1 cy1
    if {$cx0 < $x1 && $cx1 > $x0 && $cy0 < $y1 && $cy1 > $y0} {
      lappend inside $name
    }
  }
  return $inside
}

check keepout_gap {
  set wrong {}
  set slices [lsort -integer [dict keys $::reorder]]
  foreach slice [lrange $slices 0 end-1] {
    set left [[dict get $::reorder $slice 1] getBBox]
    set right [[dict get $::reorder [expr {$slice + 1}] 0] getBBox]
    set covered 0
    foreach blockage [$::block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 &&
          [$box xMin] <= [$left xMax] && [$box xMax] >= [$right xMin] &&
          [$box yMin] <= [$left yMin] && [$box yMax] >= [$left yMax]} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend wrong "no hard blockage after slice $slice"
    }
    set inside [cells_in [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
    if {[llength $inside]} {
      lappend wrong "[llength $inside] cells after slice $slice"
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "hard blockages between the pairs, empty"}]
}

check keepout_halo {
  set halo_x [dbu $::MACRO_ROWS_HALO_X]
  set halo_y [dbu $::MACRO_ROWS_HALO_Y]
  set count 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    incr count [llength [cells_in [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]]
  }
  list [expr {$count == 0}] "$count cells within $::MACRO_ROWS_HALO_X x $::MACRO_ROWS_HALO_Y um of a macro"
}

# ---------------------------------------------------------------- pins
set pins {}
set pin_source [open $PIN_FILE]
while {[gets $pin_source line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend pins $line
  }
}
close $pin_source

proc pin_box {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}

check pin_sides {
  set wrong {}
  set placed 0
  foreach pin $::pins {
    lassign $pin edge layer group port
    set shape [pin_box $port]
    if {$shape eq ""} {
      lappend wrong "$port unplaced"
      continue
    }
    lassign $shape pin_layer x0 y0 x1 y1
    set on_edge [expr {$edge eq "south" ? $y0 == [$::die yMin] : $x0 == [$::die xMin]}]
    if {!$on_edge || $pin_layer ne $layer} {
      lappend wrong "$port on $pin_layer at ([um $x0], [um $y0])"
    }
    incr placed
  }
  set ports 0
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr ports
    }
  }
  if {$placed != $ports} {
    lappend wrong "$placed pins listed for $ports ports"
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "$placed pins on their edges and layers"}]
}

check pin_order {
  set wrong {}
  set pitch [[$::tech findLayer $::IO_PLACER_V] getPitch]
  set previous ""
  set rx_east 0
  set fabric_west ""
  foreach pin $::pins {
    lassign $pin edge layer group port
    lassign [pin_box $port] pin_layer x0 y0 x1 y1
    set position [expr {$edge eq "south" ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    if {$previous ne ""} {
      lassign $previous last_edge last_group last_port last_position
      if {$last_edge eq $edge && $position <= $last_position} {
        lappend wrong "$port not after $last_port"
      }
      if {$edge eq "south" && $last_group eq $group &&
          $position - $last_position != $::south_pin_tracks * $pitch} {
        lappend wrong "$port [um [expr {$position - $last_position}]] um from $last_port"
      }
    }
    if {$group eq "rx"} {
      set rx_east [expr {max($rx_east, $position)}]
    } elseif {$group eq "fabric" && $fabric_west eq ""} {
      set fabric_west $position
    }
    set previous [list $edge $group $port $position]
  }
  if {$fabric_west eq "" || $rx_east >= $fabric_west} {
    lappend wrong "rx group not west of the fabric group"
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "ascending, south at $::south_pin_tracks tracks"}]
}

# ---------------------------------------------------------------- layers
check routing_layers {
  set wrong {}
  set top [$::tech findLayer $::top_signal_layer]
  set supply_top [$::tech findLayer $::top_supply_layer]
  if {$::MAX_ROUTING_LAYER ne $::top_signal_layer} {
    lappend wrong "setting $::MAX_ROUTING_LAYER for $::top_signal_layer"
  }
  if {[$::block getMaxRoutingLayer] != [$top getRoutingLevel]} {
    lappend wrong "database routes signals up to level [$::block getMaxRoutingLayer]"
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
          lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  foreach net_name {VDD VSS} {
    set layers {}
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    foreach layer {M8 M9} {
      if {![dict exists $layers $layer]} {
        lappend wrong "$net_name has no $layer straps"
      }
    }
    foreach layer [dict keys $layers] {
      if {[[$::tech findLayer $layer] getRoutingLevel] > [$supply_top getRoutingLevel]} {
        lappend wrong "$net_name on $layer"
      }
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 4] ", "] : "signals up to $::top_signal_layer, supply mesh on M8 and M9"}]
}

# ---------------------------------------------------------------- scan
array set domain_of_port {}
foreach {domain port} $SCAN_DOMAINS {
  set domain_of_port($port) $domain
}

# Spares are left out by name, whatever their cell.
set scan_flops {}
set plain_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![string match SDF* $name] && ![string match DFF* $name]} {
    continue
  }
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    incr spare_flops
  } elseif {[string match SDF* $name]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}

check scan_flops {
  set wrong {}
  foreach inst $::plain_flops {
    set excluded 0
    foreach pattern $::SCAN_EXCLUDE {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend wrong [$inst getName]
    }
  }
  set details "[llength $::scan_flops] scan flops, [llength $::plain_flops] plain flops, $::spare_flops spares left out"
  if {[llength $wrong]} {
    append details ", not reset synchronizers: [lrange $wrong 0 2]"
  }
  list [expr {[llength $wrong] == 0 && [llength $::scan_flops] > 0}] $details
}

# Loads that carry the chain on from a net: scan inputs, lockup latches and
# scan outputs, through buffers and inverters.
proc chain_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::SCAN_OUT_PORT\\\[*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[regexp {^(CK)?(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

check scan_enable {
  set enable [[$::block findBTerm $::SCAN_ENABLE_PORT] getNet]
  set reached 0
  set inverted 0
  set nets [list [list $enable 0]]
  set seen [dict create]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        if {$parity} {
          incr inverted
        } else {
          incr reached
        }
      } elseif {[regexp {^(CK)?(BUF|INV|HB)} $master] && ![dict exists $seen $inst]} {
        dict set seen $inst 1
        set next [expr {[string match *INV* $master] ? !$parity : $parity}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [list [$output getNet] $next]
          }
        }
      }
    }
  }
  list [expr {$reached == [llength $::scan_flops] && $inverted == 0}] \
    "$reached of [llength $::scan_flops] scan enables on $::SCAN_ENABLE_PORT ($inverted inverted), [dict size $seen] buffers"
}

# ---------------------------------------------------------------- chains
set chains {}
set chain_trouble {}
set on_chain [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set bterm [$block findBTerm "$SCAN_IN_PORT\[$chain\]"]
  set members {}
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set end ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_trouble "chain $chain forks or stops after [llength $members] cells ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $on_chain $object]} {
      lappend chain_trouble "chain $chain meets [$object getName] again"
      break
    }
    dict set on_chain $object $chain
    lappend members [list $kind $object]
    set net [[$object findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
  }
  if {$end ne "$SCAN_OUT_PORT\[$chain\]"} {
    lappend chain_trouble "chain $chain ends at '$end'"
  }
  lappend chains $members
}

check chains {
  set lengths {}
  foreach members $::chains {
    lappend lengths [llength [lsearch -all -index 0 $members flop]]
  }
  set total [tcl::mathop::+ {*}$lengths]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  set off_chain {}
  foreach inst $::scan_flops {
    if {![dict exists $::on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  }
  set trouble $::chain_trouble
  if {[llength $off_chain]} {
    lappend trouble "[llength $off_chain] on no chain, such as [lindex $off_chain 0]"
  }
  set ok [expr {[llength $trouble] == 0 && $total == [llength $::scan_flops] && $spread <= 1}]
  list $ok [string trimright "lengths $lengths, $total of [llength $::scan_flops] scan flops; [join $trouble {, }]" "; "]
}

check chain_lockups {
  set wrong {}
  set latches 0
  foreach members $::chains {
    set previous ""
    set latch ""
    foreach member $members {
      lassign $member kind inst
      if {$kind eq "latch"} {
        set latch $inst
        incr latches
        continue
      }
      set domain $::domain_of_port([clock_port [[$inst findITerm CLK] getNet]])
      if {$previous ne ""} {
        lassign $previous last_inst last_domain
        if {$last_domain ne $domain && $latch eq ""} {
          lappend wrong "[$last_inst getName] to [$inst getName] without a latch"
        } elseif {$latch ne "" && ($last_domain eq $domain ||
                  [clock_port [[$latch findITerm CLK] getNet]] ne [clock_port [[$last_inst findITerm CLK] getNet]])} {
          lappend wrong "[$latch getName] misplaced"
        }
      }
      set previous [list $inst $domain]
      set latch ""
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join [lrange $wrong 0 2] ", "] : "$latches lockup latches, one at each change of domain"}]
}

check chain_ends {
  set wrong {}
  foreach members $::chains {
    set last [lindex $members end 1]
    if {$last ne "" && [string match $::SYNC_FIRST_STAGE [lindex [split [$last getName] ./] end]]} {
      lappend wrong [$last getName]
    }
  }
  list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [join $wrong ", "] : "no chain ends on a synchronizer's first stage"}]
}

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "all floorplan checks passed"
