# ----------------------------------------------------------------------------
# taps.tcl : row cutting around macros, end caps and well taps
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 3_pins

# Row pieces narrower than a channel, such as those between pairs, are dropped.
tapcell -distance $TAPCELL_DISTANCE \
  -tapcell_master $TAP_CELL_NAME \
  -endcap_master $TAP_CELL_NAME \
  -halo_width_x $MACRO_ROWS_HALO_X \
  -halo_width_y $MACRO_ROWS_HALO_Y \
  -row_min_width $ROW_MIN_WIDTH

save_stage 4_taps
