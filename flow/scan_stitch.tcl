# ----------------------------------------------------------------------------
# scan_stitch.tcl : eight scan chains stitched by location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 7_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# ---------------------------------------------------------------- clock domains
array set domain_of_port {}
foreach {domain port} $SCAN_DOMAINS {
  set domain_of_port($port) $domain
}

# ---------------------------------------------------------------- scan cells
set cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] || [string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  if {[string match SDFL* $master]} {
    error "falling-edge scan flop [$inst getName] has no place in the chain order"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists domain_of_port($port)]} {
    error "scan flop [$inst getName] is clocked from $port, which is no scan domain"
  }
  set domain_of($inst) $domain_of_port($port)
  lappend cells $inst
}

# A synchronizer's first stage is stitched straight into its second stage,
# so that it never ends a chain and feeds no other flop.
array set partner {}
foreach inst $cells {
  set name [$inst getName]
  set last [lindex [split $name ./] end]
  if {[string match $SYNC_FIRST_STAGE $last]} {
    set prefix [string range $name 0 end-[string length $last]]
    regsub {stage1} $last {stage2} second
    set other [$block findInst $prefix$second]
    if {$other eq "NULL" || ![info exists domain_of($other)]} {
      error "synchronizer stage $name has no scan second stage"
    }
    set partner($inst) $other
    set follower($other) 1
  }
}

# ---------------------------------------------------------------- order
# Each domain in turn, and in it each clock net in turn, so that a hop
# between two flops stays under one clock gate, where launch and capture
# share most of the tree. A net's flops follow a serpentine of horizontal
# stripes, and the nets go in the order of their lowest stripe.
set core_bottom [$core yMin]
set stripe [dbu $SCAN_STRIPE]
set order {}
foreach {domain_name port} $SCAN_DOMAINS {
  set keyed [dict create]
  foreach inst $cells {
    if {$domain_of($inst) ne $domain_name || [info exists follower($inst)]} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - $core_bottom) / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend keyed [[[$inst findITerm CLK] getNet] getName] [list $row $along $inst]
  }
  set groups {}
  dict for {net entries} $keyed {
    set entries [lsort -integer -index 1 $entries]
    set entries [lsort -integer -index 0 $entries]
    lappend groups [list [lindex $entries 0 0] [lindex $entries 0 1] $entries]
  }
  puts "$domain_name: [dict size $keyed] clock nets"
  foreach group [lsort -integer -index 0 [lsort -integer -index 1 $groups]] {
    foreach entry [lindex $group 2] {
      lappend order [lindex $entry 2]
    }
  }
}

# ---------------------------------------------------------------- chains
# Lengths differ by one flop at most. Where a synchronizer pair would be
# cut, the next single flop takes its place.
set total [llength $cells]
set chains {}
set pending $order
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set length [expr {$total / $SCAN_CHAINS + ($chain < $total % $SCAN_CHAINS)}]
  set members {}
  while {[llength $members] < $length} {
    set room [expr {$length - [llength $members]}]
    set index 0
    while {[info exists partner([lindex $pending $index])] && $room < 2} {
      incr index
      if {$index >= [llength $pending]} {
        error "no single flop left to close chain $chain"
      }
    }
    set inst [lindex $pending $index]
    set pending [lreplace $pending $index $index]
    lappend members $inst
    if {[info exists partner($inst)]} {
      lappend members $partner($inst)
    }
  }
  lappend chains $members
}
if {[llength $pending] != 0} {
  error "[llength $pending] scan flops are left over"
}

# ---------------------------------------------------------------- stitch
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

set lockups 0
set report [open $::env(REPORTS_DIR)/8_scan_chains.txt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lindex $chains $chain]
  set previous_net [port_net "$SCAN_IN_PORT\[$chain\]"]
  set previous ""
  puts $report "chain $chain [llength $members] $SCAN_IN_PORT\[$chain\] $SCAN_OUT_PORT\[$chain\]"
  foreach inst $members {
    if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
      # The latch holds the last bit of the old domain for half a cycle.
      set latch [odb::dbInst_create $block $lockup_master \
        "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $latch setPlacementStatus PLACED
      set previous_net [output_net $latch Q]
      puts $report "  [$latch getName] $domain_of($previous) $domain_of($inst)"
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $inst QN]
    set previous $inst
    puts $report "  [$inst getName] $domain_of($inst)"
  }

  # The port keeps the buffer that synthesis gave it; its constant input
  # gives way to the last flop of the chain.
  set out_bterm [$block findBTerm "$SCAN_OUT_PORT\[$chain\]"]
  set out_net [$out_bterm getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getType] eq "CORE" &&
      [string match BUF* [[$driver getMaster] getName]]} {
    [$driver findITerm A] connect $previous_net
  } else {
    $out_bterm disconnect
    $out_bterm connect $previous_net
  }
}
close $report

# ---------------------------------------------------------------- dead ties
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set lengths {}
foreach members $chains {
  lappend lengths [llength $members]
}
puts "Stitched $SCAN_CHAINS chains of $lengths flops with $lockups lockup latches."

# ---------------------------------------------------------------- chain walk
# Each chain is walked from its scan input to its scan output. Every
# flip-flop must be met on the way, but for the reset synchronizers and the
# spares, which are left out by name.
if {[info exists ::env(STITCH_CASE)] && $::env(STITCH_CASE) ne ""} {
  source $::env(STITCH_CASE)
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[$iterm getInst] getMaster]
    if {($pin eq "SI" && [string match SDF* [$master getName]]) ||
        ($pin eq "D" && [$master getName] eq $::SCAN_LOCKUP_CELL)} {
      lappend loads $iterm
    }
  }
  return $loads
}

set walked [dict create]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set net [port_net "$SCAN_IN_PORT\[$chain\]"]
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      error "chain $chain forks at net [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $walked $inst]} {
      error "chain $chain meets [$inst getName] twice"
    }
    dict set walked $inst $chain
    set net [[$inst findITerm [expr {[string match SDF* [[$inst getMaster] getName]] ? "QN" : "Q"}]] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
}
set off_chain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![regexp {^S?DFF|^SDF} [$master getName]] ||
      [string match $SPARE_PREFIX* $name] || [dict exists $walked $inst]} {
    continue
  }
  set excluded 0
  foreach pattern $SCAN_EXCLUDE {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    lappend off_chain $name
  }
}
if {[llength $off_chain] > 0} {
  puts "FAIL chains [llength $off_chain] flops on no chain: [lrange $off_chain 0 9]"
  error "[llength $off_chain] flops are on no scan chain"
}
puts "PASS chains every flop walked from its scan input, but for the reset synchronizers and spares"

check_supplies

save_stage 8_scan
write_verilog $::env(RESULTS_DIR)/8_scan.v
