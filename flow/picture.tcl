# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Cells and macros alone; wires, the grid, taps and names would hide them.
set options {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Instances/Physical/*"
                 "Misc/Instances/names"} {
  lappend options -display_option [list $control false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE_FILE)
