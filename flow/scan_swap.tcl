# ----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by their scan twins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 5_pdn

set db [ord::get_db]
set block [ord::get_db_block]
array set twin $SCAN_CELL_MAP

set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $SCAN_ENABLE_PORT]
  [$block findBTerm $SCAN_ENABLE_PORT] connect $scan_enable
}

# ---------------------------------------------------------------- swap
# The scan twin has more pins, so a new instance takes over the nets and
# the name of the old one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} $master_name -> cell flavour]} {
    error "unknown flop $master_name at $name"
  }
  if {[string match {ICG*} $cell] || [string match {SDF*} $cell]} {
    continue
  }
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {![info exists twin($cell)]} {
    error "flop $name ($master_name) has no scan twin"
  }
  set scan_master [$db findMaster $twin($cell)_$flavour]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $::env(REPORTS_DIR)/6_scan_swap.rpt w]
puts $report "scan flops  $swapped"
puts $report "kept        [llength $kept]"
foreach name $kept {
  puts $report "  $name"
}
close $report
puts "Swapped $swapped flops, kept [llength $kept]."

check_supplies

save_stage 6_scan_swap
