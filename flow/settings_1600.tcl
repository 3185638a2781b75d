# ============================================================================
# settings_1600.tcl
# Settings of the 1.6 GHz speed grade, over settings.tcl
# ============================================================================

# Synthesis reads this file alone, and the layout stages read it after
# settings.tcl. Whatever is not set here is the 1.422 GHz block's.

set level_name        bullfinch_1600

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The high effort builds at medium as well and keeps the faster netlist.
# At 625 ps it gave 11 ps more slack after placement repair, with fewer
# SLVT cells, than the medium effort.
set synth_sdc         constraints/bullfinch_1600/flow.sdc
set synth_effort      high
set synth_leak_price  0.1

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# Setup repair may swap cells to SLVT, and keeps many swaps that later
# moves made needless. Cells go back to LVT after each repair, down to 32%
# of the cells, below the 35% cap by what the hold repair's LVT cells and
# later repairs move.
set setup_margin      20
set setup_repair_options {}
set slvt_share_target 0.32
