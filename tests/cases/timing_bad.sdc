# ============================================================================
# timing_bad.sdc
# Constraints of the small overloaded layout
# ============================================================================

create_clock -name core_clk -period 703 [get_ports core_clk]
set_clock_uncertainty -setup 21 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock core_clk -max 352 [get_ports vtx_ready]
set_input_delay -clock core_clk -min 0   [get_ports vtx_ready]
