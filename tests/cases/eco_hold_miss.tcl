# ----------------------------------------------------------------------------
# eco_hold_miss.tcl : filled layout with one input's hold cells taken out
# ----------------------------------------------------------------------------
# expect: hold misses at u_rx_in.in_data[128] mended by the ECO stage

source [file join [file dirname [info script]] .. .. flow load.tcl]

read_libraries
read_db $::env(CASE_DIR)/source.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- hold chain
# The hold cells between the port buffer of rx_dat[128] and its input flop
set flop [$block findInst {u_rx_in.in_data[128]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "no flop u_rx_in.in_data\[128\]"
}
set chain {}
set net [[$flop findITerm D] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match hold* [$driver getName]]} {
    break
  }
  lappend chain [$driver getName]
  set net [[$driver findITerm A] getNet]
}
if {[llength $chain] == 0} {
  error "no hold cell in front of u_rx_in.in_data\[128\]"
}

# ---------------------------------------------------------------- planted miss
# The cells go, and the joined net loses its wires, so that the ECO stage
# must route it again.
remove_buffers {*}$chain
set net [[$flop findITerm D] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
puts "planted: [llength $chain] hold cells removed ([join $chain {, }]) on net [$net getName]"

write_db $::env(CASE_DIR)/15_fill.odb
write_def $::env(CASE_DIR)/15_fill.def
