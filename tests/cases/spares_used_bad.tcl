# ----------------------------------------------------------------------------
# spares_used_bad.tcl : changed layout with planted spare wiring faults
# ----------------------------------------------------------------------------
# expect: used inputs_tied outputs_free

set block [ord::get_db_block]

proc listed_spares {} {
  set names {}
  set source [open $::env(SPARES_USED)]
  foreach line [split [read $source] "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "#*" $name]} {
      lappend names $name
    }
  }
  close $source
  return $names
}

proc free_spare {kind} {
  set listed [listed_spares]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $::SPARE_PREFIX*_$kind $name] && $name ni $listed} {
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      return $inst
    }
  }
  error "spares case: no free $kind"
}

# Every input of one used spare put back on its group's tie net, and one
# input of another left floating
set listed [listed_spares]
set first [$block findInst [lindex $listed 0]]
$first setDoNotTouch 0
regexp "^([string map {. \\.} $SPARE_PREFIX]g\[0-9\]+)_" [$first getName] -> group
set tie_net [$block findNet ${group}_tie_net]
$tie_net setDoNotTouch 0
foreach iterm [$first getITerms] {
  if {[$iterm isInputSignal]} {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
    $iterm connect $tie_net
  }
}
puts "planted: every input of [$first getName] back on [$tie_net getName]"

set second [$block findInst [lindex $listed end]]
$second setDoNotTouch 0
foreach iterm [$second getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && ![string match *_tie_net [$net getName]]} {
    $iterm disconnect
    puts "planted: [$second getName]/[[$iterm getMTerm] getName] floating"
    break
  }
}

# An unlisted spare's input on a logic net, and another's output on a logic input
set logic_pin ""
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![string match $SPARE_PREFIX* [$inst getName]]} {
    set logic_pin [$inst findITerm A]
    break
  }
}
set nand [free_spare nand2x1_1]
[$nand findITerm A] connect [$logic_pin getNet]
puts "planted: [$nand getName]/A on [[$logic_pin getNet] getName]"

set inverter [free_spare invx2_1]
set net [odb::dbNet_create $block planted_spare_output_net]
[$inverter findITerm Y] connect $net
$logic_pin connect $net
puts "planted: [$inverter getName]/Y drives [[$logic_pin getInst] getName]"
