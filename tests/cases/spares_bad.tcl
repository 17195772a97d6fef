# ----------------------------------------------------------------------------
# spares_bad.tcl : layout with planted spare faults
# ----------------------------------------------------------------------------
# expect: regions reach inputs_tied outputs_free scan_hold

set block [ord::get_db_block]

# Spares and their tie nets are held, so each is released before a change.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

proc planted_spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spares case: no $name"
  }
  release $inst
  return $inst
}

# Every group in the channel of slice 1 taken out
lassign [find_regions] ok text
set removed 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match $SPARE_PREFIX* [$inst getName]] &&
      [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] eq "channel1"} {
    release $inst
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "planted: $removed spare cells removed from channel1"

# One input left floating
set gate [planted_spare ${SPARE_PREFIX}g0_nand2x1_0]
[$gate findITerm B] disconnect
puts "planted: [$gate getName]/B floating"

# One output joined to a logic cell's input
set logic_pin ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match $SPARE_PREFIX* [$inst getName]]} {
    set logic_pin [$inst findITerm A]
    break
  }
}
set inverter [planted_spare ${SPARE_PREFIX}g1_invx2_0]
set net [odb::dbNet_create $block planted_spare_output_net]
[$inverter findITerm Y] connect $net
$logic_pin connect $net
puts "planted: [$inverter getName]/Y drives [[$logic_pin getInst] getName]"

# One input on a scan flop's scan input net
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set scan_net [[$inst findITerm SI] getNet]
    break
  }
}
set nor [planted_spare ${SPARE_PREFIX}g2_nor2x1_0]
[$nor findITerm A] connect $scan_net
puts "planted: [$nor getName]/A on [$scan_net getName]"
