# ============================================================================
# shift.sdc
# Scan shift mode constraints at 200 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories
set_timing_derate -late  1.10 -cell_check $memories

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports cmd_ready]
set_load 8 [get_ports {vtx_valid vtx_data[*] vtx_tag[*]}]
set_load 8 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Scan in and out
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Command in and vertex out
# ----------------------------------------------------------------------------

# The functional ports hold still during shift. They get the same 40% as
# the scan ports, so that every endpoint stays timed without an exception.
set functional_inputs  [get_ports {cmd_valid cmd_type[*] cmd_data[*] vtx_ready}]
set functional_outputs [get_ports {cmd_ready vtx_valid vtx_data[*] vtx_tag[*]}]
set_input_delay  {*}$outside -max 2000 $functional_inputs
set_input_delay  {*}$outside -min 0    $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0    $functional_outputs

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous and enters a two-flop synchronizer. The input
# delay only gives the port a clock, without a reference pin, whose clock
# arrival would count against the bound. The bound keeps the first stage
# near its pin, and hold is not checked because the synchronizer absorbs
# any arrival.
set reset_sample [get_cells {u_reset_sync.sample_n*}]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_sample 150
set_false_path -hold -from [get_ports core_rst_n] -to $reset_sample
