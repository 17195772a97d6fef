# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set out_dir $::env(RESULTS_DIR)/final
file mkdir $out_dir

if {[info exists ::env(VIEW_CORNER)]} {
  # ---------------------------------------------------------------- timing view
  # One corner in a session of its own, so that no other corner's delays
  # leak into the model. The port drivers are left out, because the model
  # would count the driver into every arc.
  set corner $::env(VIEW_CORNER)
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $::env(RESULTS_DIR)/16_eco.odb
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC_FILE)
  source $PLATFORM_DIR/setRC.tcl
  extract_for_timing $out_dir/frx_$corner.spef
  write_timing_model -library_name frx_$corner $out_dir/frx_$corner.lib
  exit
}

# ---------------------------------------------------------------- layout views
load_stage 16_eco
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

write_def $out_dir/frx.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/frx.v
write_abstract_lef -bloat_occupied_layers $out_dir/frx.lef

extract_for_timing $out_dir/frx.spef

# Constraints of each sign-off mode, as the routed design reads them
set ::clock_tree_built 1
foreach mode {func shift capture} {
  read_sdc -mode $mode [file join [file dirname $::env(VIEW_SDC_FILE)] $mode.sdc]
  define_scene ${mode}_SS -mode $mode -liberty [corner_libraries SS]
  write_sdc -mode $mode $out_dir/frx_$mode.sdc
}

save_stage 17_final
