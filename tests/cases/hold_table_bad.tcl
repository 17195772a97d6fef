# ----------------------------------------------------------------------------
# hold_table_bad.tcl : hold table with a planted miss and scan_en held
# ----------------------------------------------------------------------------
# expect: hold_rows signoff_match test_pins

# Capture mode with scan_en held by case analysis, so that no path from it
# is timed. Planted first, so that the miss below lands on another path.
if {$mode eq "capture"} {
  set_case_analysis 0 [get_ports scan_en]
  puts "planted: scan_en held at 0 in capture mode at $corner"
}

# A 300 ps minimum delay to one capture-mode endpoint, which no path meets
if {$mode eq "capture"} {
  set path [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
  set endpoint [get_property $path endpoint]
  set_min_delay 300.0 -to $endpoint
  puts "planted: 300 ps minimum delay to [get_full_name $endpoint] in capture mode at $corner"
}

# Sign-off's functional figures moved 5 ps, past the allowed difference
if {$mode eq "func"} {
  foreach kind [dict keys $signoff_items] {
    dict set signoff_items $kind [expr {[dict get $signoff_items $kind] + 5.0}]
  }
  puts "planted: sign-off's func figures at $corner read as $signoff_items ps"
}
