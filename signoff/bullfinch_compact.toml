# ============================================================================
# bullfinch_compact.toml
# Sign-off configuration of the compact derivative, release 1.6
# ============================================================================

include = ["signoff/bullfinch_compact.limits.toml", "signoff/bullfinch_compact.power.toml"]
name    = "bullfinch_compact"
design  = "build/bullfinch_compact/design.json"

# The frozen RTL with the patches of eco/, its bench and cases, laid out at
# 703 ps in 90% of the die of release 1.0
[files]
synth = "build/bullfinch_compact/synth/bullfinch.v"
def   = "build/bullfinch_compact/6_final.def"
gds   = "build/bullfinch_compact/6_final.gds"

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
reason = "scan flops and chains are inserted by the flow after synthesis"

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
# Committed hand-off views of release 1.6
# ----------------------------------------------------------------------------

# make handoff writes them from the layout, and make views copies them into
# handoff/1.6/.
[[rebuilt]]
committed = "handoff/1.6/bullfinch.lef"
built     = "build/bullfinch_compact/handoff/bullfinch.lef"

[[rebuilt]]
committed = "handoff/1.6/bullfinch_*.lib"
built     = "build/bullfinch_compact/handoff/bullfinch_*.lib"

[[rebuilt]]
committed = "handoff/1.6/bullfinch_*.sdc"
built     = "build/bullfinch_compact/handoff/bullfinch_*.sdc"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The hold reduced to scan_en, as in releases 1.0 to 1.5. The bench's scan
# trials must fail on it.
[[fault]]
name  = "macro_hold_removed"
patch = "tests/cases/macro_hold_removed.patch"
build = "make source"
fails = "bench"
