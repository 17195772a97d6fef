# ----------------------------------------------------------------------------
# backend_bad.tcl : routed design with planted clock, cell and hold faults
# ----------------------------------------------------------------------------
# expect: utilization clock_insertion clock_skew test_tree_match slvt_share hold_buffer_area cell_count

set block [ord::get_db_block]
set db [ord::get_db]

# Starting utilization off its target
[odb::dbDoubleProperty_find $block starting_utilization] setValue 60.0

# Eight slow cells ahead of one core tap and of the apb tap
foreach tap {core_tap_south0 apb_tap_west} {
  set inst [$block findInst $tap]
  lassign [$inst getLocation] x y
  for {set count 0} {$count < 8} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $tap/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name planted_delay -net_name planted_delay
  }
}

# Two cells in five turned to SLVT, and SLVT cells planted below. The
# port buffers and spares are held (dont_touch) and keep their cells.
set count 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set name [[$inst getMaster] getName]
  if {[incr count] % 5 < 2 && [regsub {_R$} $name {_SL} slvt_name]} {
    set slvt [$db findMaster $slvt_name]
    if {$slvt ne "NULL"} {
      $inst swapMaster $slvt
    }
  }
}

# Unused cells named as hold cells, enough to pass both the hold area and
# the cell count limits
set buffer [$db findMaster BUFx24_ASAP7_75t_SL]
for {set count 0} {$count < 40000} {incr count} {
  odb::dbInst_create $block $buffer hold_planted_$count
}
