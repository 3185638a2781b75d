# ============================================================================
# bullfinch_eco1.toml
# Sign-off configuration of release 1.1, the orientation-flag ECO
# ============================================================================

include = ["signoff/bullfinch.limits.toml", "signoff/bullfinch.power.toml"]
name    = "bullfinch-eco1"
design  = "build/eco1/design.json"

# The patched RTL's synthesis, and the release's final layout with the
# patch placed and routed on it
[files]
synth = "build/eco1/synth/bullfinch.v"
def   = "build/eco1/6_final.def"
gds   = "build/eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

[frozen]
start = "build/bullfinch/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# The ECO prints the names of the gates that it removes, which come from
# the release's synthesis.
except = ["_071056_", "_072740_", "_074437_", "_074716_", "_080531_", "_088722_",
          "_089694_", "_089778_", "_089941_", "_101403_", "_111566_", "_116328_"]
reason = "the old sign logic of the twelve normal sign bits in the lane result registers is left without a load once the new logic drives those bits, and is removed"

# ----------------------------------------------------------------------------
# Size of the ECO, from the estimate in runs/eco_1.rst
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 80

[[goal]]
figure = "nets_rerouted"
max    = 250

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
reason = "scan flops and chains are inserted by the flow after synthesis, and the ECO stitches its new flops into them"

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
# Committed hand-off views of release 1.1
# ----------------------------------------------------------------------------

# make eco-handoff writes them from the ECO layout, and make eco-views
# copies them into handoff/1.1/.
[[rebuilt]]
committed = "handoff/1.1/bullfinch.lef"
built     = "build/eco1/handoff/bullfinch.lef"

[[rebuilt]]
committed = "handoff/1.1/bullfinch_*.lib"
built     = "build/eco1/handoff/bullfinch_*.lib"

[[rebuilt]]
committed = "handoff/1.1/bullfinch_*.sdc"
built     = "build/eco1/handoff/bullfinch_*.sdc"
