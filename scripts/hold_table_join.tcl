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
      scan_enable {
        lassign $values pins timed ends hold_worst hold_where setup_ends setup_worst setup_where
        if {[llength $values] != 8 || ![string is integer -strict $pins] ||
            ![string is integer -strict $timed] || ![string is integer -strict $ends] ||
            ![string is integer -strict $setup_ends] ||
            !([string is double -strict $hold_worst] || ($hold_worst eq "none" && $ends == 0)) ||
            !([string is double -strict $setup_worst] || ($setup_worst eq "none" && $setup_ends == 0))} {
          error "unread line in $file: $line"
        }
        dict set session enable [dict create pins $pins timed $timed ends $ends \
          hold $hold_worst hold_at $hold_where setup_ends $setup_ends setup $setup_worst setup_at $setup_where]
      }
      scan_enable_cells {
        lassign $values cells area hold_area logic_area
        if {[llength $values] != 4 || ![string is integer -strict $cells] ||
            ![string is double -strict $area] || ![string is double -strict $hold_area] ||
            ![string is double -strict $logic_area] || $logic_area <= 0.0} {
          error "unread line in $file: $line"
        }
        dict set session enable_cells [dict create cells $cells area $area hold_area $hold_area logic_area $logic_area]
      }
      test_mode_paths {
        lassign $values count first
        if {![string is integer -strict $count]} {
          error "unread line in $file: $line"
        }
        dict set session test_mode_paths $count
        dict set session test_mode_first $first
      }
      default {
        error "unread line in $file: $line"
      }
    }
  }
  foreach key {signoff_dir hold_total enable enable_cells test_mode_paths} {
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

# scan_en must be timed, setup and hold, to every scan enable and clock gate
# test enable in shift and capture at every corner, and met. Its hold cells
# are counted with their area, against the hold cells' share of the
# standard-cell area. test_mode is static and has no hold path in any mode.
set test_modes      {shift capture}
set hold_share_max  10.0

check test_pins {
  set wrong {}
  set figures {}
  set tested 0
  dict for {key session} $::data {
    lassign [split $key /] mode corner
    if {[dict get $session test_mode_paths] > 0} {
      lappend wrong "$key test_mode has [dict get $session test_mode_paths] hold paths (to [dict get $session test_mode_first])"
    }
    if {$mode ni $::test_modes} {
      continue
    }
    incr tested
    set enable [dict get $session enable]
    dict with enable {
      if {$timed != $pins || $setup_ends < $pins} {
        lappend wrong "$key scan_en timed at $timed of $pins enable pins for hold, $setup_ends ends for setup"
      }
      if {$ends > 0 && $hold < 0.0} {
        lappend wrong [format "%s scan_en hold %.1f ps at %s" $key $hold $hold_at]
      }
      if {$setup_ends > 0 && $setup < 0.0} {
        lappend wrong [format "%s scan_en setup %.1f ps at %s" $key $setup $setup_at]
      }
      lappend figures [format "%s %d of %d ends, hold %s, setup %s" $key $timed $pins \
        [expr {$ends ? [format "%.1f ps" $hold] : "none"}] [expr {$setup_ends ? [format "%.1f ps" $setup] : "none"}]]
    }
  }
  if {$tested == 0} {
    lappend wrong "no shift or capture session"
  }
  set cells [dict get [lindex $::data 1] enable_cells]
  set share [expr {100.0 * [dict get $cells area] / [dict get $cells logic_area]}]
  set total [expr {100.0 * [dict get $cells hold_area] / [dict get $cells logic_area]}]
  if {$total > $::hold_share_max} {
    lappend wrong [format "hold cells take %.2f%% of the standard-cell area" $total]
  }
  set text [format "scan_en in %s; %d hold cells on its tree, %.2f um2 (%.3f%%), all hold cells %.2f%% of %.1f um2 (at most %.0f%%); no hold path from test_mode" \
    [join $figures {, }] [dict get $cells cells] [dict get $cells area] $share $total \
    [dict get $cells logic_area] $::hold_share_max]
  if {[llength $wrong]} {
    set text "[join $wrong {, }]; $text"
  }
  list [expr {[llength $wrong] == 0}] $text
}

# The test pins' part holds for the test modes at every corner only when
# the table has all of them.
check test_sessions {
  set missing {}
  foreach mode $::test_modes {
    foreach corner $::corner_order {
      if {![dict exists $::data $mode/$corner]} {
        lappend missing $mode/$corner
      }
    }
  }
  set text "shift and capture at [join $::corner_order {, }]"
  if {[llength $missing]} {
    set text "not in the table: [join $missing {, }]"
  }
  list [expr {[llength $missing] == 0}] $text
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
