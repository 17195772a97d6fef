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

# ---------------------------------------------------------------- highlight
# Cells whose names match HIGHLIGHT_CELLS (a glob) are filled in a colour of
# their own, and the others keep their outline alone. Selection needs the
# GUI, so openroad then runs with -gui, and the image is cut to the die
# because the hidden window has no size of its own.
if {[info exists ::env(HIGHLIGHT_CELLS)] && $::env(HIGHLIGHT_CELLS) ne ""} {
  if {![gui::enabled]} {
    error "highlighting $::env(HIGHLIGHT_CELLS) needs openroad -gui"
  }
  set count [select -type Inst -name $::env(HIGHLIGHT_CELLS) -highlight 0]
  if {$count == 0} {
    error "no cell matches $::env(HIGHLIGHT_CELLS)"
  }
  puts "$count cells highlighted"
  lappend options -display_option [list "Layers/*" false]
  set die [[ord::get_db_block] getDieArea]
  lappend options -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
}

save_image -resolution $::env(RESOLUTION) {*}$options $::env(IMAGE_FILE)
