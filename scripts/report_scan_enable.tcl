# ============================================================================
# report_scan_enable.tcl
# Worst scan_en paths into scan flops, gates and macros
# ============================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

if {[llength $corners] != 1} {
  error "name exactly one corner in CHECK_CORNERS, not '$corners'"
}

# Only constraints that leave scan_en free, such as the flow's, time its
# paths. Both sign-off modes hold it constant.
set scan_enable [get_ports scan_en]

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-6s %-5s %8s %10s %8s  %s" corner check paths arrival_ps slack_ps endpoint]
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -from $scan_enable -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no $check path from scan_en at $corners in mode $mode"
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts $report [format "%-6s %-5s %8d %10.1f %8.1f  %s" $corners $check [llength $paths] \
    [get_property [lindex [get_property $worst points] end] arrival] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
close $report
