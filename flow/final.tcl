# ----------------------------------------------------------------------------
# final.tcl : final database, netlist, parasitics and hand-off views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] probe_bounds.tcl]

set out_dir $::env(RESULTS_DIR)/final
file mkdir $out_dir

if {[info exists ::env(VIEW_PARASITICS)]} {
  # ---------------------------------------------------------------- parasitics
  # OpenROAD's extraction of the final DEF with the kit's rules
  # (rcx_patterns.rules), as sign-off extracts. ASAP7 has one set of rules,
  # so this one file serves every corner. The router's own extraction of the
  # same layout gave 9% more capacitance (136.6 against 125.1 pF over all
  # nets), which the views would carry and sign-off would not see.
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  read_def $out_dir/frx.def
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $out_dir/frx.spef
  exit
}

if {[info exists ::env(VIEW_MODE)]} {
  # ---------------------------------------------------------------- constraints
  # One mode in an OpenSTA session of its own, the timer of sign-off, on the
  # final netlist and SPEF with a scene of every corner. The port budgets
  # come out with the register nearest the mean clock arrival at all three
  # corners as -reference_pin, so the file reads in any timer. The router's reading took
  # a gated register in shift mode, which OpenSTA clocks on its falling edge
  # only while the gate's test enable is held.
  set mode $::env(VIEW_MODE)
  read_lef $TECH_LEF
  foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
    read_lef $lef
  }
  set read {}
  foreach corner $SCENE_CORNERS {
    foreach file [corner_libraries $corner] {
      if {$file ni $read} {
        read_liberty $file
        lappend read $file
      }
    }
  }
  read_verilog $out_dir/frx.v
  link_design frx
  set_mode $mode
  foreach corner $SCENE_CORNERS {
    define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
  }
  read_spef $out_dir/frx.spef
  set ::clock_tree_built 1
  # write_sdc leaves out -probe, which probe_bounds_restore puts back.
  probe_bounds_watch
  read_sdc -mode $mode [file join [file dirname $::env(VIEW_SDC_FILE)] $mode.sdc]
  write_sdc -no_timestamp $out_dir/frx_$mode.sdc
  puts "probe bounds: [probe_bounds_restore $out_dir/frx_$mode.sdc]"
  exit
}

if {[info exists ::env(VIEW_CORNER)]} {
  # ---------------------------------------------------------------- timing view
  # One corner in a session of its own, so that no other corner's delays
  # leak into the model. The port drivers are left out, because the model
  # would count the driver into every arc.
  set corner $::env(VIEW_CORNER)
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
  read_db $::env(RESULTS_DIR)/17_final.odb
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $out_dir/frx.spef
  stage_hook view
  write_timing_model -library_name frx_$corner $out_dir/frx_$corner.lib
  exit
}

# ---------------------------------------------------------------- layout views
load_stage 16_eco2

write_def $out_dir/frx.def

# Fill, decap and tap cells have no logic, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/frx.v

write_abstract_lef -bloat_occupied_layers $out_dir/frx.lef

save_stage 17_final
