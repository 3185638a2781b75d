# ============================================================================
# handoff_common.tcl
# Layout, parasitics and headers for the hand-off views
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# The modes' constraints, those of a speed grade where CONSTRAINT_DIR
# names its folder
set constraint_dir constraints
if {[info exists ::env(CONSTRAINT_DIR)]} {
  set constraint_dir $::env(CONSTRAINT_DIR)
}

# Corner names of common.tcl against the RC of each. The typical corner
# reads the slow file, which holds the same single extraction.
set rc_files {ss slow tt slow ff fast slow slow fast fast}

proc read_parasitics {} {
  global corners handoff_dir rc_files
  foreach corner $corners {
    read_spef -corner $corner $handoff_dir/bullfinch_[dict get $rc_files $corner].spef
  }
}

# A mode's constraints on the routed tree, as sign-off reads them. The
# parasitics are read again behind the constraints, because a load set
# after the first read is not timed until then.
proc read_mode {mode} {
  set ::clock_tree_built 1
  timing_setup $::constraint_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  read_parasitics
}

# The writer's leading comments, which stamp its name and the session's
# libraries, give way to the project's banner. A view then changes only
# where the layout or the constraints do.
proc mark_view {file description comment} {
  set channel [open $file r]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set first 0
  foreach line $lines {
    if {[string trim $line] ne "" && ![regexp {^\s*(#|/\*.*\*/\s*$)} $line]} {
      break
    }
    incr first
  }
  set rule [string repeat = 76]
  set banner [list $rule [file tail $file] $description $rule]
  if {$comment eq "#"} {
    set header [lmap line $banner {string cat "# " $line}]
  } else {
    set header [lmap line $banner {string cat "   " $line}]
    set header [lreplace $header 0 0 "/* $rule"]
    set header [lreplace $header end end "[lindex $header end] */"]
  }
  set channel [open $file w]
  puts $channel [join [concat $header [list ""] [lrange $lines $first end]] \n]
  close $channel
}

read_db $build_dir/6_final.odb
read_parasitics
