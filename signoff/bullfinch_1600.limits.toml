# ----------------------------------------------------------------------------
# bullfinch_1600.limits.toml
# Sign-off limits of the 1.6 GHz speed grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 86,000 placed cells, as for the 1.422 GHz
# block, because synthesis settings alone move the count by half.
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

# The specification's macro estimates of 1.5 and 0.8 mW hold at 1.422 GHz.
# Macro power is dynamic, so they are scaled by 1600 / 1422 and rounded up.
[power]
macro_mw = { fakeram_256x64 = 1.69, fakeram7_128x64 = 0.90 }

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

# One sixth of the LPDDR5X-9600 data rate. The uncertainty is that of the
# 1.422 GHz block, because jitter and skew do not shrink with the period.
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------------
# Vertex out
# ----------------------------------------------------------------------------

# The same shares of the period as at 1.422 GHz: ready 50%, data 45%.
[[timing.port]]
name     = "vtx_ready"
modes    = ["func"]
input_ns = [0.0, 0.3125]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 8

[[timing.port]]
name      = "vtx_*"
modes     = ["func"]
output_ns = [0.0, 0.28125]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

# ----------------------------------------------------------------------------
# Command in
# ----------------------------------------------------------------------------

# 40% of the period, as at 1.422 GHz.
[[timing.port]]
name      = "cmd_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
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
# Outline of the 1.422 GHz block
# ----------------------------------------------------------------------------

# The grade drops into the same place in the top: die 227.502 x 142.290 um,
# with the same pins.
[[goal]]
figure = "die_area_um2"
min    = 32360
max    = 32385
