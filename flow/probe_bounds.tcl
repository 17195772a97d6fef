# ----------------------------------------------------------------------------
# probe_bounds.tcl : path bounds to probe endpoints, kept in a written SDC
# ----------------------------------------------------------------------------
# A bound with -probe ends at an inner pin without cutting the paths through
# it. OpenSTA's write_sdc writes such a bound without -probe, and a timer
# that reads the file back then ends every path at that pin: the reset bound
# of apb_pready would leave the port untimed. probe_bounds_watch notes each
# such bound as the constraints are read, and probe_bounds_restore puts
# -probe back into the file that write_sdc wrote.

namespace eval probe_bounds {
  # Each bound as its value and the sorted names of its -to pins
  variable bounds {}
}

proc probe_bounds_watch {} {
  if {[info commands ::probe_bounds::set_max_delay] ne ""} {
    return
  }
  rename ::set_max_delay ::probe_bounds::set_max_delay
  proc ::set_max_delay {args} {
    if {"-probe" in $args} {
      set at [lsearch -exact $args -to]
      if {$at < 0} {
        error "set_max_delay -probe without -to"
      }
      set pins [lsort [lmap pin [lindex $args [expr {$at + 1}]] {get_full_name $pin}]]
      lappend ::probe_bounds::bounds $pins
    }
    uplevel 1 [list ::probe_bounds::set_max_delay {*}$args]
  }
}

# Names of the pins that the noted bounds end at
proc probe_bounds_pins {} {
  return [lsort -unique [concat {*}$::probe_bounds::bounds]]
}

# Puts -probe into each set_max_delay of FILE whose -to pins are those of a
# noted bound. Each noted bound must be found once.
proc probe_bounds_restore {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set found [dict create]
  set out {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    if {![regexp {^set_max_delay\M} $line] || [regexp {\-probe\M} $line]} {
      lappend out $line
      continue
    }
    # The whole command, continuation lines included
    set last $i
    while {[regexp {\\\s*$} [lindex $lines $last]] && $last < $count - 1} {
      incr last
    }
    set text [join [lrange $lines $i $last] " "]
    set pins {}
    if {[regexp -- {-to (.*)$} $text -> to]} {
      foreach {- name} [regexp -all -inline {get_pins \{([^\}]+)\}} $to] {
        lappend pins $name
      }
    }
    set pins [lsort $pins]
    if {[llength $pins] && $pins in $::probe_bounds::bounds} {
      regsub {^set_max_delay} $line {set_max_delay -probe} line
      dict incr found $pins
    }
    lappend out $line {*}[lrange $lines [expr {$i + 1}] $last]
    set i $last
  }
  foreach pins $::probe_bounds::bounds {
    if {![dict exists $found $pins] || [dict get $found $pins] != 1} {
      error "probe_bounds_restore: the bound to [join $pins {, }] stands [expr {[dict exists $found $pins] ? [dict get $found $pins] : 0}] times in $file"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  return [dict size $found]
}
