# ============================================================================
# power_settings.tcl
# Settings of the power-recovery stage of release 1.2
# ============================================================================

# Apart from settings.tcl, so that releases 1.0 and 1.1 keep their inputs

# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------

# In ps, derived in runs/eco_2.rst. The stage plans and checks on the
# sign-off extraction, so the setup guards hold only what routing the
# changed nets again may cost. Setup at the slow corner is planned to the
# setup guard and checked after routing to the route guard. No move takes
# a hold end at the fast corner under the hold guard by more than the
# tolerance, nor under the floor. The floor is release 1.1's 2.9 ps and
# the flow's largest hold optimism against sign-off, 2.1 ps at a macro
# input.
set power_setup_guard      8
set power_route_guard      3
set power_route_rounds     4
set power_hold_guard       6
set power_hold_floor       5

# Port budgets follow the mean clock arrival, and each clock leaf's delay
# the flops on it, which resized flops move by under a picosecond. An end
# may lose that much under its guard.
set power_setup_tolerance  0.5
set power_hold_tolerance   1.0

# The flow reads port paths 2.4 ps (hold) to 28 ps (setup) more
# pessimistic than sign-off, so they may lose more.
set power_port_tolerance   2.0

# The Liberty's 320 ps, less a margin for the nets routed again
set power_max_slew         300

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# Rough delay of one step, for the share of its slack that a cell spends:
# SLVT to LVT and LVT to RVT, then one halving of the drive
set power_vt_step_cost     {6 15}
set power_drive_step_cost  8

# Kinds in the order of the power that they save for each ps of slack:
# flop drives, other drives, SLVT to LVT, flops to RVT, then other cells
# to RVT, twice over
set power_move_kinds       {flop drive lvt flop_rvt rvt flop drive lvt flop_rvt rvt}
set power_pass_shares      {0.25 0.5 1.0}
set power_give_back_rounds 40

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set power_dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFF* DLL* DHL*}
set power_fixed_masters    {^(ICG|HB|TIE|TAP|FILLER|DECAP|fakeram)}
set power_fixed_names      {^(input|output|hold|clkbuf|clkload)}
set power_fixed_inputs     {cmd_valid cmd_type[*] cmd_data[*] vtx_ready}
set power_fixed_outputs    {cmd_ready vtx_valid vtx_data[*] vtx_tag[*]}
