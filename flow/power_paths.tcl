# ============================================================================
# power_paths.tcl
# Cells that bear on a timing path
# ============================================================================

# The instances on a path and the loads and the drivers of its nets, and
# with leaves set the flops on the clock leaves of its registers, whose
# clock pins set the leaf's delay. The timer merges slews at a gate's
# output over all inputs, so a side input's driver slows the path too.
proc path_instances {path_end {leaves 0}} {
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    lappend names [get_full_name $inst]
    if {[set net [get_nets -quiet -of_objects $pin]] ne ""} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {![$other is_top_level_port]} {
          lappend names [get_full_name [$other instance]]
        }
      }
    }
    if {$leaves && [string match SDF* [get_property $inst ref_name]]} {
      set clock [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "name==CLK"]]
      foreach sink [get_pins -quiet -of_objects $clock -filter "direction==input"] {
        lappend names [get_full_name [$sink instance]]
      }
    }
  }
  return [lsort -unique $names]
}

# The instances on every net with a pin over its slew or capacitance
# limit. Every line that the report marks as a violation must be read.
proc limit_instances {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators
  }
  set names [dict create]
  set count 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $text] {
    incr count
    set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {$object eq ""} {
      continue
    }
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $object]] {
      if {![$other is_top_level_port]} {
        dict set names [get_full_name [$other instance]] 1
      }
    }
  }
  if {$count != [regexp -all -line {\(VIOLATED\)} $text]} {
    error "limit report: [regexp -all -line {\(VIOLATED\)} $text] violations, $count of them read"
  }
  return [dict keys $names]
}

# Whether a path starts or ends at a port of the block
proc from_port {path_end} {
  set pins [[$path_end path] pins]
  return [expr {[[lindex $pins 0] is_top_level_port] || [[lindex $pins end] is_top_level_port]}]
}

# Hold ends under the hold guard, with their slack
proc hold_ends {} {
  global power_hold_guard
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $power_hold_guard \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    dict set ends [get_full_name [$path_end pin]] [$path_end slack]
  }
  return $ends
}

# Least hold slack that an end may keep, from its slack at the start. The
# flow fixes the port budgets when it reads the constraints, and sign-off
# counts them from the final mean clock arrival, so a port path takes the
# port tolerance instead of the floor.
proc hold_floor {path_end starts} {
  global power_hold_guard power_hold_tolerance power_hold_floor power_port_tolerance
  set end [get_full_name [$path_end pin]]
  set start [expr {[dict exists $starts $end] ? [dict get $starts $end] : $power_hold_guard * 1e-12}]
  if {[from_port $path_end]} {
    return [expr {$start - $power_port_tolerance * 1e-12}]
  }
  return [expr {max($start - $power_hold_tolerance * 1e-12, min($start, $power_hold_floor * 1e-12))}]
}
