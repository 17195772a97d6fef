# ----------------------------------------------------------------------------
# regions.tcl : layout regions of the per-region reports
# ----------------------------------------------------------------------------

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

# ---------------------------------------------------------------- regions
# The reorder macros stand in one band along the north edge. Above the band
# bottom lie the west strip, each slice's channel and the east end with the
# header stack. Below it lies the south strip over the wide pins, cut into
# columns of equal width. The procedure sets ::regions (name and box) and
# ::free_area (free row area by region), and returns the verdict and text
# of a check.
proc find_regions {} {
  set ::regions {}
  set ::free_area [dict create]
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

# Region of a point, or rest
proc region_of {x y} {
  foreach {name box} $::regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}
