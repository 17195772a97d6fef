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
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $PDN_M5_WIDTH \
  -pitch $PDN_M5_PITCH -offset $PDN_M5_OFFSET
add_pdn_stripe -grid core_grid -layer M6 -width $PDN_M6_WIDTH \
  -pitch $PDN_M6_PITCH -offset $PDN_M6_OFFSET

# ---------------------------------------------------------------- mesh
# Each net's straps stand half a pitch either side of its bump centres, so
# the VDD and VSS straps alternate evenly only where the VSS shift is an odd
# number of half pitches.
set half_pitch [expr {$PDN_MESH_PITCH / 2.0}]
if {abs(fmod($PDN_BUMP_VSS_SHIFT, $PDN_MESH_PITCH) - $half_pitch) > 1e-3} {
  error "mesh pitch $PDN_MESH_PITCH does not alternate the nets\
    under a bump shift of $PDN_BUMP_VSS_SHIFT"
}

# Offset from the core edge to the centre of the first strap that fits, and
# the number of straps that fit, at the given pitch
proc mesh_straps {core_start core_end bump_centre pitch} {
  set width $::PDN_MESH_WIDTH
  set mesh_pitch $::PDN_MESH_PITCH
  set centre [expr {$bump_centre + $mesh_pitch / 2.0}]
  set shift [expr {ceil(($core_start + $width / 2.0 - $centre) / $mesh_pitch)}]
  set centre [expr {$centre + $mesh_pitch * $shift}]
  set count [expr {int(floor(($core_end - $width / 2.0 - $centre) / $pitch)) + 1}]
  return [list [expr {$centre - $core_start}] $count]
}

set die [$block getDieArea]
set m7_pitch [expr {$PDN_M7_EVERY * $PDN_MESH_PITCH}]
foreach {net shift} [list VDD 0.0 VSS $PDN_BUMP_VSS_SHIFT] {
  set bump_x [expr {[um [$die xMin]] + $PDN_BUMP_ORIGIN + $shift}]
  set bump_y [expr {[um [$die yMin]] + $PDN_BUMP_ORIGIN + $shift}]

  lassign [mesh_straps [um [$core xMin]] [um [$core xMax]] $bump_x $m7_pitch] offset count
  add_pdn_stripe -grid core_grid -layer M7 -nets $net -width $PDN_M7_WIDTH \
    -pitch $m7_pitch -offset $offset -number_of_straps $count
  lassign [mesh_straps [um [$core xMin]] [um [$core xMax]] $bump_x $PDN_MESH_PITCH] offset count
  add_pdn_stripe -grid core_grid -layer M9 -nets $net -width $PDN_MESH_WIDTH \
    -pitch $PDN_MESH_PITCH -offset $offset -number_of_straps $count
  lassign [mesh_straps [um [$core yMin]] [um [$core yMax]] $bump_y $PDN_MESH_PITCH] offset count
  add_pdn_stripe -grid core_grid -layer M8 -nets $net -width $PDN_MESH_WIDTH \
    -pitch $PDN_MESH_PITCH -offset $offset -number_of_straps $count
}

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $PDN_M8_M9_CUT_PITCH

# ---------------------------------------------------------------- reorder grids
# Dense M5 straps cross the SRAMs' M4 supply stripes and carry the macro
# current up to M6.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells $REORDER_MACRO -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram_grid -layer M5 -width $PDN_MACRO_M5_WIDTH \
  -pitch $PDN_MACRO_M5_PITCH -offset $PDN_MACRO_M5_OFFSET
add_pdn_connect -grid sram_grid -layers {M4 M5}
add_pdn_connect -grid sram_grid -layers {M5 M6}

# ---------------------------------------------------------------- stack grids
# The header-queue SRAMs get M6 and M7 straps of their own: their current
# leaves the east edge westwards only, and the core straps over them are too
# sparse for it. The halo is zero to the north and south, because a halo there
# cuts back the other SRAM's M5 straps and drops their vias to its top stripe.
define_pdn_grid -name stack_grid -voltage_domains CORE -macro \
  -cells $HEADER_MACRO -halo {0.5 0.0 0.0 0.0}
add_pdn_stripe -grid stack_grid -layer M5 -width $PDN_MACRO_M5_WIDTH \
  -pitch $PDN_MACRO_M5_PITCH -offset $PDN_MACRO_M5_OFFSET
add_pdn_stripe -grid stack_grid -layer M6 -width $PDN_STACK_M6_WIDTH \
  -pitch $PDN_STACK_M6_PITCH -offset 0.3
add_pdn_stripe -grid stack_grid -layer M7 -width $PDN_M7_WIDTH \
  -pitch $PDN_STACK_M7_PITCH -offset 0.5 \
  -spacing [expr {$PDN_STACK_M7_PITCH / 2.0 - $PDN_M7_WIDTH}]
add_pdn_connect -grid stack_grid -layers {M4 M5}
add_pdn_connect -grid stack_grid -layers {M5 M6}
add_pdn_connect -grid stack_grid -layers {M6 M7} -cut_pitch $PDN_M6_M7_CUT_PITCH
add_pdn_connect -grid stack_grid -layers {M7 M8}

pdngen

# ---------------------------------------------------------------- checks
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

save_stage 5_pdn
