# ============================================================================
# settings_metal_fix.tcl
# Settings of the metal-only fix on spare gates
# ============================================================================

# The fix stages read this file after the derivative's settings.

set level_name        bullfinch_compact-eco1

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# A production metal fix changes the fewest masks: V1 to M4 here. M1 holds
# only the cells' pins, and the spare pins are reached by V1 from M2. M5 to
# M7 and their vias carry the clock tree, the long nets and the grid, and
# stay as they are.
set fix_layers        M2-M4
set held_wire_layers  {M1 M5 M6 M7}
set held_cut_layers   {V4 V5 V6}

# ----------------------------------------------------------------------------
# Routing window
# ----------------------------------------------------------------------------

# The fix's nets are routed with every other net's wires as fixed shapes.
# Only nets with wires within this margin of the fix's pins are loaded as
# shapes, and the route step fails if a net of the fix leaves the window.
set fix_window_margin 12.0
