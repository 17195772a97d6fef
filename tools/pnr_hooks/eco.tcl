# ----------------------------------------------------------------------------
# eco.tcl : router settings of the eco stage
# ----------------------------------------------------------------------------

# Repairs add no buffers against crosstalk, which no limit of the block asks for.
set_signoff_parts -noise_cures 0

# Setup repair changes a few cells at a time, each timed, so that the routed
# design keeps most of its wires.
set ::eco_setup_args {-few_cells}

# Hold repair mends the ends that miss and pads no other. Without
# -hold_missed_only it added 217 cells for one planted miss of 16 ps
# (run 12).
set ::eco_hold_args {-hold_missed_only}
