# ----------------------------------------------------------------------------
# macros.tcl : reorder and header SRAM placement, blockages
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

# ---------------------------------------------------------------- find macros
array set reorder {}
array set header {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $REORDER_MACRO} {
    if {![regexp {u_slice([0-9]+)[./]u_bank([01])[./]} $name -> slice bank]} {
      error "reorder macro $name is not in a bank slice"
    }
    set reorder($slice,$bank) $inst
  } elseif {$master eq $HEADER_MACRO} {
    if {![regexp {u_hdr_queue[./]u_ram_(lo|hi)[./]} $name -> half]} {
      error "header macro $name is not in the header queue"
    }
    set header($half) $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro $name of $master has no place in the floorplan"
  }
}
if {[array size reorder] != 8 || [array size header] != 2} {
  error "expected 8 reorder and 2 header macros, found [array size reorder] and [array size header]"
}

set master [$reorder(0,0) getMaster]
set ram_width [um [$master getWidth]]
set ram_height [um [$master getHeight]]
set pair_width [expr {2 * $ram_width + $CHANNEL_WIDTH}]

# ---------------------------------------------------------------- reorder band
# Bank 0 is mirrored so that both banks of a slice face the channel.
set band_bottom [expr {$core_top - $ram_height}]
for {set slice 0} {$slice < 4} {incr slice} {
  set pair_left [expr {$core_left + $BAND_WEST + $slice * ($pair_width + $PAIR_GAP)}]
  place_macro -macro_name [$reorder($slice,0) getName] -orientation MY \
    -location [list $pair_left $band_bottom]
  place_macro -macro_name [$reorder($slice,1) getName] -orientation R0 \
    -location [list [expr {$pair_left + $ram_width + $CHANNEL_WIDTH}] $band_bottom]

  if {$slice < 3} {
    set gap_left [expr {$pair_left + $pair_width}]
    odb::dbBlockage_create $block [dbu $gap_left] [dbu $band_bottom] \
      [dbu [expr {$gap_left + $PAIR_GAP}]] [dbu $core_top]
  }
}

# ---------------------------------------------------------------- header stack
# Pins face west, towards the parser.
set master [$header(lo) getMaster]
set stack_left [expr {$core_right - [um [$master getWidth]]}]
set stack_height [um [$master getHeight]]
place_macro -macro_name [$header(hi) getName] -orientation R0 \
  -location [list $stack_left [expr {$core_top - $stack_height}]]
place_macro -macro_name [$header(lo) getName] -orientation R0 \
  -location [list $stack_left [expr {$core_top - 2 * $stack_height}]]

# ---------------------------------------------------------------- legality
set macros [concat [array get reorder] [array get header]]
set boxes {}
foreach {key inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macro [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  $inst setPlacementStatus FIRM
}

save_stage 2_macros
