# ----------------------------------------------------------------------------
# cts_repair.tcl : router settings of the cts repair stage
# ----------------------------------------------------------------------------

# Repairs add no buffers against crosstalk, which no limit of the block asks for.
set_signoff_parts -noise_cures 0

# Hold repair mends the ends that miss the margin and pads no other. Without
# -hold_missed_only the rx inputs kept at least 35 ps of hold slack at FF on
# sign-off's parasitics (run 11).
set ::cts_repair_hold_args {-hold_missed_only}
