# ----------------------------------------------------------------------------
# eco_spares_route.tcl : touched nets routed, every other wire held
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The route runs in a scratch session read from the edited DEF, in which
# every other net is made special. In the database itself the router also
# moves neighbours and clock trunks, whatever their wire type or dont_touch.
# Only the touched nets' wiring is taken from this session.
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/16_eco2_edit.def

set block [ord::get_db_block]

# New wires stay within M1 to M4, so that nothing is added on M5 and up.
set ECO_BOTTOM_LAYER $MIN_ROUTING_LAYER
if {[info exists ::env(ECO_TOP_LAYER)]} {
  set ECO_TOP_LAYER $::env(ECO_TOP_LAYER)
} else {
  set ECO_TOP_LAYER M4
}

set touched [dict create]
set source [open $::env(RESULTS_DIR)/16_eco2_touched.txt]
foreach name [split [string trim [read $source]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "eco route: no touched net $name in the edited DEF"
  }
  dict set touched $name 1
}
close $source

# ---------------------------------------------------------------- held nets
# Each other net becomes special, its segments, patches and vias copied one
# for one into special wires, so that both routers see them as fixed shapes.
set held 0
set held_shapes 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $shapes $wire
    while {[odb::dbWireShapeItr_next $shapes $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} {
          set via [odb::dbShape_getVia $shape]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [odb::dbShape_getBox $shape]
        odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held with $held_shapes shapes, [dict size $touched] nets to route"

# ---------------------------------------------------------------- route
set_routing_layers -signal $ECO_BOTTOM_LAYER-$ECO_TOP_LAYER -clock $ECO_BOTTOM_LAYER-$ECO_TOP_LAYER
global_route -guide_file $::env(RESULTS_DIR)/16_eco2_route.guide \
  -congestion_report_file $::env(REPORTS_DIR)/16_eco2_route_congestion.rpt

set drc_report $::env(REPORTS_DIR)/16_eco2_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1 \
  -bottom_routing_layer $ECO_BOTTOM_LAYER -top_routing_layer $ECO_TOP_LAYER

# ---------------------------------------------------------------- reports
if {![file exists $drc_report]} {
  error "eco route: the router wrote no report $drc_report"
}
set source [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $source]]
close $source
set summary [open $::env(REPORTS_DIR)/16_eco2_route.rpt w]
puts $summary "held nets         $held"
puts $summary "held shapes       $held_shapes"
puts $summary "routed nets       [dict size $touched]"
puts $summary "layers            $ECO_BOTTOM_LAYER-$ECO_TOP_LAYER"
puts $summary "router violations $violations"
close $summary
puts "router violations left: $violations"

write_def $::env(RESULTS_DIR)/16_eco2_route.def
if {$violations} {
  error "eco route: $violations violations left, see $drc_report"
}
