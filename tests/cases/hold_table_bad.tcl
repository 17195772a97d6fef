# ----------------------------------------------------------------------------
# hold_table_bad.tcl : hold table with a planted miss and a moved figure
# ----------------------------------------------------------------------------
# expect: hold_rows signoff_match test_pins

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

# Capture mode with scan_en free, so that hold paths start at the test pins
if {$mode eq "capture"} {
  unset_case_analysis [get_ports scan_en]
  puts "planted: scan_en free in capture mode at $corner"
}
