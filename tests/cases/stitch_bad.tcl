# ----------------------------------------------------------------------------
# stitch_bad.tcl : stitched chains with one flop taken off
# ----------------------------------------------------------------------------
# expect: chains

# A flop in the middle of chain 0 is bridged over, so that it keeps its scan
# input but no chain passes it.
set block [ord::get_db_block]
set chain_flops [lindex $chains 0]
set previous [lindex $chain_flops 99]
set victim [lindex $chain_flops 100]
set next [lindex $chain_flops 101]
foreach inst [list $previous $victim $next] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    error "stitch case: [$inst getName] is no scan flop"
  }
}
[$next findITerm SI] connect [[$previous findITerm QN] getNet]
[$victim findITerm SI] connect [odb::dbNet_create $block planted_off_chain_net]
puts "planted: [$victim getName] off chain 0"

# A flop under the spare prefix stays off every chain and must pass.
set spare [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] \
  ${SPARE_PREFIX}planted_flop]
$spare setLocation [[$victim getBBox] xMin] [[$victim getBBox] yMin]
$spare setPlacementStatus PLACED
