# ============================================================================
# flow.sdc
# Functional timing at 625 ps with scan enable free, for the flow
# ============================================================================

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 625 [get_ports core_clk]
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
# Command in, vertex out, scan and reset
# ----------------------------------------------------------------------------

# scan_en has no case analysis here. A clock gate whose test enable is
# constant 1 passes no edge in the timer, so only a free scan_en lets hold
# repair see the scan hops behind the gates.
source [file join [file dirname [info script]] ports.sdc]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 250 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]
