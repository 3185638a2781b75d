# ============================================================================
# hooks_place_route.tcl
# laypnr's own options for the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup slack unless -max_skew bounds
# it. Unbounded, the tree of bullfinch came to 119 ps of skew and the
# finished layout missed hold by 11 ps at FF; bounded at 30 ps it met
# both. -max_slew aims the tree below the clock-path limit, which the
# routed wires then approach.
proc hook_cts_options {} {
  return [list -max_skew $::cts_max_skew -max_slew $::cts_target_slew]
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# By default laypnr's hold repair also pads ends that already meet the
# margin narrowly. On run 9, 1,253 of the 1,638 register inputs behind
# hold cells had over 5 ps of extracted slack without them.
proc hook_hold_repair_options {} {
  return [list -hold_missed_only]
}
