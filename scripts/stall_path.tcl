# ============================================================================
# stall_path.tcl
# Worst slack of the two stall-path segments
# ============================================================================

source [file join [file dirname [info script]] layout_timing.tcl]

# ----------------------------------------------------------------------------
# Stall register and clock-gate enables
# ----------------------------------------------------------------------------

set stall [get_cells -quiet $::env(CHECK_STALL_REGISTER)]
if {[llength $stall] != 1} {
  error "[llength $stall] cells match $::env(CHECK_STALL_REGISTER), not one stall register"
}
set stall_data [get_pins -of_objects $stall -filter "direction == input && name == D"]
if {[llength $stall_data] != 1} {
  error "[get_full_name $stall] has no D pin"
}

set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
set enables [get_pins -quiet -of_objects $gates -filter "direction == input && name == ENA"]
if {[llength $enables] == 0} {
  error "the layout holds no clock-gate enable"
}

# Enables that the stall register reaches. A gate whose enable does not
# depend on the stall after logic optimization is listed, not failed.
set reached [find_timing_paths -from $stall -to $enables -path_delay max \
  -scenes [lindex $corners 0] -group_path_count [llength $enables] -endpoint_path_count 1]
set reached_names [lmap path $reached {get_full_name [get_property $path endpoint]}]
set unreached [lmap pin $enables {
  if {[get_full_name $pin] in $reached_names} continue
  get_full_name $pin
}]
puts "stall register [get_full_name $stall], reaches [llength [lsort -unique $reached_names]]\
  of [llength $enables] clock-gate enables"
foreach pin $unreached {
  puts "        not reached: $pin"
}

# ----------------------------------------------------------------------------
# Slack by segment, corner and check
# ----------------------------------------------------------------------------

set segments [list \
  "vtx_ready to stall register" [get_ports vtx_ready] $stall_data \
  "stall register to enables"   $stall              $enables]

set failed 0
foreach {segment from to} $segments {
  foreach corner $corners {
    foreach delay {max min} {
      set path [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner]
      if {[llength $path] == 0} {
        error "no $delay path for $segment at $corner"
      }
      set slack [get_property $path slack]
      if {![string is double -strict $slack]} {
        error "slack '$slack' for $segment at $corner"
      }
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
      if {$slack < 0} {
        incr failed
      }
      puts [format "%s  %-28s %-2s %-5s slack %7.1f ps  to %s" $verdict $segment $corner $check \
        $slack [get_full_name [get_property $path endpoint]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Worst paths in full
# ----------------------------------------------------------------------------

foreach {segment from to} $segments {
  foreach corner $corners {
    report_checks -from $from -to $to -path_delay min_max -scenes $corner \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
}

exit [expr {$failed > 0}]
