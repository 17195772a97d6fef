# ----------------------------------------------------------------------------
# func.sdc : release 1.4 functional mode, reset path cut
# ----------------------------------------------------------------------------
# expect: clear_arcs bound clear_path met port

set constraint_dir [file dirname [info script]]
source $constraint_dir/common.sdc

# Scan shift off, so clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]
# Resets pass through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

source $constraint_dir/functional.sdc
