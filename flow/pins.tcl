# ----------------------------------------------------------------------------
# pins.tcl : south and west pins from the pin file
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 2_macros

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# ---------------------------------------------------------------- pin file
set pins {}
set source [open $PIN_FILE]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge layer group port
  if {[$block findBTerm $port] eq "NULL"} {
    error "pin file names $port, which is no port of $DESIGN_NAME"
  }
  lappend pins [list $edge $layer $group $port]
}
close $source

foreach bterm [$block getBTerms] {
  set listed([$bterm getName]) 0
}
foreach pin $pins {
  set port [lindex $pin 3]
  if {[incr listed($port)] > 1} {
    error "pin file lists $port twice"
  }
}
foreach {port count} [array get listed] {
  if {$count == 0} {
    error "port $port has no place in the pin file"
  }
}

# Tracks of a layer across the edge that its pins stand on
proc edge_tracks {layer_name edge} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  if {$edge eq "south"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

proc first_track {tracks position} {
  set target [dbu $position]
  set index 0
  foreach track $tracks {
    if {$track >= $target} {
      return $index
    }
    incr index
  }
  error "no track at or beyond $position um"
}

# ---------------------------------------------------------------- south edge
# The rx group starts from the west, the fabric group ends short of the east.
set rx_pins [lsearch -all -inline -index 2 $pins rx]
set fabric_pins [lsearch -all -inline -index 2 $pins fabric]
suppress_message PPL 70
set tracks [edge_tracks $IO_PLACER_V south]
set step $SOUTH_PIN_TRACKS

set index [first_track $tracks [expr {[um [$core xMin]] + $SOUTH_RX_START}]]
foreach pin $rx_pins {
  lassign $pin edge layer group port
  place_pin -pin_name $port -layer $layer -force_to_die_boundary \
    -location [list [um [lindex $tracks $index]] 0]
  incr index $step
}

set fabric_end [expr {[um [$core xMax]] - $SOUTH_FAB_END_MARGIN}]
set index [first_track $tracks $fabric_end]
set index [expr {$index - $step * ([llength $fabric_pins] - 1)}]
foreach pin $fabric_pins {
  lassign $pin edge layer group port
  place_pin -pin_name $port -layer $layer -force_to_die_boundary \
    -location [list [um [lindex $tracks $index]] 0]
  incr index $step
}

# ---------------------------------------------------------------- west edge
set tracks [edge_tracks $IO_PLACER_H west]
foreach {group start} $WEST_GROUP_START {
  set index [first_track $tracks [expr {[um [$core yMin]] + $start}]]
  foreach pin [lsearch -all -inline -index 2 $pins $group] {
    lassign $pin edge layer group port
    place_pin -pin_name $port -layer $layer -force_to_die_boundary \
      -location [list 0 [um [lindex $tracks $index]]]
    incr index $WEST_PIN_TRACKS
  }
}

# ---------------------------------------------------------------- every port placed
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$bterm getName] has no placed pin"
  }
}

save_stage 3_pins
