# ============================================================================
# finish.tcl
# Filler cells, extracted timing, final DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 5_2_route

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Only plain fillers after routing: decap cells carry metal that can break
# spacing to the wires already there.
filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# The timer sees the extraction only once it is read back as SPEF. ASAP7
# has one set of extraction rules, so both corners read the same file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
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
