# ============================================================================
# eco_finish.tcl
# Hold check, fill and outputs of the ECO layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# A later stage may time the final layout on an extraction of its own
if {[info exists ::env(FINISH_EXTRACTION)]} {
  source $::env(FINISH_EXTRACTION)
} else {
  proc extract_final {name} {
    extract_and_read $name
  }
}

read_db $build_dir/6_1_eco_route.odb
constraints_setup 1
routing_setup

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Only endpoints that miss the release's margin are repaired, as in the
# release's own hold ECO, and no start cell may be resized or moved.
extract_and_read 6_1_eco_route
report_timing_summary 6_1_eco_route

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set start_cells [get_cells *]
set_dont_touch $start_cells

global_route -start_incremental
repair_hold $eco_hold_margin
unset_dont_touch $start_cells

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
gate_placement

set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] $net
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO hold: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [report_file 6_2_eco_hold drc] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO hold route: $violations violations left"
gate_router_report [report_file 6_2_eco_hold drc] $violations

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement
gate_supplies

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_final 6_final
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
# Gates
# ----------------------------------------------------------------------------

gate_routed_nets
gate_endpoints

set failures {}
foreach {check delay corner} {setup max slow hold min fast} {
  set slack [worst_slack -$delay -corner $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    gate_fail "slack: no $check slack at the $corner corner ($slack)"
  }
  if {$slack >= 0} {
    puts [format "gate: %s slack %.1f ps at the %s corner" $check $slack $corner]
  } elseif {[pending_lists slack $check/flow/$corner]} {
    puts [format "gate: %s slack %.1f ps at the %s corner, listed in signoff/pending" $check $slack $corner]
  } else {
    lappend failures [format "%s %.1f ps at the %s corner" $check $slack $corner]
  }
}
if {[llength $failures] > 0} {
  gate_fail "slack: [join $failures { and }], not listed in signoff/pending"
}
