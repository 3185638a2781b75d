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
# Gates
# ----------------------------------------------------------------------------

gate_router_report [report_file 5_2_route drc] $violations
gate_routed_nets
gate_endpoints
