# ----------------------------------------------------------------------------
# groute.tcl : router settings of the groute stage
# ----------------------------------------------------------------------------

# Repairs add no buffers against crosstalk, which no limit of the block asks for.
set_signoff_parts -noise_cures 0
