# ----------------------------------------------------------------------------
# shift_bad.tcl : shift run with one scan flop cut from its clock
# ----------------------------------------------------------------------------
# expect: scan_clocks

# A chain flop whose clock pin lost its net, as a broken tree would leave it
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] &&
      ![string match $SPARE_PREFIX* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "planted: [$inst getName] without a clock"
    break
  }
}

# A spare scan flop, with no clock either, which must not be reported
set spare [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] \
  ${SPARE_PREFIX}planted_flop]
puts "planted: [$spare getName] without a clock"

# scan_en held at 1, which stops the clock at every gate in the timer
set_case_analysis 1 [get_ports scan_en]
