# ============================================================================
# report_fix_paths.tcl
# Slack through the nets and gates of a metal fix
# ============================================================================

# Run in OpenROAD with the environment of layout_timing.tcl, one corner
# in CHECK_CORNERS, and FIX_PINS, a list of INSTANCE/PIN. Prints the worst
# setup and hold slack through each pin, then the worst paths through all
# of them.

source [file join [file dirname [info script]] layout_timing.tcl]

if {![info exists ::env(FIX_PINS)]} {
  error "environment variable FIX_PINS is not set"
}

set found {}
foreach name $::env(FIX_PINS) {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    puts [format "%-40s %s" $name "not in this layout"]
    continue
  }
  lappend found $pin
  puts [format "%-40s setup %8.1f ps  hold %8.1f ps at %s" $name \
    [get_property $pin slack_max] [get_property $pin slack_min] $corners]
}
if {[llength $found] == 0} {
  error "none of FIX_PINS is in the layout"
}

report_checks -through $found -path_delay max -format full_clock_expanded -digits 1
report_checks -through $found -path_delay min -format full_clock_expanded -digits 1
