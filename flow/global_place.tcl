# ============================================================================
# global_place.tcl
# First timing-driven global placement, before the scan stitch
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 2_3_pdn

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_timing_summary 3_1_gpl

save_checkpoint 3_1_gpl
