# ----------------------------------------------------------------------------
# hold_table_join.tcl : joined hold table and its checks
# ----------------------------------------------------------------------------

set mode_order   {func shift capture}
set corner_order {SS TT FF}
set match_max    2.0

set reports_dir $::env(REPORTS_DIR)
set sessions    $::env(HOLD_SESSIONS)

set failures 0

# Each check runs apart, and one that cannot run fails.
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

# ---------------------------------------------------------------- sessions
# Each session leaves one list, which ends in a line of its own once the
# session has written every row.
proc read_session {mode corner} {
  set file $::reports_dir/hold_table_${mode}_$corner.tsv
  if {![file exists $file]} {
    error "the session of $mode at $corner wrote no $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$file stops before its end line"
  }
  set session [dict create rows {} kinds {} signoff {} uncovered {} untimed {}]
  foreach line [lrange $lines 0 end-1] {
    set fields [split $line \t]
    set values [lrange $fields 1 end]
    switch -- [lindex $fields 0] {
      session {
        lassign $values session_mode session_corner signoff_dir load_time path_time endpoints
        if {$session_mode ne $mode || $session_corner ne $corner} {
          error "$file holds $session_mode at $session_corner"
        }
        dict set session signoff_dir $signoff_dir
        dict set session path_time $path_time
        dict set session endpoints $endpoints
      }
      row {
        if {[llength $values] != 7 || ![string is double -strict [lindex $values 3]]} {
          error "unread row in $file: $line"
        }
        dict lappend session rows $values
      }
      kind {
        lassign $values kind slack
        if {[llength $values] != 2 || ![string is double -strict $slack]} {
          error "unread line in $file: $line"
        }
        dict set session kinds $kind $slack
      }
      signoff {
        lassign $values kind slack
        if {[llength $values] != 2 || ![string is double -strict $slack]} {
          error "unread line in $file: $line"
        }
        dict set session signoff $kind $slack
      }
      uncovered {
        dict set session uncovered {*}$values
      }
      hold_cells {
        lassign $values total credited chains
        dict set session hold_total $total
        dict set session hold_credited $credited
        dict set session hold_chains $chains
      }
      untimed {
        dict lappend session untimed [lindex $values 0]
      }
      test_pin_paths {
        lassign $values count first
        if {![string is integer -strict $count]} {
          error "unread line in $file: $line"
        }
        dict set session test_pin_paths $count
        dict set session test_pin_first $first
      }
      default {
        error "unread line in $file: $line"
      }
    }
  }
  foreach key {signoff_dir hold_total test_pin_paths} {
    if {![dict exists $session $key]} {
      error "$file has no $key"
    }
  }
  if {![dict exists $session signoff hold]} {
    error "$file has no hold figure of sign-off"
  }
  return $session
}

set ordered {}
foreach mode $mode_order {
  foreach corner $corner_order {
    if {"$mode/$corner" in $sessions} {
      lappend ordered $mode $corner
    }
  }
}

set data [dict create]
check sessions {
  if {[llength $::ordered] != 2 * [llength $::sessions]} {
    error "HOLD_SESSIONS names others than mode/corner pairs: $::sessions"
  }
  foreach {mode corner} $::ordered {
    dict set ::data $mode/$corner [read_session $mode $corner]
  }
  set folders [lsort -unique [lmap {key session} $::data {dict get $session signoff_dir}]]
  list [expr {[llength $folders] == 1}] \
    "[llength $::sessions] sessions on the parasitics in [join $folders {, }]"
}

if {$failures > 0} {
  error "$failures checks failed"
}

# ---------------------------------------------------------------- table
set table_file $reports_dir/hold_table.rpt
set table [open $table_file w]
puts $table "Hold and removal slack by mode, corner and clock tree, on the parasitics in [dict get [lindex $data 1] signoff_dir]"
puts $table [format "%-8s %-6s %-10s %-10s %-20s %9s %6s %9s  %s" \
  mode corner launch capture class slack_ps cells area_um2 endpoint]
foreach {mode corner} $ordered {
  foreach row [lsort -real -index 3 [dict get $data $mode/$corner rows]] {
    lassign $row launch capture class slack end count area
    puts $table [format "%-8s %-6s %-10s %-10s %-20s %9.1f %6d %9.2f  %s" \
      $mode $corner $launch $capture $class $slack $count $area $end]
  }
}
close $table
set channel [open $table_file]
puts [read $channel]
close $channel

# ---------------------------------------------------------------- checks
proc session_worst {key} {
  set worst ""
  set where ""
  foreach row [dict get $::data $key rows] {
    lassign $row launch capture class slack end
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "$launch, $capture, $class, $end"
    }
  }
  return [list $worst $where]
}

check paths {
  set empty {}
  set count 0
  set slowest 0
  dict for {key session} $::data {
    set rows [llength [dict get $session rows]]
    incr count $rows
    if {$rows == 0} {
      lappend empty $key
    }
    set slowest [expr {max($slowest, [dict get $session path_time])}]
  }
  set text "$count rows in [dict size $::data] sessions, paths found in $slowest s at most"
  if {[llength $empty]} {
    set text "no hold path in [join $empty {, }]"
  }
  list [expr {[llength $empty] == 0}] $text
}

check coverage {
  set text {}
  dict for {key session} $::data {
    set ends [dict get $session uncovered]
    if {[dict size $ends]} {
      lappend text "$key [dict size $ends] endpoints such as [lindex [dict keys $ends] 0]"
    }
  }
  set ok [expr {[llength $text] == 0}]
  if {$ok} {
    set text "the worst hold path of every endpoint lies in a row"
  } else {
    set text "worst path in no row: [join $text {, }]"
  }
  list $ok $text
}

# Every hold cell must be credited to a row. A chain that no session times
# serves no mode, and one on the scan inputs, reset pins or crossings serves
# the test modes alone.
check hold_cells {
  set wrong {}
  set times [dict create]
  dict for {key session} $::data {
    if {[dict get $session hold_credited] != [dict get $session hold_total]} {
      lappend wrong "$key [dict get $session hold_credited] of [dict get $session hold_total]"
    }
    foreach end [dict get $session untimed] {
      dict incr times $end
    }
  }
  set idle {}
  set partly 0
  dict for {end count} $times {
    if {$count == [dict size $::data]} {
      lappend idle $end
    } else {
      incr partly
    }
  }
  set first [lindex $::data 1]
  set text "[dict get $first hold_total] hold cells in [dict get $first hold_chains] chains, $partly chains untimed in some sessions"
  if {[llength $wrong]} {
    append text ", not every cell credited: [join $wrong {, }]"
  }
  if {[llength $idle]} {
    append text ", [llength $idle] chains on no timed path, such as the one to [lindex $idle 0]"
  }
  list [expr {[llength $wrong] == 0 && [llength $idle] == 0}] $text
}

# Layout leaves out hold from scan_en and test_mode, which is sound only
# while no sign-off mode times a hold path from them.
check test_pins {
  set wrong {}
  dict for {key session} $::data {
    if {[dict get $session test_pin_paths] > 0} {
      lappend wrong "$key [dict get $session test_pin_paths] (to [dict get $session test_pin_first])"
    }
  }
  set text "no hold path from scan_en or test_mode in [dict size $::data] sessions"
  if {[llength $wrong]} {
    set text "hold paths from scan_en or test_mode: [join $wrong {, }]"
  }
  list [expr {[llength $wrong] == 0}] $text
}

check hold_rows {
  set worst ""
  set where ""
  dict for {key session} $::data {
    lassign [session_worst $key] slack place
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where "$key, $place"
    }
  }
  list [expr {$worst >= 0.0}] [format "worst %.1f ps at %s" $worst $where]
}

# Sign-off's figure of a mode and corner is the least of its hold, output
# hold and removal items there.
check signoff_match {
  set wrong {}
  set text {}
  dict for {key session} $::data {
    set own [lindex [session_worst $key] 0]
    set signoff [tcl::mathfunc::min {*}[dict values [dict get $session signoff]]]
    lappend text [format "%s %.1f/%.1f" $key $own $signoff]
    if {abs($own - $signoff) > $::match_max} {
      lappend wrong [format "%s %.1f ps against %.1f ps" $key $own $signoff]
    }
  }
  if {[llength $wrong]} {
    set text "more than $::match_max ps from sign-off: [join $wrong {, }]"
  } else {
    set text "worst row and sign-off within $::match_max ps: [join $text {, }] ps"
  }
  list [expr {[llength $wrong] == 0}] $text
}

# Sign-off reports hold, output hold and removal apart, and each is held to
# the worst path of its own kind.
check signoff_kinds {
  set wrong {}
  set count 0
  set widest 0.0
  dict for {key session} $::data {
    set own [dict get $session kinds]
    set signoff [dict get $session signoff]
    foreach kind {hold output_hold removal} {
      set here [dict exists $own $kind]
      set there [dict exists $signoff $kind]
      if {!$here && !$there} {
        continue
      }
      if {!$here || !$there} {
        lappend wrong "$key $kind [expr {$here ? "only here" : "only in sign-off"}]"
        continue
      }
      incr count
      set gap [expr {abs([dict get $own $kind] - [dict get $signoff $kind])}]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $::match_max} {
        lappend wrong [format "%s %s %.1f ps against %.1f ps" $key $kind [dict get $own $kind] [dict get $signoff $kind]]
      }
    }
  }
  if {[llength $wrong]} {
    set text "more than $::match_max ps from sign-off: [join $wrong {, }]"
  } else {
    set text [format "%d figures of sign-off, each within %.2f ps" $count $widest]
  }
  list [expr {[llength $wrong] == 0}] $text
}

if {$failures > 0} {
  error "$failures checks failed"
}
