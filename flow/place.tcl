# ============================================================================
# place.tcl
# Port buffers, repair and legal placement of the stitched netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# A layout with spare cells takes them from a stage of their own.
if {[info exists spare_gates]} {
  load_checkpoint 3_2_spare
} else {
  load_checkpoint 3_2_stitch
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
recover_vt
detailed_placement
gate_placement
gate_endpoints

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# A trial global route gives the congestion of this placement. The clock
# tree stage routes again from its own placement.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file [report_file 3_3_place congestion]

estimate_parasitics -placement
report_timing_summary 3_3_place
report_area_summary 3_3_place
report_stall_path 3_3_place

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 3_3_place
write_def $build_dir/3_3_place.def
