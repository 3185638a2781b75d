# ============================================================================
# detail_route.tcl
# Detailed route and the router's own rule check
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_1_grt

detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [report_file 5_2_route drc] \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations left"

# The database is written before the gates, so that a failing route can
# be opened. make keeps no stamp for a stage that fails.
save_checkpoint 5_2_route
write_def $build_dir/5_2_route.def

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# A marker of the report is the item rules/TYPE/LAYER of the routing
# check, with the spaces taken out of TYPE, and passes only where
# signoff/pending lists it. The report must hold exactly the router's
# count.
set channel [open [report_file 5_2_route drc] r]
set lines [split [read $channel] \n]
close $channel

set markers  0
set unlisted 0
set type ""
foreach line $lines {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    incr markers
  } elseif {[regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
    if {![pending_lists routing rules/[string map {" " ""} $type]/$layer]} {
      incr unlisted
    }
  } elseif {![regexp {^\s+srcs:} $line] && [string trim $line] ne ""} {
    gate_fail "routing: unparsed line '$line' in [report_file 5_2_route drc]"
  }
}
if {$markers != $violations} {
  gate_fail "routing: the router counts $violations violations, its report holds $markers"
}
if {$unlisted > 0} {
  gate_fail "routing: $unlisted of $violations router violations not listed in signoff/pending"
}
if {$violations > 0} {
  puts "gate: $violations router violations, all listed in signoff/pending"
} else {
  puts "gate: no router violations"
}

# ----------------------------------------------------------------------------
# Unrouted nets
# ----------------------------------------------------------------------------

set signal_nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {$signal_nets == 0} {
  gate_fail "routing: no signal net with two or more pins"
}
foreach name [lrange $unrouted 0 19] {
  puts "gate: net $name has no wires"
}
if {[llength $unrouted] > 0} {
  gate_fail "routing: [llength $unrouted] of $signal_nets signal nets have no wires"
}
puts "gate: all $signal_nets signal nets routed"

# ----------------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------------

gate_endpoints
