# ============================================================================
# global_route.tcl
# Global route on M2 to M7 and setup repair on its wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 4_cts

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose \
  -congestion_report_file [report_file 5_1_grt congestion]

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

# Hold waits for the extracted wires of the routed layout, since the
# global route's estimate of the gated clock branches is pessimistic.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
recover_vt
detailed_placement
global_route -start_incremental
global_route -end_incremental
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_timing_summary 5_1_grt
report_clock_summary 5_1_grt
report_stall_path 5_1_grt
report_area_summary 5_1_grt

save_checkpoint 5_1_grt
