# ----------------------------------------------------------------------------
# hold_regions_bad.tcl : layout with planted region and hold faults
# ----------------------------------------------------------------------------
# expect: regions hold_cells utilization

set block [ord::get_db_block]
set db [ord::get_db]

# Hold cells renamed away from their prefix
set count 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    $inst rename planted_renamed_[incr count]
  }
}
puts "planted: $count hold cells renamed"

# Bank 1 of slice 2 taken out, so that the slice has no channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {u_slice2[./]u_bank1[./]} [$inst getName]]} {
    puts "planted: [$inst getName] removed"
    odb::dbInst_destroy $inst
    break
  }
}

# More cell area than the rows of one south column hold, stacked at the
# column's centre over the fabric pins
set buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight]}]
set micron [$block getDbUnitsPerMicron]
set planted_area 0
for {set count 0} {$planted_area < 2500 * $micron * $micron} {incr count} {
  set inst [odb::dbInst_create $block $buffer planted_crowd_$count]
  $inst setLocation [expr {198 * $micron}] [expr {30 * $micron}]
  $inst setPlacementStatus PLACED
  set planted_area [expr {$planted_area + $buffer_area}]
}
puts "planted: $count buffers at 198 30 um"
