# ============================================================================
# hold_eco.tcl
# Hold repair on the extracted routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_2_route

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_and_read 5_2_route
report_timing_summary 5_2_route

proc hold_summary {label} {
  global eco_hold_margin
  set line "$label:"
  foreach corner {slow fast} {
    set short 0
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $eco_hold_margin \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      incr short
    }
    append line [format "  %s hold wns %.1f ps, %d ends under %.1f ps" \
      $corner [worst_slack -min -corner $corner] $short $eco_hold_margin]
  }
  puts $line
}
hold_summary "hold before the ECO"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_hold $eco_hold_margin
hold_summary "hold after the repair, new wires unextracted"

# Only new and resized cells may move. Every other placed cell is locked
# while the rows are legalized, so that no routed net loses its pins.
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
check_placement

# The nets on the pins of changed cells are routed again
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
puts "hold ECO: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [report_file 5_3_hold_eco drc] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "hold ECO route: $violations violations left"

save_checkpoint 5_3_hold_eco

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

gate_router_report [report_file 5_3_hold_eco drc] $violations
gate_routed_nets
gate_endpoints
