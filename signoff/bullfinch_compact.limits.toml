# ----------------------------------------------------------------------------
# bullfinch_compact.limits.toml
# Sign-off limits of the compact derivative
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 86,000 placed cells, because synthesis
# settings alone move the count by half.
cells = 172000

# ----------------------------------------------------------------------------
# Power and layers
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3

# M8 and M9 carry the top's power grid.
[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# Macro power estimates for the drop analysis
[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_128x64 = 0.8 }

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.703
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------------
# Vertex out
# ----------------------------------------------------------------------------

[[timing.port]]
name     = "vtx_ready"
modes    = ["func"]
input_ns = [0.0, 0.352]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 8

[[timing.port]]
name      = "vtx_*"
modes     = ["func"]
output_ns = [0.0, 0.316]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

# ----------------------------------------------------------------------------
# Command in
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.281]
output_ns = [0.0, 0.281]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Throughput and latency from the workload run
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_vertices_per_kcycle"
min    = 500

[[goal]]
figure = "bench_eval_latency_cycles"
max    = 24

# ----------------------------------------------------------------------------
# Outline of the compact derivative
# ----------------------------------------------------------------------------

# At most 90% of the die of release 1.0 (227.502 x 142.290 um, 32,371 um2),
# still 1.6:1 with the long edge south. With the four-lane netlist's area
# this is a starting utilization of about 69% or more.
[[goal]]
figure = "die_area_um2"
max    = 29134
