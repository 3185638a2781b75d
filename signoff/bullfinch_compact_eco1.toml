# ============================================================================
# bullfinch_compact_eco1.toml
# Sign-off configuration of release 1.5, the metal-only fix
# ============================================================================

include = ["signoff/bullfinch_compact.limits.toml", "signoff/bullfinch_compact.power.toml"]
name    = "bullfinch_compact-eco1"
design  = "build/compact_eco1/design.json"

# The patched RTL's synthesis, and release 1.4's final layout with the new
# logic on spare gates and its nets routed again
[files]
synth = "build/compact_eco1/synth/bullfinch.v"
def   = "build/compact_eco1/6_final.def"
gds   = "build/compact_eco1/6_final.gds"

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# A metal fix: every cell, tap and filler of release 1.4 stays in place
# with its master, and the fix's wires lie on V1 to M4 alone.
[frozen]
start  = "build/bullfinch_compact/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "M5", "M6", "M7", "V4", "V5", "V6"]
reason = "release 1.5 changes the load set at the slot wrap with spare gates of release 1.4, in the masks of V1 to M4"

# ----------------------------------------------------------------------------
# Size of the fix, from the estimate in runs/compact_eco_1.rst
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10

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
reason = "scan flops and chains are inserted by the flow after synthesis, and the fix leaves them as release 1.4 stitched them"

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
# Committed hand-off views of release 1.5
# ----------------------------------------------------------------------------

# make fix-handoff writes them from the fixed layout, and make fix-views
# copies them into handoff/1.5/.
[[rebuilt]]
committed = "handoff/1.5/bullfinch.lef"
built     = "build/compact_eco1/handoff/bullfinch.lef"

[[rebuilt]]
committed = "handoff/1.5/bullfinch_*.lib"
built     = "build/compact_eco1/handoff/bullfinch_*.lib"

[[rebuilt]]
committed = "handoff/1.5/bullfinch_*.sdc"
built     = "build/compact_eco1/handoff/bullfinch_*.sdc"
