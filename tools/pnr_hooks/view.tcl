# ----------------------------------------------------------------------------
# view.tcl : router settings of the timing views
# ----------------------------------------------------------------------------

# Pins of one gate that share a net are timed one at a time, as sign-off's
# timer does, so that a view states the block's own sign-off figures. Timed
# as switching together, they took up to 17 ps off a cell at SS, about twice
# what a circuit simulation of the cell gives.
set_joint_inputs 0
