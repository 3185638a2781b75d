# ============================================================================
# report_macro_skew.tcl
# Macro clock arrival against the registers feeding each macro
# ============================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

# Clock arrivals of the launching register and the macro, from the
# earliest path into one address pin
proc clock_arrival {to} {
  sta::redirect_string_begin
  report_checks -to $to -path_delay min -format full_clock_expanded
  set text [sta::redirect_string_end]
  set launch ""
  set capture ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+(\S+)/CLK\s} $line -> time pin]} {
      set launch $time
    }
    if {[regexp {^\s*[-\d.]+\s+([-\d.]+)\s+[v^]\s+(\S+)/clk\s} $line -> time pin]} {
      set capture $time
    }
  }
  return [list $launch $capture]
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-58s %10s %10s %10s" macro register_ps macro_ps skew_ps]
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set address [get_pins $name/addr_in[0]]
  lassign [clock_arrival $address] launch capture
  if {$launch eq "" || $capture eq ""} {
    error "no clock arrival found for $name"
  }
  puts $report [format "%-58s %10.1f %10.1f %10.1f" $name $launch $capture [expr {$capture - $launch}]]
}
close $report
