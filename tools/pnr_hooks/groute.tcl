# ----------------------------------------------------------------------------
# groute.tcl : router settings of the groute stage
# ----------------------------------------------------------------------------

# Repairs add no buffers against crosstalk, which no limit of the block asks for.
set_signoff_parts -noise_cures 0

# Hold repair mends the ends that miss the margin and pads no other. Without
# -hold_missed_only it added a third hold cell to an rx input whose estimate
# here was already +14.8 ps against the margin of 5 ps (run 11).
set ::groute_hold_args {-hold_missed_only}
