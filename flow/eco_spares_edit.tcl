# ----------------------------------------------------------------------------
# eco_spares_edit.tcl : spare-cell edits on the released layout
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $::env(ECO_RELEASE_DB)

set block [ord::get_db_block]

# Names may come as the database keeps them, with bare bus brackets or in
# Verilog's escaped form.
proc find_object {kind name} {
  set block [ord::get_db_block]
  set bare [string trimright [regsub {^\\} $name {}]]
  set plain [string map {\\ {}} $bare]
  foreach candidate [list $name $bare [string map {[ \\[ ] \\]} $plain] $plain] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no [string tolower $kind] $name"
}

# ---------------------------------------------------------------- edit list
set touched [dict create]
set created 0
set connected 0
set source [open $::env(ECO_EDIT_LIST)]
set number 0
foreach line [split [read $source] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    create_net {
      if {[llength $words] != 2} {
        error "eco edits, line $number: $line"
      }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        error "eco edits, line $number: net $name exists"
      }
      odb::dbNet_create $block $name
      dict set touched $name 1
      incr created
    }
    connect {
      if {[llength $words] != 4} {
        error "eco edits, line $number: $line"
      }
      lassign $words - inst_name pin_name net_name
      if {[catch {find_object Inst $inst_name} inst]} {
        error "eco edits, line $number: $inst"
      }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} {
        error "eco edits, line $number: [$inst getName] has no pin $pin_name"
      }
      if {[$iterm getSigType] in {POWER GROUND}} {
        error "eco edits, line $number: $inst_name/$pin_name is a supply pin"
      }
      if {[catch {find_object Net $net_name} net]} {
        error "eco edits, line $number: $net"
      }
      if {[$net isSpecial]} {
        error "eco edits, line $number: [$net getName] is a supply net"
      }
      set old [$iterm getNet]
      if {$old eq $net} {
        puts "eco edits, line $number: [$inst getName]/$pin_name is on [$net getName] already"
        continue
      }

      # Spares and their tie nets are dont_touch, which refuses any new
      # connection, so the flags are lifted for the edit and set back after.
      set held_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set held_nets {}
      foreach changed [list $old $net] {
        if {$changed ne "NULL" && [$changed isDoNotTouch]} {
          $changed setDoNotTouch 0
          lappend held_nets $changed
        }
      }
      if {$old ne "NULL"} {
        $iterm disconnect
        dict set touched [$old getName] 1
      }
      $iterm connect $net
      dict set touched [$net getName] 1
      $inst setDoNotTouch $held_inst
      foreach changed $held_nets {
        $changed setDoNotTouch 1
      }
      incr connected
    }
    default {
      error "eco edits, line $number: unknown edit $line"
    }
  }
}
close $source
if {[dict size $touched] == 0} {
  error "eco edits: $::env(ECO_EDIT_LIST) changes nothing"
}
puts "eco edits: $created nets created, $connected pins connected, [dict size $touched] nets touched"

# Where a touched pin can't be reached, the nets whose wires block it may be
# routed again too, named in ECO_REROUTE_NETS. Their wires then change.
if {[info exists ::env(ECO_REROUTE_NETS)]} {
  foreach name [regexp -all -inline {\S+} $::env(ECO_REROUTE_NETS)] {
    set net [find_object Net $name]
    if {[$net isSpecial]} {
      error "eco edits: $name is a supply net"
    }
    dict set touched [$net getName] 1
    puts "eco edits: net [$net getName] is routed again on request"
  }
}

# Layers of a net's wires, vias by the metals they join
proc wire_layers {wire} {
  set layers [dict create]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      set layer [$via getBottomLayer]
      dict set layers [$layer getRoutingLevel] [$layer getName]
      set layer [$via getTopLayer]
    } else {
      set layer [odb::dbShape_getTechLayer $shape]
    }
    dict set layers [$layer getRoutingLevel] [$layer getName]
  }
  set names {}
  foreach level [lsort -integer [dict keys $layers]] {
    lappend names [dict get $layers $level]
  }
  return $names
}

# ---------------------------------------------------------------- wires
# Every touched net loses its wires and is routed again in the next step.
# The report keeps what each had in the release.
set listing [open $::env(RESULTS_DIR)/16_eco2_touched.txt w]
set report [open $::env(REPORTS_DIR)/16_eco2_edit.rpt w]
puts $report [format "%-48s %5s %10s  %s" net pins "release wire (um)" "release layers"]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      incr drivers
    }
  }
  if {$drivers > 1} {
    error "eco edits: net $name has $drivers drivers"
  }
  if {$pins < 2 || $drivers == 0} {
    puts "eco edits: net $name is left with $pins pins and $drivers drivers"
  }
  if {[$net getWire] ne "NULL"} {
    set wire [$net getWire]
    puts $report [format "%-48s %5d %10.2f  %s" $name $pins [um [$wire getLength]] [wire_layers $wire]]
    odb::dbWire_destroy $wire
  } else {
    puts $report [format "%-48s %5d %10s" $name $pins "new"]
  }
  puts $listing $name
}
close $listing
close $report

save_stage 16_eco2_edit
write_def $::env(RESULTS_DIR)/16_eco2_edit.def
