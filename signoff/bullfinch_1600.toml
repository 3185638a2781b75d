# ============================================================================
# bullfinch_1600.toml
# Sign-off configuration of the 1.6 GHz speed grade, release 1.3
# ============================================================================

include = ["signoff/bullfinch_1600.limits.toml", "signoff/bullfinch.power.toml"]
name    = "bullfinch_1600"
design  = "build/bullfinch_1600/design.json"

# Release 1.1's RTL, bench and cases, implemented anew at 625 ps
[files]
synth = "build/bullfinch_1600/synth/bullfinch.v"
def   = "build/bullfinch_1600/6_final.def"
gds   = "build/bullfinch_1600/6_final.gds"

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------

# The grade takes the place of the 1.422 GHz block in the shader cluster,
# so it keeps the ports, pins, pin order and outline of release 1.0.
[frozen]
start  = "build/bullfinch/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.6 GHz grade drops into the place of the 1.422 GHz block"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bullfinch_1600/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bullfinch_1600/shift.sdc"]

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
reason = "scan flops and chains are inserted by the flow after synthesis"

# ----------------------------------------------------------------------------
# Ports that the specification's limits leave open
# ----------------------------------------------------------------------------

# The scan ports carry no data in functional mode. They keep the command
# interface's 40% budget there, so that no endpoint is left unconstrained.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.250]
output_ns = [0.0, 0.250]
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
# Committed hand-off views of release 1.3
# ----------------------------------------------------------------------------

# make grade-handoff writes them from the grade's layout, and make
# grade-views copies them into handoff/1.3/.
[[rebuilt]]
committed = "handoff/1.3/bullfinch.lef"
built     = "build/bullfinch_1600/handoff/bullfinch.lef"

[[rebuilt]]
committed = "handoff/1.3/bullfinch_*.lib"
built     = "build/bullfinch_1600/handoff/bullfinch_*.lib"

[[rebuilt]]
committed = "handoff/1.3/bullfinch_*.sdc"
built     = "build/bullfinch_1600/handoff/bullfinch_*.sdc"
