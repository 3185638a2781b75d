# ============================================================================
# handoff.tcl
# LEF, SPEF and one corner's Liberty view of the block
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      [lindex $corners 0]
file mkdir $handoff_dir

# The views are written from the functional mode without the ports'
# driving cells, since a view counts the driver's delay into every arc.
set ::writing_views 1
load_checkpoint 6_final 1 constraints/func.sdc
read_spef $build_dir/6_final.spef

write_timing_model -library_name bullfinch_$::env(CORNER) -cell_name bullfinch \
  $handoff_dir/bullfinch_$::env(CORNER).lib

# The abstract and the parasitics do not depend on the corner.
if {$::env(CORNER) eq "SS"} {
  # The committed SDC needs the sign-off helper for the mean clock arrival,
  # so the top also gets the constraints as read, with every number resolved.
  write_sdc -no_timestamp $handoff_dir/bullfinch.sdc
  write_abstract_lef $handoff_dir/bullfinch.lef
  file copy -force $build_dir/6_final.spef $handoff_dir/bullfinch.spef
}
