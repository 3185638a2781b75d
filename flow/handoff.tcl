# ============================================================================
# handoff.tcl
# One corner's Liberty view, and the abstract at SS
# ============================================================================

# One session a corner, named in CORNER. With several corners loaded the
# fast view takes the slow clock-to-output times.
source [file join [file dirname [info script]] handoff_common.tcl]

set library bullfinch_$::env(CORNER)

# The views are written from the functional mode without the ports'
# driving cells, since a view counts the driver's delay into every arc.
set ::writing_views 1
read_mode func

write_timing_model -library_name $library -cell_name bullfinch $handoff_dir/$library.lib
mark_view $handoff_dir/$library.lib "Timing model at $::env(CORNER), written by make handoff" "/*"

# The abstract does not depend on the corner.
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef $handoff_dir/bullfinch.lef
  mark_view $handoff_dir/bullfinch.lef "Abstract of the block, written by make handoff" "#"
}
