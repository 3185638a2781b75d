# ============================================================================
# handoff_sdc.tcl
# One mode's constraints as read, without the sign-off helper
# ============================================================================

# The mode's SDC sources the sign-off helper, which sets each port budget
# against the register nearest the mean clock arrival. Slow and fast are
# loaded together, so that the register chosen is near the mean at both.
# The file written holds every number and that register by name.
source [file join [file dirname [info script]] handoff_common.tcl]

set mode $::env(MODE)
read_mode $mode

set file $handoff_dir/bullfinch_$mode.sdc
write_sdc -no_timestamp $file

# write_sdc names the library of the driving cell, which is that of the
# slow corner. The name is dropped, so that a session at any corner finds
# the cell in its own library.
set channel [open $file r]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $file w]
puts -nonewline $channel $text
close $channel

mark_view $file "Mode $mode as read, written by make handoff" "#"
