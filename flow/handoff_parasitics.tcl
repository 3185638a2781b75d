# ============================================================================
# handoff_parasitics.tcl
# Slow and fast parasitics of the final layout
# ============================================================================

# This session runs in OpenROAD on the final DEF, as sign-off extracts. The
# place-and-route tool's own extraction of the same layout reads about 10%
# more wire capacitance than OpenRCX.
source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_def $build_dir/6_final.def

# The extraction rules hold no via resistance. The kit's setRC.tcl gives
# it, in the units of the Liberty that common.tcl has read.
source $platform_dir/setRC.tcl

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# ASAP7 has one set of rules and sign-off scales neither corner, so the
# slow and the fast file hold the same extraction.
write_spef $handoff_dir/bullfinch_slow.spef
write_spef $handoff_dir/bullfinch_fast.spef
