# ----------------------------------------------------------------------------
# floorplan.tcl : die, core, rows and tracks from the netlist area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME

# ---------------------------------------------------------------- core size
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $PLACE_SITE]
  }
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

if {$CORE_ROWS % $ROW_MULTIPLE != 0} {
  error "CORE_ROWS $CORE_ROWS is not a multiple of $ROW_MULTIPLE"
}
set core_height [expr {$CORE_ROWS * $row_height}]
set core_width [expr {$CORE_SITES * $site_width}]

set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN \
                [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
source $PLATFORM_DIR/openRoad/make_tracks.tcl

# Constraints must reach every endpoint before layout starts.
read_constraints

# The starting utilization stays with the database for the floorplan check.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
odb::dbDoubleProperty_create $block starting_utilization $utilization

set report [open $::env(REPORTS_DIR)/1_floorplan.rpt w]
puts $report [format "%-22s %10.1f um2" "standard cell area" $cell_area]
puts $report [format "%-22s %10.1f um2" "macro area" $macro_area]
puts $report [format "%-22s %10.2f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-22s %10.2f x %.2f um" "die" $die_width $die_height]
puts $report [format "%-22s %10.1f %%" "starting utilization" $utilization]
close $report

save_stage 1_floorplan
