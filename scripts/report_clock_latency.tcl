# ============================================================================
# report_clock_latency.tcl
# Clock insertion delay at the registers and macros
# ============================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

if {[llength $corners] != 1} {
  error "name exactly one corner in CHECK_CORNERS, not '$corners'"
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set register_pins {}
set macro_pins {}
foreach pin [get_fanout -from [get_ports core_clk] -trace_arcs all] {
  if {[string first / [get_full_name $pin]] < 0} {
    continue
  }
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^fakeram} $master]} {
    lappend macro_pins $pin
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    lappend register_pins $pin
  }
}
if {[llength $register_pins] == 0 || [llength $macro_pins] == 0} {
  error "core_clk reaches [llength $register_pins] register and [llength $macro_pins] macro clock pins"
}

# ----------------------------------------------------------------------------
# Rising-edge arrival
# ----------------------------------------------------------------------------

# Each pin's latency is taken midway between its early and late arrival,
# which is how the port budgets find the mean arrival that they count from.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "[get_full_name $pin]: no clock arrival ('$early', '$late')"
  }
  return [expr {($early + $late) / 2.0}]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-6s %-10s %6s %8s %8s %8s" corner sinks count mean_ps min_ps max_ps]
foreach {label pins} [list registers $register_pins macros $macro_pins] {
  set times [lmap pin $pins {latency $pin}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-6s %-10s %6d %8.1f %8.1f %8.1f" $corners $label [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $report
