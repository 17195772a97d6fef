# ----------------------------------------------------------------------------
# fill.tcl : filler cells in the routed rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_stage 14_droute
stage_hook fill

# Plain fillers only: they carry nothing but the rails, so the routed wires
# keep their spacing. Decap cells would need room before routing.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
check_supplies

save_stage 15_fill
write_def $::env(RESULTS_DIR)/15_fill.def
