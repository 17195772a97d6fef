# ----------------------------------------------------------------------------
# check_backend.tcl : routed design against clock, cell and hold targets
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

# ---------------------------------------------------------------- targets
set target_utilization    54.0
set utilization_tolerance 0.5
set final_utilization_max 75.0
set insertion_max         350.0
set insertion_domains     {core rx}
set skew_max              80.0
set test_match_max        30.0
set slvt_share_max        32.0
set hold_area_share_max   10.0
set spine_step            80.0
set planned_cells         50000

# The clock figures need the functional mode and one test mode at every corner.
set check_modes {func capture}
set check_corners {SS TT FF}
set clock_ports {core clk_core rx clk_rx apb clk_apb}

# The limit of placed cells, from the locked limits
set limits [open signoff/frx.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp -line {^cells\s*=\s*([0-9]+)} $limits_text -> cells_max]} {
  error "signoff/frx.limits.toml gives no cell limit"
}

set signoff_dir build/signoff/frx
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}

# ---------------------------------------------------------------- design
set read {}
foreach corner $check_corners {
  foreach file [corner_libraries $corner] {
    if {$file ni $read} {
      read_liberty $file
      lappend read $file
    }
  }
}
read_db $::env(CHECK_DB)

# Clock arrivals are timed on sign-off's own extraction of each corner, read
# before the constraints as sign-off reads it.
foreach corner $check_corners {
  set spef $signoff_dir/parasitics/$corner.spef
  if {![file exists $spef]} {
    puts [format "%-4s %-20s %s" FAIL parasitics "sign-off wrote no $spef"]
    error "no sign-off parasitics"
  }
  read_spef -name $corner $spef
}
set ::clock_tree_built 1
foreach mode $check_modes {
  set_mode $mode
  foreach corner $check_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner] -spef $corner
  }
  read_sdc -mode $mode constraints/$mode.sdc
  set_propagated_clock [all_clocks]
}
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
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

proc physical {master} {
  return [expr {[$master getType] eq "CORE_WELLTAP" || [string match FILLER* [$master getName]] ||
                [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]}]
}

proc area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard cells that count for area and shares, without taps and fill
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {![physical $master]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area $master]}]
  }
}

# Hold cells are those that hold repair named so.
proc is_hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# ---------------------------------------------------------------- utilization
check utilization {
  set property [odb::dbDoubleProperty_find $::block starting_utilization]
  if {$property eq "NULL"} {
    error "the database holds no starting utilization"
  }
  set start [$property getValue]
  set core_area [expr {[um [$::core dx]] * [um [$::core dy]]}]
  set final [expr {100.0 * ($::cell_area + $::macro_area) / $core_area}]
  set ok [expr {abs($start - $::target_utilization) <= $::utilization_tolerance &&
                $final <= $::final_utilization_max}]
  list $ok [format "start %.1f%% (target %.1f%%), routed %.1f%% (at most %.1f%%)" \
    $start $::target_utilization $final $::final_utilization_max]
}

# ---------------------------------------------------------------- clock trees
# Clock arrival at each domain's register clock pins, in one scene. A pin's
# arrival property is the latest or earliest over all scenes, so the arrival
# in a scene is taken from the hold paths into the register instead, as the
# capture clock's arrival. A register that no timed path ends at, such as a
# synchronizer's tied first stage, has none and is named in the results. The
# SRAM clock pins run early on purpose and are left out of skew.
set untimed [dict create]
proc scene_arrivals {scene} {
  global scene_arrival_cache
  if {[info exists scene_arrival_cache($scene)]} {
    return $scene_arrival_cache($scene)
  }
  set pins {}
  foreach {domain port} $::clock_ports {
    foreach iterm [tree_sinks [[[ord::get_db_block] findBTerm $port] getNet]] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach name {D SI} {
        if {[$inst findITerm $name] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/$name]
        }
      }
    }
  }
  set arrivals [dict create]
  foreach path [find_timing_paths -path_delay min -scenes $scene -to $pins \
                  -endpoint_path_count 1 -group_path_count 1000000] {
    set inst [get_name [get_property [get_property $path endpoint] instance]]
    dict set arrivals $inst [expr {1e12 * [$path target_clk_delay]}]
  }

  set scene_arrival_cache($scene) $arrivals
  return $arrivals
}

proc tree_arrivals {port scene} {
  set arrivals [scene_arrivals $scene]
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set values {}
  foreach iterm [tree_sinks $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {![dict exists $arrivals $name]} {
      dict set ::untimed $name 1
      continue
    }
    lappend values [dict get $arrivals $name]
  }
  if {[llength $values] == 0} {
    error "no registers below $port"
  }
  return $values
}

proc untimed_note {} {
  set names [dict keys $::untimed]
  if {[llength $names] == 0} {
    return ""
  }
  return "; [llength $names] registers without a timed input left out: [join $names {, }]"
}

set_mode func
set tree_table {}
foreach corner $check_corners {
  set_scene func_$corner
  foreach {domain port} $clock_ports {
    set values [lsort -real [tree_arrivals $port func_$corner]]
    dict set tree_table $domain $corner [list [lindex $values 0] [lindex $values end]]
  }
}

check clock_insertion {
  set wrong {}
  set text {}
  foreach domain $::insertion_domains {
    lassign [dict get $::tree_table $domain SS] first last
    lappend text [format "%s %.0f ps" $domain $last]
    if {$last > $::insertion_max} {
      lappend wrong $domain
    }
  }
  list [expr {[llength $wrong] == 0}] "at SS: [join $text {, }] (at most $::insertion_max ps)[untimed_note]"
}

check clock_skew {
  set worst 0.0
  set where ""
  dict for {domain corners} $::tree_table {
    dict for {corner span} $corners {
      lassign $span first last
      if {$last - $first > $worst} {
        set worst [expr {$last - $first}]
        set where "$domain at $corner"
      }
    }
  }
  list [expr {$worst <= $::skew_max}] [format "largest %.1f ps, %s (at most %.0f ps)%s" $worst $where $::skew_max [untimed_note]]
}

# In capture mode the test clock drives all three trees.
set_mode capture
check test_tree_match {
  set worst 0.0
  set text {}
  foreach corner $::check_corners {
    set_scene capture_$corner
    set means {}
    foreach {domain port} $::clock_ports {
      set values [tree_arrivals $port capture_$corner]
      lappend means [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set means [lsort -real $means]
    set spread [expr {[lindex $means end] - [lindex $means 0]}]
    set worst [expr {max($worst, $spread)}]
    lappend text [format "%s %.1f" $corner $spread]
  }
  list [expr {$worst <= $::test_match_max}] \
    "mean insertion apart by [join $text {, }] ps (at most $::test_match_max ps)"
}

# ---------------------------------------------------------------- clock gates
# The span of the registers behind each clock gate and each of its copies is
# reported, not judged: splitting every tree to one spine step cost hold
# cells and no insertion delay (run 16).
set gate_spans {}
foreach inst $cells {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [tree_sinks $net] {
    set box [[$sink getInst] getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $xs] > 0} {
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    lappend gate_spans [list [$inst getName] \
      [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]]
  }
}
if {[llength $gate_spans] == 0} {
  error "no clock gate drives a register"
}
set wide {}
foreach gate [lsort -real -decreasing -index 1 $gate_spans] {
  if {[lindex $gate 1] > $spine_step} {
    lappend wide [format "%s %.1f um" {*}$gate]
  }
}
puts [format "%-4s %-20s %d gates, %d of them over one spine step (%.0f um)%s" NOTE gate_span \
  [llength $gate_spans] [llength $wide] $spine_step \
  [expr {[llength $wide] ? ": [join $wide {, }]" : ""}]]

# ---------------------------------------------------------------- cells
# Spares are regular-threshold cells, so they count in the SLVT share and
# the cell count, each also given without them, and stay out of the cell
# area under the hold cells, which they would dilute.
set spares 0
set spare_area 0.0
foreach inst $cells {
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + [area [$inst getMaster]]}]
  }
}

check slvt_share {
  set slvt 0
  foreach inst $::cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / [llength $::cells]}]
  set without [expr {100.0 * $slvt / ([llength $::cells] - $::spares)}]
  list [expr {$share <= $::slvt_share_max && $without <= $::slvt_share_max}] \
    [format "%.1f%% of %d cells, %.1f%% without the %d spares (at most %.0f%%)" \
      $share [llength $::cells] $without $::spares $::slvt_share_max]
}

set hold_area 0.0
set hold_count 0
foreach inst $cells {
  if {[is_hold_cell $inst]} {
    set hold_area [expr {$hold_area + [area [$inst getMaster]]}]
    incr hold_count
  }
}

check hold_buffer_area {
  set logic_area [expr {$::cell_area - $::spare_area}]
  set share [expr {100.0 * $::hold_area / $logic_area}]
  list [expr {$share <= $::hold_area_share_max}] \
    [format "%d cells, %.1f um2, %.2f%% of %.1f um2 without spares (at most %.0f%%)" \
      $::hold_count $::hold_area $share $logic_area $::hold_area_share_max]
}

check cell_count {
  set count [llength $::cells]
  list [expr {$count <= $::cells_max}] \
    [format "%d cells with %d spares, %.2f times the planned %d (at most %d)" \
      $count $::spares [expr {double($count) / $::planned_cells}] $::planned_cells $::cells_max]
}

if {$failures > 0} {
  error "$failures checks failed"
}
