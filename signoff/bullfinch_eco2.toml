# ============================================================================
# bullfinch_eco2.toml
# Sign-off configuration of release 1.2, the power recovery
# ============================================================================

include = ["signoff/bullfinch.limits.toml", "signoff/bullfinch.power.toml"]
name    = "bullfinch-eco2"
design  = "build/eco1/design.json"

# Release 1.1's RTL, bench and synthesis, and its routed layout with
# smaller drives and higher threshold voltages
[files]
synth = "build/eco1/synth/bullfinch.v"
def   = "build/eco2/6_final.def"
gds   = "build/eco2/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

[frozen]
start = "build/eco1/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]

# ----------------------------------------------------------------------------
# Power and size of the change, from the estimate in runs/eco_2.rst
# ----------------------------------------------------------------------------

[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 31.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.00289

[[goal]]
figure = "cells_resized"
max    = 45000

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 60

[[goal]]
figure = "nets_rerouted"
max    = 16000

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit ships only an empty stub for the table macro.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core_rst_n is asynchronous to the block and enters a two-flop synchronizer"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis, and release 1.1's ECO stitched its new flops into them"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave open
# ----------------------------------------------------------------------------

# The scan ports carry no data in functional mode. They keep the command
# interface's 40% budget there, so that no endpoint is left unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.281]
output_ns = [0.0, 0.281]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 8

# The clock and the reset take only a driver. core_rst_n is bounded by its
# set_max_delay into the synchronizer.
[[timing.port]]
name   = "core_*"
driver = "BUFx2_ASAP7_75t_R"

# Shift mode runs at 5.0 ns with every port at 40% of the period.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ----------------------------------------------------------------------------
# Committed hand-off views of release 1.2
# ----------------------------------------------------------------------------

# make eco2-handoff writes them from the layout of release 1.2, and make
# eco2-views copies them into handoff/1.2/.
[[rebuilt]]
committed = "handoff/1.2/bullfinch.lef"
built     = "build/eco2/handoff/bullfinch.lef"

[[rebuilt]]
committed = "handoff/1.2/bullfinch_*.lib"
built     = "build/eco2/handoff/bullfinch_*.lib"

[[rebuilt]]
committed = "handoff/1.2/bullfinch_*.sdc"
built     = "build/eco2/handoff/bullfinch_*.sdc"
