# ----------------------------------------------------------------------------
# repair.tcl : port buffers, electrical repair and setup repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 8_scan
read_constraints

estimate_parasitics -placement

# Every port that switches gets a buffer of its own. The flow's constraints
# hold the scan inputs constant, so buffer_ports passes over them.
buffer_ports -inputs -outputs
foreach port [get_ports $SCAN_IN_PORT*] {
  set name [get_full_name $port]
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  regsub -all {[][]} $name _ base
  insert_buffer -buffer_cell $SCAN_IN_BUFFER -net [$net getName] \
    -buffer_name ${base}buffer -net_name ${base}buffered
}

# The reset bound of apb_pready ends at the output of the port's driver,
# which is now the new buffer: the constraints are read again, so that the
# repair below times the buffer too.
read_constraints

# ---------------------------------------------------------------- fabric header buffers
# The fab_header region keeps out every cell outside its group. Left out,
# the fab_hdr buffers were legalized 10 to 17 um from their pins, and port
# nets of up to 520 ohm made the timing views' early clock-to-output run
# late. They join the group and start at their pins.
set block [ord::get_db_block]
set header_group [$block findGroup fab_header]
if {$header_group eq "NULL"} {
  error "fabric header: no fab_header group"
}
set header_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match fab_hdr* [$bterm getName]]} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "fabric header: [$bterm getName] has [llength $iterms] cell pins, not one buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}] \
    [[$block getCoreArea] yMin]
  $header_group addInst $buffer
  incr header_buffers
}
if {$header_buffers != 130} {
  error "fabric header: $header_buffers port buffers"
}
puts "Fabric header: $header_buffers port buffers kept at their pins."

# The scan enable gets its buffer tree here, with every other long net.
repair_design -slew_margin $SLEW_MARGIN -cap_margin $CAP_MARGIN \
  -max_wire_length $MAX_WIRE_LENGTH

repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

check_supplies

save_stage 9_repair
