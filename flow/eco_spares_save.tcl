# ----------------------------------------------------------------------------
# eco_spares_save.tcl : routed spare-cell edits into the database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set started [clock milliseconds]

# The edited database, not a DEF of it, carries the changes forward, so that
# dont_touch, FIRM placement and group order stay as released.
load_stage 16_eco2_edit

set tech [[ord::get_db] getTech]
set block [ord::get_db_block]

# ---------------------------------------------------------------- wiring
# Each path of the spliced DEF is written back through the wire encoder,
# point for point, as the DEF reader would.
proc encode_wiring {net tokens} {
  set tech [[ord::get_db] getTech]
  set block [ord::get_db_block]
  set encoder [odb::new_dbWireEncoder]
  odb::dbWireEncoder_begin $encoder [odb::dbWire_create $net]
  set layers [dict create]
  set x ""
  set y ""
  set index 1
  set count [llength $tokens]
  set token ""
  while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      ROUTED -
      NEW {
        set layer [$tech findLayer [lindex $tokens $index]]
        if {$layer eq "NULL"} {
          error "eco save: net [$net getName] has a path on [lindex $tokens $index]"
        }
        incr index
        odb::dbWireEncoder_newPath $encoder $layer ROUTED
        dict set layers [$layer getName] 1
      }
      ( {
        set values {}
        while {[lindex $tokens $index] ne ")"} {
          lappend values [lindex $tokens $index]
          incr index
        }
        incr index
        if {[llength $values] ni {2 3}} {
          error "eco save: net [$net getName] has a point ( $values )"
        }
        lassign $values point_x point_y extension
        if {$point_x ne "*"} {
          set x $point_x
        }
        if {$point_y ne "*"} {
          set y $point_y
        }
        if {$extension eq ""} {
          odb::dbWireEncoder_addPoint $encoder $x $y
        } else {
          odb::dbWireEncoder_addPoint $encoder $x $y $extension
        }
      }
      RECT {
        lassign [lrange $tokens $index [expr {$index + 5}]] open x1 y1 x2 y2 close
        if {$open ne "(" || $close ne ")"} {
          error "eco save: net [$net getName] has a broken RECT"
        }
        incr index 6
        odb::dbWireEncoder_addRect $encoder $x1 $y1 $x2 $y2
      }
      ; {
        break
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          odb::dbWireEncoder_addTechVia $encoder $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            error "eco save: net [$net getName] has an unknown word $token"
          }
          odb::dbWireEncoder_addVia $encoder $via
        }
        dict set layers [[$via getBottomLayer] getName] 1
        dict set layers [[$via getTopLayer] getName] 1
      }
    }
  }
  if {$token ne ";"} {
    error "eco save: the wiring of net [$net getName] does not end"
  }
  odb::dbWireEncoder_end $encoder
  return [dict keys $layers]
}

set source [open $::env(RESULTS_DIR)/16_eco2_wires.def]
set text [read $source]
close $source
if {![regexp -line {^NETS (\d+) ;} $text -> expected]} {
  error "eco save: no NETS section in 16_eco2_wires.def"
}

set touched {}
set source [open $::env(RESULTS_DIR)/16_eco2_touched.txt]
foreach name [split [string trim [read $source]] "\n"] {
  dict set touched $name {}
}
close $source

set nets_text [string range $text [string first "\n    - " $text] [string last "END NETS" $text]-1]
set entries [regexp -all -inline -line {^    - [^\n]*(?:\n(?!    - )[^\n]*)*} $nets_text]
if {[llength $entries] != $expected || [llength $entries] != [dict size $touched]} {
  error "eco save: [llength $entries] nets in 16_eco2_wires.def, $expected declared, [dict size $touched] touched"
}
foreach entry $entries {
  set name [lindex [regexp -inline {^    - (\S+)} $entry] 1]
  if {![dict exists $touched $name]} {
    error "eco save: net $name is not a touched net"
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco save: net $name is missing or still has wires"
  }
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    continue
  }
  set tokens [regexp -all -inline {\(|\)|;|[^\s();]+} [string range $entry $start end]]
  dict set touched $name [encode_wiring $net $tokens]
}

# ---------------------------------------------------------------- checks
# The whole layout, now with the held nets as regular wires again, against
# the design rules, and the touched nets against the antenna rules
set drc_report $::env(REPORTS_DIR)/16_eco2_drc.rpt
drt::check_drc -output_file $drc_report
set source [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $source]]
close $source
set antenna_count 0
foreach name [dict keys $touched] {
  incr antenna_count [check_antennas -net $name]
}

# ---------------------------------------------------------------- report
# The route's own summary gives the violation count and the layers that it
# was held to.
set source [open $::env(REPORTS_DIR)/16_eco2_route.rpt]
set route_summary [read $source]
close $source
if {![regexp -line {^router violations\s+(\d+)$} $route_summary -> violations] ||
    ![regexp -line {^layers\s+(\S+)-(\S+)$} $route_summary -> bottom_layer top_layer]} {
  error "eco save: 16_eco2_route.rpt lacks the violation count or the layers"
}
if {$violations != 0} {
  error "eco save: the route left $violations violations"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc level_order {a b} {
  set tech [[ord::get_db] getTech]
  return [expr {[[$tech findLayer $a] getRoutingLevel] - [[$tech findLayer $b] getRoutingLevel]}]
}

set report [open $::env(REPORTS_DIR)/eco_route.rpt w]
puts $report "edit list          $::env(ECO_EDIT_LIST)"
puts $report "release database   $::env(ECO_RELEASE_DB)"
puts $report "nets touched       [dict size $touched]"
puts $report "router violations  $violations"
puts $report "routing layers     $bottom_layer-$top_layer, M1 for pin access"
puts $report "DRC of the layout  $drc_count"
puts $report "antenna violations $antenna_count"
puts $report ""

# The edit step's report gives each net's wire in the release.
set released [dict create]
set source [open $::env(REPORTS_DIR)/16_eco2_edit.rpt]
foreach line [lrange [split [string trim [read $source]] "\n"] 1 end] {
  set words [regexp -all -inline {\S+} $line]
  dict set released [lindex $words 0] [list [lindex $words 2] [lrange $words 3 end]]
}
close $source

puts $report [format "%-44s %4s %9s %-12s %9s %s" net pins "wire (um)" layers "release" "release layers"]
set total 0.0
set released_total 0.0
set above {}
dict for {name layers} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  set total [expr {$total + $length}]
  set layers [lsort -command level_order $layers]
  foreach layer $layers {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend above $name
    }
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  lassign [dict get $released $name] released_length released_layers
  if {[string is double -strict $released_length]} {
    set released_total [expr {$released_total + $released_length}]
  }
  puts $report [format "%-44s %4d %9.2f %-12s %9s %s" $name $pins $length [join $layers " "] \
    $released_length [join $released_layers " "]]
}
puts $report [format "%-44s %4s %9.2f %-12s %9.2f" total "" $total "" $released_total]
puts $report ""

# Wall time of each step, as the make recipe records it
puts $report "wall time (s)"
set wall 0
foreach step {16_eco2_edit 16_eco2_route 16_eco2_splice} {
  set file $::env(RESULTS_DIR)/logs/$step.time
  if {[file exists $file]} {
    set seconds [lindex [string trim [exec cat $file]] 1]
    set wall [expr {$wall + $seconds}]
    puts $report [format "  %-16s %6d" $step $seconds]
  } else {
    puts $report [format "  %-16s %6s" $step "not recorded"]
  }
}
set seconds [expr {([clock milliseconds] - $started + 500) / 1000}]
puts $report [format "  %-16s %6d  (before writing the database)" 16_eco2 $seconds]
puts $report [format "  %-16s %6d" total [expr {$wall + $seconds}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/eco_route.rpt]

if {[llength $above]} {
  error "eco save: nets above $top_layer: [lsort -unique $above]"
}
if {$drc_count || $antenna_count} {
  error "eco save: $drc_count DRC and $antenna_count antenna violations in the routed layout"
}

save_stage 16_eco2
write_def $::env(RESULTS_DIR)/16_eco2.def
