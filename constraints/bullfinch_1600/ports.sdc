# ============================================================================
# ports.sdc
# Port drive, loads and budgets at 625 ps
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

# The block's timing views are written without drivers, because a view
# would count the driver's delay into every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 4 [get_ports cmd_ready]
set_load 8 [get_ports {vtx_valid vtx_data[*] vtx_tag[*]}]
set_load 8 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers, so they must
# follow the clock, the case analysis and the loads above.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Command in
# ----------------------------------------------------------------------------

set command_inputs [get_ports {cmd_valid cmd_type[*] cmd_data[*]}]
set_input_delay  {*}$outside -max 250 $command_inputs
set_input_delay  {*}$outside -min 0   $command_inputs
set_output_delay {*}$outside -max 250 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0   [get_ports cmd_ready]

# ----------------------------------------------------------------------------
# Vertex out
# ----------------------------------------------------------------------------

set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_tag[*]}]
set_input_delay  {*}$outside -max 312.5  [get_ports vtx_ready]
set_input_delay  {*}$outside -min 0      [get_ports vtx_ready]
set_output_delay {*}$outside -max 281.25 $vertex_outputs
set_output_delay {*}$outside -min 0      $vertex_outputs

# ----------------------------------------------------------------------------
# Scan in and out
# ----------------------------------------------------------------------------

# The chain ends carry no data in functional mode. They are still timed at
# 40% of the period, as the command interface is, so that no endpoint is left
# unconstrained and the flow repairs hold at the chain ends.
set_input_delay  {*}$outside -max 250 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 250 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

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
