# ----------------------------------------------------------------------------
# check_spares.tcl : spare groups by region, reach and ties
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] regions.tcl]

set south_columns 8

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
if {$::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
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
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc physical {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" ||
                [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

proc is_spare {inst} {
  return [string match $::SPARE_PREFIX* [$inst getName]]
}

# ---------------------------------------------------------------- cells
# Logic cells are every standard cell but taps, fill, ties and spares.
set spares {}
set logic {}
set spare_area 0.0
set logic_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {[is_spare $inst]} {
    lappend spares $inst
    set spare_area [expr {$spare_area + [area $master]}]
  } elseif {![physical $master] && ![string match TIE* [$master getName]]} {
    lappend logic $inst
    set logic_area [expr {$logic_area + [area $master]}]
  }
}

# ---------------------------------------------------------------- change
# A metal-only change lists the spares that it uses (SPARES_USED). Those
# must be wired in, and ties, outputs and reach are judged on the rest.
set used {}
set used_missing {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set source [open $::env(SPARES_USED)]
  foreach line [split [read $source] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "#*" $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
      lappend used_missing $name
    } else {
      lappend used $inst
    }
  }
  close $source
  if {[llength $used] + [llength $used_missing] == 0} {
    error "$::env(SPARES_USED) names no spare"
  }
}
set free_spares {}
foreach inst $spares {
  if {$inst ni $used} {
    lappend free_spares $inst
  }
}

# Kinds and groups by name: PREFIX g<N> _ kind _ index
set kinds {}
foreach {master_name count} $SPARE_GROUP {
  lappend kinds $master_name
}
set groups [dict create]
set by_kind [dict create]
foreach inst $spares {
  if {![regexp "^[string map {. \\.} $SPARE_PREFIX](g\[0-9\]+)_" [$inst getName] -> group]} {
    set group unnamed
  }
  dict lappend groups $group $inst
  if {$inst ni $used} {
    dict lappend by_kind [[$inst getMaster] getName] $inst
  }
}

# ---------------------------------------------------------------- regions
check regions {
  lassign [find_regions] ok text
  if {!$ok} {
    return [list 0 $text]
  }
  set ::logic_by_region [dict create]
  set ::groups_by_region [dict create]
  foreach inst $::logic {
    lassign [centre $inst] x y
    dict incr ::logic_by_region [region_of $x $y]
  }
  dict for {group members} $::groups {
    lassign [centre [lindex $members 0]] x y
    dict lappend ::groups_by_region [region_of $x $y] $group
  }
  set empty {}
  foreach name [dict keys $::regions] {
    if {[dict exists $::logic_by_region $name] && ![dict exists $::groups_by_region $name]} {
      lappend empty $name
    }
  }
  set text "[dict size $::groups] groups in [dict size $::groups_by_region] of [dict size $::regions] regions"
  if {[llength $empty] > 0} {
    append text ", logic without a group in [join $empty {, }]"
  }
  list [expr {[llength $empty] == 0 && [dict size $::groups] > 0}] $text
}

# ---------------------------------------------------------------- mix
check mix {
  set short {}
  dict for {group members} $::groups {
    set counts [dict create]
    foreach inst $members {
      dict incr counts [[$inst getMaster] getName]
    }
    foreach {master_name count} [concat $::SPARE_GROUP [list $::SPARE_TIE_CELL 1]] {
      set have [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
      if {$have != $count} {
        lappend short "$group $master_name $have of $count"
      }
    }
  }
  set text "[llength $::spares] cells, [format %.1f $::spare_area] um2 in [dict size $::groups] groups"
  if {[llength $short] > 0} {
    append text ", off the mix: [join [lrange $short 0 4] {, }]"
  }
  list [expr {[llength $short] == 0 && [dict size $::groups] > 0}] $text
}

# ---------------------------------------------------------------- reach
# Spares of each kind in square bins of the reach, searched ring by ring
# from the bin of each logic cell.
set bin [dbu $SPARE_REACH]
proc nearest {bins x y} {
  set column [expr {$x / $::bin}]
  set row [expr {$y / $::bin}]
  set best inf
  for {set ring 0} {$ring < 40} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} {
          continue
        }
        foreach {sx sy} [dict get $bins $i,$j] {
          set best [expr {min($best, hypot($sx - $x, $sy - $y))}]
        }
      }
    }
    # Any spare beyond this ring is farther than the ring's inner edge.
    if {$best <= $ring * $::bin} {
      break
    }
  }
  return $best
}

set reach_rows {}
check reach {
  set limit [dbu $::SPARE_REACH]
  set missed {}
  foreach kind $::kinds {
    if {![dict exists $::by_kind $kind]} {
      lappend missed "$kind none"
      lappend ::reach_rows [list $kind 0 inf -]
      continue
    }
    set bins [dict create]
    foreach inst [dict get $::by_kind $kind] {
      lassign [centre $inst] x y
      dict lappend bins [expr {$x / $::bin}],[expr {$y / $::bin}] $x $y
    }
    set worst 0.0
    set worst_cell -
    foreach inst $::logic {
      lassign [centre $inst] x y
      set distance [nearest $bins $x $y]
      if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
      }
    }
    lappend ::reach_rows [list $kind [llength [dict get $::by_kind $kind]] [um $worst] $worst_cell]
    if {$worst > $limit} {
      lappend missed [format "%s %.1f um at %s" $kind [um $worst] $worst_cell]
    }
  }
  set farthest [tcl::mathfunc::max {*}[lmap row $::reach_rows {lindex $row 2}]]
  set text [format "farthest logic cell %.1f um from a spare of its kind (at most %.1f um), %d logic cells" \
    $farthest $::SPARE_REACH [llength $::logic]]
  if {[llength $missed] > 0} {
    append text ", over: [join [lrange $missed 0 4] {, }]"
  }
  list [expr {[llength $missed] == 0}] $text
}

# ---------------------------------------------------------------- ties
# Every input of a gate or flop is on its group's tie net, which a spare
# tie cell drives, but for a flop's clock, which reaches a clock pin.
proc tie_driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match TIE* [[$inst getMaster] getName]] && [is_spare $inst]} {
      return 1
    }
  }
  return 0
}

check inputs_tied {
  set loose {}
  set inputs 0
  set clocked 0
  foreach inst $::free_spares {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [$inst getName]/[$mterm getName]
      if {[[$inst getMaster] isSequential] && [$mterm getName] eq "CLK"} {
        if {$net eq "NULL" || [catch {clock_port $net} port] ||
            [lsearch -exact $::SCAN_DOMAINS $port] < 0} {
          lappend loose "$pin unclocked"
        } else {
          incr clocked
        }
        continue
      }
      incr inputs
      if {![tie_driven $net]} {
        lappend loose [expr {$net eq "NULL" ? "$pin floating" : "$pin on [$net getName]"}]
      }
    }
  }
  set text "$inputs inputs tied, $clocked flop clocks on their domain"
  if {[llength $loose] > 0} {
    append text ", not tied: [join [lrange $loose 0 4] {, }]"
  }
  list [expr {[llength $loose] == 0 && $inputs > 0}] $text
}

# ---------------------------------------------------------------- outputs
# A spare's output drives nothing, and a spare tie drives spares alone.
check outputs_free {
  set used {}
  foreach inst $::free_spares {
    set tie [string match TIE* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {$other ne $iterm && !($tie && [is_spare [$other getInst]])} {
          lappend others [[$other getInst] getName]
        }
      }
      if {[llength $others] > 0 || [llength [$net getBTerms]] > 0} {
        lappend used "[$inst getName] drives [join [lrange $others 0 1] { }]"
      }
    }
  }
  set text "no spare output reaches a logic cell or port"
  if {[llength $used] > 0} {
    set text "connected: [join [lrange $used 0 4] {, }]"
  }
  list [expr {[llength $used] == 0}] $text
}

# ---------------------------------------------------------------- used spares
# Each spare of the change has an input off the tie nets, every such input on
# a driven net, and a load on its output. An input left on the tie net holds
# its term at 0, as a narrower gate.
set used_rows {}
proc driven {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

if {[llength $used] + [llength $used_missing] > 0} {
  check used {
    set wrong [lmap name $::used_missing {string cat $name " not a spare of the layout"}]
    foreach inst $::used {
      set inputs {}
      set loads 0
      set wired 0
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set pin [$inst getName]/[$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
          if {[tie_driven $net]} {
            lappend inputs [$mterm getName]=0
          } elseif {![driven $net]} {
            lappend wrong [expr {$net eq "NULL" ? "$pin floating" : "$pin on undriven [$net getName]"}]
          } else {
            lappend inputs [$mterm getName]=[$net getName]
            incr wired
          }
        } elseif {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {$other ne $iterm} {
              incr loads
            }
          }
          lappend inputs [$mterm getName]=[$net getName]
        }
      }
      if {$loads == 0} {
        lappend wrong "[$inst getName] drives nothing"
      }
      if {$wired == 0} {
        lappend wrong "[$inst getName] has every input tied"
      }
      lassign [centre $inst] x y
      lappend ::used_rows [list [$inst getName] [um $x] [um $y] [join $inputs { }]]
    }
    set text "[llength $::used] spares wired into the logic"
    if {[llength $wrong] > 0} {
      set text "not wired as listed: [join [lrange $wrong 0 4] {, }]"
    }
    list [expr {[llength $wrong] == 0}] $text
  }
}

# ---------------------------------------------------------------- scan and hold
# No spare is a scan cell, touches a scan net, or carries a hold cell name.
check scan_hold {
  set wrong {}
  foreach inst $::spares {
    if {[string match SDF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
      lappend wrong [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan* [$bterm getName]]} {
          lappend wrong "[$inst getName] on [$bterm getName]"
        }
      }
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getName] in {SI SE}} {
          lappend wrong "[$inst getName] on [[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
  }
  set text "no spare on a chain or counted as a hold cell"
  if {[llength $wrong] > 0} {
    set text "in scan or hold: [join [lrange $wrong 0 4] {, }]"
  }
  list [expr {[llength $wrong] == 0}] $text
}

# ---------------------------------------------------------------- utilization
# Starting utilization is the frozen netlist's; the spares add their area.
check utilization {
  set property [odb::dbDoubleProperty_find $::block starting_utilization]
  if {$property eq "NULL"} {
    error "the database holds no starting utilization"
  }
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  set start [$property getValue]
  set ::start_with [expr {$start + 100.0 * $::spare_area / $core_area}]
  list 1 [format "start %.1f%% without spares, %.1f%% with them; spares %.2f%% of %.1f um2 of logic" \
    $start $::start_with [expr {100.0 * $::spare_area / $::logic_area}] $::logic_area]
}

# ---------------------------------------------------------------- report
# By region, with the local utilization without and with the spares, and
# by kind, with the farthest logic cell.
set region_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lassign [centre $inst] x y
  set name [region_of $x $y]
  set key [expr {[is_spare $inst] ? "spare" : "other"}]
  dict set region_area $name $key [expr {([dict exists $region_area $name $key] ?
    [dict get $region_area $name $key] : 0.0) + [area $master]}]
}

set report_file $::env(REPORTS_DIR)/spares_[file rootname [file tail $::env(CHECK_DB)]].rpt
if {$::env(CHECK_CASE) ne ""} {
  set report_file $::env(REPORTS_DIR)/spares_case.rpt
}
set report [open $report_file w]
puts $report "Spare groups of [file tail $::env(CHECK_DB)]"
puts $report "utilization: percent of the free row area without and with the spares"
puts $report ""
puts $report [format "%-9s %7s %7s %7s %9s %9s %9s" region logic groups spares spare_um2 util_base util_spare]
foreach {name box} $regions {
  set free [dict get $free_area $name]
  set other [expr {[dict exists $region_area $name other] ? [dict get $region_area $name other] : 0.0}]
  set spare [expr {[dict exists $region_area $name spare] ? [dict get $region_area $name spare] : 0.0}]
  set count [expr {[dict exists $groups_by_region $name] ? [llength [dict get $groups_by_region $name]] : 0}]
  set cells 0
  if {[dict exists $groups_by_region $name]} {
    foreach group [dict get $groups_by_region $name] {
      incr cells [llength [dict get $groups $group]]
    }
  }
  set logic_count [expr {[dict exists $logic_by_region $name] ? [dict get $logic_by_region $name] : 0}]
  puts $report [format "%-9s %7d %7d %7d %9.1f %9.1f %9.1f" $name $logic_count $count $cells $spare \
    [expr {$free > 0 ? 100.0 * $other / $free : 0.0}] [expr {$free > 0 ? 100.0 * ($other + $spare) / $free : 0.0}]]
}
puts $report ""
puts $report [format "%-22s %6s %12s  %s" kind count farthest_um logic_cell]
foreach row $reach_rows {
  lassign $row kind count farthest cell
  puts $report [format "%-22s %6d %12.1f  %s" $kind $count $farthest $cell]
}
if {[llength $used_rows] > 0} {
  puts $report ""
  puts $report "reach above is that of the spares left free; spares in use:"
  puts $report [format "%-28s %8s %8s  %s" spare x_um y_um pins]
  foreach row $used_rows {
    lassign $row name x y pins
    puts $report [format "%-28s %8.2f %8.2f  %s" $name $x $y $pins]
  }
}
close $report
puts [exec cat $report_file]

if {$failures > 0} {
  error "$failures checks failed"
}
