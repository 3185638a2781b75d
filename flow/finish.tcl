# ============================================================================
# finish.tcl
# Filler cells, extracted timing, final DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_3_hold_eco

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Only plain fillers after routing: decap cells carry metal that can break
# spacing to the wires already there.
filler_placement $fill_cells
global_connect
check_placement
gate_supplies

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The timer sees the extraction only once it is read back as SPEF. ASAP7
# has one set of extraction rules, so both corners read the same file.
extract_and_read 6_final
report_timing_summary 6_final
report_clock_summary 6_final
report_stall_path 6_final
report_macro_timing 6_final
report_area_summary 6_final

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The outputs stand before this gate, so that a failing layout can be
# timed again. Setup at SS and hold at FF must not be negative unless
# signoff/pending lists them under slack, as setup/flow/slow and
# hold/flow/fast.
set failures {}
foreach {check delay corner} {setup max slow hold min fast} {
  set slack [worst_slack -$delay -corner $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    gate_fail "slack: no $check slack at the $corner corner ($slack)"
  }
  if {$slack >= 0} {
    puts [format "gate: %s slack %.1f ps at the %s corner" $check $slack $corner]
    continue
  }
  set endpoints 0
  foreach path [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < 0} {
      incr endpoints
    }
  }
  if {[pending_lists slack $check/flow/$corner]} {
    puts [format "gate: %s slack %.1f ps at the %s corner on %d endpoints, listed in signoff/pending" \
      $check $slack $corner $endpoints]
  } else {
    lappend failures [format "%s %.1f ps at the %s corner on %d endpoints" $check $slack $corner $endpoints]
  }
}
if {[llength $failures] > 0} {
  gate_fail "slack: [join $failures { and }], not listed in signoff/pending"
}
