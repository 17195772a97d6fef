# ----------------------------------------------------------------------------
# probe_repair.tcl : a bound that ends at a probe, repaired cell by cell
# ----------------------------------------------------------------------------
# The reset bound of apb_pready ends at the output of the port's driver as a
# probe. The router's setup repair misjudges that end: in run 31 its last
# step read +0.5 ps there, its full timing after the step -51.5 ps, so it
# took the step back and set the end apart at -21.5 ps. This repair works on
# the worst path of such a bound alone and times each change in full. From
# the first register on, the path's cells take the fastest threshold of
# their own size, then the driver at the end takes larger sizes, until the
# bound is met with the margin. The hold cells and input buffer ahead of
# the register are left alone, since they hold the reset pin's removal
# checks in the test modes.

# Slack of the worst path of the bound, in ps, and that path's pins
proc probe_bound_path {from to} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {[llength $ends] != 1} {
    error "probe repair: no timed path from [get_full_name $from] to [get_full_name $to]"
  }
  set path_end [lindex $ends 0]
  if {![$path_end is_path_delay]} {
    error "probe repair: the path to [get_full_name $to] is not timed by a bound"
  }
  return [list [sta::time_sta_ui [$path_end slack]] [lreverse [[$path_end path] pins]]]
}

# A library cell of the same function and size with another threshold
# suffix, or none
proc probe_variant {master suffix} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem]} {
    return ""
  }
  set name $stem$suffix
  foreach pattern $::DONT_USE_CELLS {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  return [lindex [get_lib_cells -quiet */$name] 0]
}

# Larger buffers of the driver's threshold, smallest first
proc probe_larger_buffers {master} {
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
    return {}
  }
  set larger {}
  foreach name {BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f} {
    regexp {(\d+)} $name -> other
    if {$other > $size} {
      set cell [probe_variant ${name}_ASAP7_75t_R $vt]
      if {$cell ne ""} {
        lappend larger $cell
      }
    }
  }
  return $larger
}

# Repairs the bound from FROM to the probe TO until its slack reaches
# MARGIN ps; returns the changes as {instance old new} and the slack.
proc repair_probe_bound {from to margin} {
  lassign [probe_bound_path $from $to] slack pins
  set changes {}
  if {$slack >= $margin} {
    return [list $changes $slack]
  }
  # Cells from the first register on, in path order
  set cells {}
  set started 0
  foreach pin $pins {
    # Ports have no cell.
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {!$started && [get_property [lindex [get_lib_cells */$master] 0] is_sequential]} {
      set started 1
    }
    if {$started && [get_full_name $inst] ni [lmap cell $cells {get_full_name $cell}]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "probe repair: no register on the path to [get_full_name $to]"
  }
  # Fastest threshold, one cell at a time, kept where it gains
  foreach inst $cells {
    if {$slack >= $margin} {
      break
    }
    set master [get_property $inst ref_name]
    set faster [probe_variant $master SL]
    if {$faster eq "" || [get_name $faster] eq $master} {
      continue
    }
    replace_cell $inst $faster
    set new_slack [lindex [probe_bound_path $from $to] 0]
    if {$new_slack > $slack} {
      lappend changes [list [get_full_name $inst] $master [get_name $faster]]
      set slack $new_slack
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    }
  }
  # Larger sizes for the driver at the end
  set driver [get_cells -of_objects $to]
  foreach larger [probe_larger_buffers [get_property $driver ref_name]] {
    if {$slack >= $margin} {
      break
    }
    set master [get_property $driver ref_name]
    replace_cell $driver $larger
    set new_slack [lindex [probe_bound_path $from $to] 0]
    if {$new_slack > $slack} {
      lappend changes [list [get_full_name $driver] $master [get_name $larger]]
      set slack $new_slack
    } else {
      replace_cell $driver [lindex [get_lib_cells */$master] 0]
    }
  }
  return [list $changes $slack]
}
