# ----------------------------------------------------------------------------
# check_shift.tcl : shift timing with the clock gates' test enables free
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]

# OpenSTA passes no edge through a clock gate whose test enable is held at
# 1, so scan_en stays free and the gated registers keep their clocks. The run
# is OpenSTA's, as sign-off's is, on the routed DEF and sign-off's
# parasitics, with only test_mode held, as in sign-off's shift mode.
set check_corners {SS TT FF}

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  read_lef $lef
}
set read {}
foreach corner $check_corners {
  foreach file [corner_libraries $corner] {
    if {$file ni $read} {
      read_liberty $file
      lappend read $file
    }
  }
}
read_def $::env(CHECK_DEF)

# Each corner's scene has sign-off's own extraction of that corner, read
# before the constraints as sign-off reads it.
set signoff_dir build/signoff/frx
if {[info exists ::env(SIGNOFF_DIR)] && $::env(SIGNOFF_DIR) ne ""} {
  set signoff_dir $::env(SIGNOFF_DIR)
}
foreach corner $check_corners {
  set spef $signoff_dir/parasitics/$corner.spef
  if {![file exists $spef]} {
    puts [format "%-4s %-20s %s" FAIL parasitics "sign-off wrote no $spef"]
    error "no sign-off parasitics"
  }
  read_spef -name $corner $spef
}

set ::clock_tree_built 1
set_mode shift
foreach corner $check_corners {
  define_scene shift_$corner -mode shift -liberty [corner_libraries $corner] -spef $corner
}
read_sdc -mode shift $::env(TEST_SDC_FILE)
set_case_analysis 1 [get_ports test_mode]
set_propagated_clock [all_clocks]
if {$::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set failures 0
proc check {name body} {
  global failures
  set details {}
  if {[catch {uplevel 1 [list apply [list {} $body]]} result]} {
    set ok 0
    set details "could not run: $result"
  } else {
    lassign $result ok details
  }
  puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $details]
  if {!$ok} {
    incr failures
  }
}

# ---------------------------------------------------------------- scan cells
# Spares are left out by name, whatever their cell.
set scan_cells {}
set lockups {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match $SPARE_PREFIX* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master]} {
    lappend scan_cells $inst
  } elseif {[string match DLL* $master]} {
    lappend lockups $inst
  }
}

check scan_clocks {
  if {[llength $::scan_cells] == 0} {
    error "the database holds no scan flops"
  }
  set missing {}
  foreach inst [concat $::scan_cells $::lockups] {
    set pin [get_pins [$inst getName]/CLK]
    if {[llength [get_property $pin clocks]] == 0} {
      lappend missing [$inst getName]
    }
  }
  set text "[llength $::scan_cells] scan flops and [llength $::lockups] lockup latches"
  if {[llength $missing]} {
    append text ", [llength $missing] without a clock: [join [lrange $missing 0 2] {, }]"
  }
  list [expr {[llength $missing] == 0}] $text
}

# ---------------------------------------------------------------- shift hold
set scan_inputs {}
foreach inst $scan_cells {
  lappend scan_inputs [get_pins [$inst getName]/SI]
}

foreach corner $check_corners {
  check shift_hold_$corner {
    upvar 1 corner corner
    set paths [find_timing_paths -to $::scan_inputs -path_delay min -scenes shift_$corner \
      -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no shift path was timed"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    list [expr {$slack >= 0.0}] [format "worst %.1f ps at %s" $slack \
      [get_full_name [get_property $path endpoint]]]
  }
}

if {$failures > 0} {
  error "$failures checks failed"
}
