# ----------------------------------------------------------------------------
# pdn.tcl : rails, straps and top mesh of VDD and VSS
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

load_stage 4_taps

set block [ord::get_db_block]
set core [$block getCoreArea]

# ---------------------------------------------------------------- supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Mesh pairs are centred on the core: a VDD strap every pitch and a VSS
# strap halfway between.
proc mesh_offset {length} {
  set pitch $::PDN_MESH_PITCH
  set pairs [expr {int(($length - $pitch / 2.0 - $::PDN_MESH_WIDTH) / $pitch) + 1}]
  return [expr {($length - ($pairs - 1) * $pitch - $pitch / 2.0) / 2.0}]
}

set core_width [um [$core dx]]
set core_height [um [$core dy]]
set column_offset [mesh_offset $core_width]
set row_offset [mesh_offset $core_height]

define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $PDN_M5_WIDTH \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core_grid -layer M6 -width $PDN_M6_WIDTH \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET
add_pdn_stripe -grid core_grid -layer M7 -width $PDN_M7_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $column_offset
add_pdn_stripe -grid core_grid -layer M8 -width $PDN_MESH_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $row_offset
add_pdn_stripe -grid core_grid -layer M9 -width $PDN_MESH_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $column_offset

# ---------------------------------------------------------------- macro mesh
# From the SRAM band's west and south edges to the core's far edges, a second
# set of pairs a quarter pitch on halves the distance between straps of one
# net.
set macro_left [$core xMax]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_left [expr {min($macro_left, [$box xMin])}]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
}

# Offset and strap count of the second set, from start to the core's end
proc macro_mesh {start length offset} {
  set pitch $::PDN_MESH_PITCH
  set first [expr {ceil(($start - $offset - $pitch / 4.0) / $pitch)}]
  set offset [expr {$offset + $pitch / 4.0 + $first * $pitch}]
  set pairs [expr {int(($length - $offset - $pitch / 2.0 - $::PDN_MESH_WIDTH) / $pitch) + 1}]
  return [list $offset [expr {2 * $pairs}]]
}

lassign [macro_mesh [um [expr {$macro_left - [$core xMin]}]] $core_width $column_offset] \
  offset straps
add_pdn_stripe -grid core_grid -layer M7 -width $PDN_M7_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $offset -number_of_straps $straps
add_pdn_stripe -grid core_grid -layer M9 -width $PDN_MESH_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $offset -number_of_straps $straps

lassign [macro_mesh [um [expr {$macro_bottom - [$core yMin]}]] $core_height $row_offset] \
  offset straps
add_pdn_stripe -grid core_grid -layer M8 -width $PDN_MESH_WIDTH \
  -pitch $PDN_MESH_PITCH -offset $offset -number_of_straps $straps

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# ---------------------------------------------------------------- macro grids
# Dense M5 straps cross the SRAMs' M4 supply stripes and carry the macro
# current up to M6.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells [list $REORDER_MACRO $HEADER_MACRO] -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram_grid -layer M5 -width $PDN_MACRO_M5_WIDTH \
  -pitch $PDN_MACRO_M5_PITCH -offset $PDN_MACRO_M5_OFFSET
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

pdngen

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

save_stage 5_pdn
