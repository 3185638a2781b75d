# ============================================================================
# cts.tcl
# Clock tree from core_clk, then setup and hold repair
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_3_place

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Every SRAM clock pin hangs on its own clock gate and stays connected, so
# the tree builder balances it with its 25 fF against the flops from the
# start.
set_max_transition $cts_max_slew -clock_path [all_clocks]
set cts_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer]
lappend cts_options {*}[run_hook cts_options]
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival once the tree is built, so
# the constraints are read again before repair.
constraints_setup 1

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
recover_vt
# The macros' data inputs are left to the hold ECO on the routed layout.
# The estimate here is pessimistic at their pins, and with 45 ps hold
# checks each of them then took a delay cell more than extraction asks.
# The exception is taken off again at once.
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] \
                    -filter "direction == input && is_clock == false"]
set_false_path -hold -to $macro_inputs
repair_hold $cts_hold_margin
unset_path_exceptions -hold -to $macro_inputs
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_timing_summary 4_cts
report_clock_summary 4_cts
report_stall_path 4_cts
report_macro_timing 4_cts
report_area_summary 4_cts

save_checkpoint 4_cts
