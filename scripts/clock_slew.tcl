# ============================================================================
# clock_slew.tcl
# Slew at every clock-tree pin of one mode
# ============================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

set limit $::env(CHECK_LIMIT)

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# Every arc is traced, so that the pins behind a gate or mux that a mode
# holds off are read too.
set tree_pins [get_fanout -from [get_ports core_clk] -trace_arcs all]
if {[llength $tree_pins] < 2} {
  error "core_clk reaches no clock pin"
}

proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  switch -regexp -- [get_property [get_cells -of_objects $pin] ref_name] {
    {^fakeram}            { return macro }
    {^ICG}                { return gate }
    {^(SDF|DFF)}          { return register }
    {^(BUF|CKINV|INV|HB)} { return buffer }
    default               { return other }
  }
}

set counts {}
foreach pin $tree_pins {
  dict incr counts [pin_kind $pin]
}
set kinds [join [lmap {kind count} $counts {string cat $count " " $kind}] ", "]
puts "$mode: [llength $tree_pins] clock-tree pins ($kinds)"

# ----------------------------------------------------------------------------
# Slews by corner
# ----------------------------------------------------------------------------

set failed 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  set worst_kind ""
  set over 0
  set unread {}
  foreach pin $tree_pins {
    set pin_worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge [list $scene] max 0 3]
        if {![string is double -strict $text]} {
          error "[get_full_name $pin]: slew '$text' at $corner"
        }
        set pin_worst [expr {max($pin_worst, $text)}]
      }
    }
    if {$pin_worst <= 0.0} {
      lappend unread [get_full_name $pin]
      continue
    }
    if {$pin_worst > $limit} {
      incr over
    }
    if {$pin_worst > $worst} {
      set worst $pin_worst
      set worst_pin [get_full_name $pin]
      set worst_kind [pin_kind $pin]
    }
  }

  if {[llength $unread] > 0 || $over > 0} {
    incr failed
    set verdict FAIL
  } else {
    set verdict PASS
  }
  puts [format "%s  %-5s %-2s  worst %5.1f ps  over %d ps at %d pins  %s (%s)" $verdict \
    $mode $corner $worst $limit $over $worst_pin $worst_kind]
  if {[llength $unread] > 0} {
    puts "        no slew at [llength $unread] pins, such as [lindex $unread 0]"
  }
}

exit [expr {$failed > 0}]
