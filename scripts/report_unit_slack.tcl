# ============================================================================
# report_unit_slack.tcl
# Worst setup slack of each unit around placement repair
# ============================================================================

# Run as a layout stage script with BUILD_DIR and SDC set. It times at SS
# with placement parasitics and ideal clocks.
source flow/common.tcl

set units {u_front_end u_store u_row_stage g_lane[0] g_lane[1] g_lane[2] g_lane[3] u_vertex_output}

proc unit_rows {label} {
  global units
  set rows {}
  set block [ord::get_db_block]
  set standard 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour] && ![string match TAPCELL* $master]} {
      incr standard
      if {$flavour eq "SL"} {
        incr slvt
      }
    }
  }

  # Every endpoint under zero, by the unit of its register or pin
  set under [dict create]
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set owner other
    foreach unit $units {
      if {[string first "$unit." $pin] == 0} {
        set owner $unit
        break
      }
    }
    dict incr under $owner
  }

  foreach unit $units {
    set cells [get_cells -quiet "$unit.*"]
    if {[llength $cells] == 0} {
      continue
    }
    set pins [get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == false"]
    set path [find_timing_paths -to $pins -path_delay max -corner slow]
    set slack [expr {[llength $path] ? [get_property $path slack] : "none"}]
    set count [expr {[dict exists $under $unit] ? [dict get $under $unit] : 0}]
    lappend rows [format "%-14s %-18s %8.1f ps  %6d ends under zero" $label $unit $slack $count]
  }
  set count [expr {[dict exists $under other] ? [dict get $under other] : 0}]
  lappend rows [format "%-14s %-18s %8s     %6d ends under zero" $label "ports and other" "" $count]
  lappend rows [format "%-14s worst %.1f ps, tns %.1f ps, %d standard cells, SLVT %d (%.2f%%)" $label \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    $standard $slvt [expr {100.0 * $slvt / $standard}]]
  return $rows
}

# One session a side. REPAIR is before (the stitched placement with slew
# and capacitance buffering only) or after (the placement stage's result).
set side $::env(REPAIR)
if {$side eq "before"} {
  load_checkpoint 3_2_stitch
  buffer_ports
  estimate_parasitics -placement
  repair_design
} elseif {$side eq "after"} {
  load_checkpoint 3_3_place
} else {
  error "REPAIR must be before or after, not $side"
}
estimate_parasitics -placement
set rows [unit_rows "$side repair"]

set file [report_file 3_3_place unit_slack_$side]
set channel [open $file w]
puts $channel [join $rows \n]
close $channel
puts [join $rows \n]
