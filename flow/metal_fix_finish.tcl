# ============================================================================
# metal_fix_finish.tcl
# Checks, timing and outputs of the metal-only fix
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_metal_fix.tcl]

foreach name {FIX_START FIX_PATCH} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

read_def $build_dir/6_1_fix_splice.def
constraints_setup 1
routing_setup
source $::env(FIX_PATCH)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and connections
# ----------------------------------------------------------------------------

# Every cell keeps its master, place and orientation from the start.
set start [dict create]
set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90}
set channel [open $::env(FIX_START) r]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    dict set start $name [list $master $x $y [dict get $def_orient $orient]]
  }
}
close $channel

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    puts "fix: cell $name differs from the start"
    incr moved
  }
}
if {$moved > 0 || [dict size $start] != [llength [$block getInsts]]} {
  gate_fail "fix: $moved cells added, moved or changed, and [dict size $start] cells at the start against [llength [$block getInsts]]"
}
puts "gate: all [dict size $start] cells as at the start"

# A DEF carries no hold on a cell, so the spare gates get theirs again,
# used or not, as the spare stage set it. Every input of a spare gate that
# the fix leaves must still be on its tie.
set spare_flop_masters [dict keys $spare_flops]
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}_\\d+_\\d+$" [$inst getName]]
      && [lsearch -exact $spare_flop_masters [[$inst getMaster] getName]] < 0} {
    $inst setDoNotTouch 1
  }
}

set used {}
foreach connection $fix_connections {
  lassign $connection instance_name pin net_name
  set iterm [[$block findInst $instance_name] findITerm $pin]
  if {[[$iterm getNet] getName] ne $net_name} {
    gate_fail "fix: $instance_name/$pin is not on $net_name"
  }
  if {[string match ${spare_prefix}_* $instance_name]} {
    lappend used $instance_name
  }
}
set used [lsort -unique $used]
set loose 0
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\\d+)_\\d+$" [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match ${spare_prefix}_*_tie [$net getName]]} {
        puts "fix: unused spare input [$inst getName]/[[$iterm getMTerm] getName] is not tied"
        incr loose
      }
    }
  }
}
if {$loose > 0} {
  gate_fail "fix: $loose inputs of unused spare gates are off their tie"
}
puts "gate: [llength $used] spare gates used, every other spare input tied"

gate_routed_nets

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

extract_and_read 6_final
report_timing_summary 6_final
report_clock_summary 6_final
report_stall_path 6_final
report_macro_timing 6_final
report_area_summary 6_final

# The paths through the spare gates, setup at the slow corner and hold at
# the fast one
with_output_to_variable text {
  set pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
  report_checks -through $pins -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 1
  report_checks -through $pins -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 1
  foreach inst $used {
    set pin [get_pins $inst/Y]
    puts [format "%-16s setup %7.1f ps  hold %7.1f ps" $inst \
      [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}
set channel [open [report_file 6_final fix_paths] w]
puts $channel $text
close $channel

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_checkpoint 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_cells TAPCELL*] $build_dir/6_final.v

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

gate_endpoints

set failures {}
foreach {check delay corner} {setup max slow hold min fast} {
  set slack [worst_slack -$delay -corner $corner]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    gate_fail "slack: no $check slack at the $corner corner ($slack)"
  }
  if {$slack >= 0} {
    puts [format "gate: %s slack %.1f ps at the %s corner" $check $slack $corner]
  } elseif {[pending_lists slack $check/flow/$corner]} {
    puts [format "gate: %s slack %.1f ps at the %s corner, listed in signoff/pending" $check $slack $corner]
  } else {
    lappend failures [format "%s %.1f ps at the %s corner" $check $slack $corner]
  }
}
if {[llength $failures] > 0} {
  gate_fail "slack: [join $failures { and }], not listed in signoff/pending"
}
