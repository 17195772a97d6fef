# ----------------------------------------------------------------------------
# macro_clocks_bad.tcl : late SRAM clock, lost input registers, untimed inputs
# ----------------------------------------------------------------------------
# expect: advance registers figures

set block [ord::get_db_block]

# Eight slow buffers ahead of one bank clock pin
set late u_slice2.u_bank1.u_macro
set box [[[$block findInst $late] findITerm clk] getBBox]
set location [list [um [$box xMin]] [um [$box yMin]]]
for {set count 0} {$count < 8} {incr count} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $late/clk] \
    -location $location -buffer_name planted_delay -net_name planted_delay
}
puts "planted: 8 buffers ahead of $late/clk"

# Every data input of one header-queue SRAM cut from its net
set cut u_hdr_queue.u_ram_hi.u_macro
set count 0
foreach iterm [[$block findInst $cut] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match *clk $name]} {
    $iterm disconnect
    incr count
  }
}
puts "planted: $count inputs of $cut cut"

# The other header-queue SRAM's inputs taken out of hold timing
set untimed u_hdr_queue.u_ram_lo.u_macro
set_false_path -hold -to [get_pins $untimed/*_in*]
puts "planted: no hold check at the inputs of $untimed"
