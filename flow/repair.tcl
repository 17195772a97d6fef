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
