# ============================================================================
# settings_compact.tcl
# Settings of the compact derivative, over settings.tcl
# ============================================================================

# Synthesis reads this file alone, and the layout stages read it after
# settings.tcl. Whatever is not set here is the 1.422 GHz block's.

set level_name        bullfinch_compact

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die may take 90% of release 1.0's 32,371 um2 at 1.6:1. 483 rows
# (130.410 um) and 3,864 sites (208.656 um) give a die of 215.568 x
# 134.730 um, 29,043.5 um2; one row more breaks the ceiling.
set die_area_max      29134
set target_util       0.6935
set frozen_core_width  208.656
set frozen_core_height 130.410

# Two lane pairs move to the west column, so that each column holds the
# pairs of the two lanes on its side. Every pair stands side by side. The
# west column drops far enough to clear channel 0 and still leave 4.3 um
# above the south edge, and the east column keeps release 1.0's drop,
# which leaves channel 3 and the south-east corner clear.
set table_plan {
  west {drop 12.96 pairs {row side lane0 side lane1 side}}
  east {drop 15.12 pairs {lane3 side lane2 side}}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Twenty M7 pairs at 10.8 um across the narrower core, 0.7 and 1.2 um
# from its west and east edges
set m7_offset         0.944

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups of common gates and one flop, on a grid over the rows whose pitch
# puts 1% of the cell area of this stage into groups, and in the channels
# that the grid misses. Repair, the clock tree and the hold cells then add
# about as much to the function as the channels add to the spares. The
# kit has no 2:1 multiplexer, so AO22x1 with one of the group's inverters
# stands in for one.
set spare_prefix      spare
set spare_share       0.01
set spare_tie         TIELOx1_ASAP7_75t_L
set spare_gates {
  INVx2_ASAP7_75t_L   2
  BUFx2_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L  2
  AOI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L  1
}
set spare_flops {
  DFFHQNx1_ASAP7_75t_L 1
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The reset synchronizer and the macro hold stay plain flops out of the
# chains, so that no shift can release the hold or show a released reset.
set scan_exempt       {u_reset_sync.* u_macro_hold.*}
