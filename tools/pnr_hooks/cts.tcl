# ----------------------------------------------------------------------------
# cts.tcl : router settings of the clock tree stage
# ----------------------------------------------------------------------------

# The trunk keeps to M6 and M7, where the wider wire has a fifth of the
# resistance of the lower layers.
set_net_routing -layers M6-M7 $::trunk_net_names
