# ============================================================================
# power_recovery.tcl
# Drive and threshold-voltage recovery on a routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power_settings.tcl]

foreach name {POWER_START POWER_START_SPEF} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

read_db $::env(POWER_START)
constraints_setup 1
routing_setup

set_max_transition $power_max_slew [current_design]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(POWER_START_SPEF)
}

set db    [ord::get_db]
set block [ord::get_db_block]

# Fillers go, so that a cell may take the free sites to its right
remove_fillers

# RVT is freed for this stage alone. The kit's bar on *xp* and *x1p*
# cells stays.
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set_dont_use $power_dont_use
unset_dont_use $hold_cells

set start_wns  [worst_slack -max -corner slow]
set start_hold [worst_slack -min -corner fast]
puts [format "power: start setup %.1f ps at slow, hold %.1f ps at fast" $start_wns $start_hold]
if {$start_wns < $power_setup_guard} {
  gate_fail "power: the start misses the setup guard of $power_setup_guard ps"
}

# ----------------------------------------------------------------------------
# Cells that stay
# ----------------------------------------------------------------------------

# Every driver of a clock net, the macros, hold cells, port buffers, ties
# and physical cells stay as they are.
set fixed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set fixed [string map {\\ {}} [[$iterm getInst] getName]] clock
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    dict set fixed $name macro
  } elseif {[regexp $power_fixed_masters [$master getName]]} {
    dict set fixed $name master
  } elseif {[regexp $power_fixed_names $name]} {
    dict set fixed $name name
  }
}

# The cells between the interface ports and their registers, the
# registers among them, stay too, so that the block's timing views keep
# the boundary of release 1.1.
set inputs [get_ports $power_fixed_inputs]
set outputs [get_ports $power_fixed_outputs]
foreach inst [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
  dict set fixed [get_full_name $inst] port
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Each cell may grow to its right up to the next cell, macro halo or row
# end, so that its origin stays and no neighbour moves.
set row_height_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set occupants [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  set bottom [$box yMin]
  set top [$box yMax]
  if {[[$inst getMaster] isBlock] && [set halo [$inst getHalo]] ne "NULL"} {
    set left [expr {$left - [$halo xMin]}]
    set right [expr {$right + [$halo xMax]}]
    set bottom [expr {$bottom - [$halo yMin]}]
    set top [expr {$top + [$halo yMax]}]
  }
  for {set y [expr {$bottom - $bottom % $row_height_dbu}]} {$y < $top} {incr y $row_height_dbu} {
    dict lappend occupants $y [list $left $right [$inst getName]]
  }
}
set row_end [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_end [$box yMin] [$box xMax]
}
set room [dict create]
dict for {y entries} $occupants {
  set entries [lsort -integer -index 0 $entries]
  set end [expr {[dict exists $row_end $y] ? [dict get $row_end $y] : 0}]
  for {set index 0} {$index < [llength $entries]} {incr index} {
    lassign [lindex $entries $index] left right name
    set next [expr {$index + 1 < [llength $entries] ? [lindex $entries $index+1 0] : $end}]
    dict set room [string map {\\ {}} $name] [expr {max(0, $next - $right)}]
  }
}

# ----------------------------------------------------------------------------
# Choices of each cell
# ----------------------------------------------------------------------------

proc master_parts {name} {
  if {[regexp {^(.+?)x(\d+p\d+|\d+|p\d+)(f|DC)?_ASAP7_75t_(L|SL|R)$} $name -> base drive suffix flavour]} {
    return [list $base [string map {p .} [regsub {^p} $drive 0p]] $flavour]
  }
  return ""
}

set vt_rank [dict create SL 0 L 1 R 2]

# Masters by function, among those that the stage may use
set family [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set parts [master_parts $name]
    if {$parts eq "" || [llength [get_lib_cells -quiet $name]] == 0} {
      continue
    }
    if {[get_property [lindex [get_lib_cells $name] 0] dont_use]} {
      continue
    }
    dict lappend family [lindex $parts 0] [list $name [lindex $parts 1] [lindex $parts 2] [$master getWidth]]
  }
}

# A choice is a master of the same function, no stronger, on no lower
# threshold voltage, and no wider than the limit, the start cell's width
# and its free sites. Its cost is a rough delay in ps, which decides
# what a cell may take for the slack that it has.
proc choices {current kind limit} {
  global db family vt_rank power_vt_step_cost power_drive_step_cost
  set parts [master_parts $current]
  if {$parts eq "" || ![dict exists $family [lindex $parts 0]]} {
    return {}
  }
  lassign $parts base drive flavour
  set flop [string match SDF* $base]
  if {($kind in {flop flop_rvt}) != $flop} {
    return {}
  }
  set width $limit
  set found {}
  foreach option [dict get $family $base] {
    lassign $option name option_drive option_flavour option_width
    if {$name eq $current || $option_drive > $drive || $option_width > $width} {
      continue
    }
    set from [dict get $vt_rank $flavour]
    set to [dict get $vt_rank $option_flavour]
    switch $kind {
      flop    { set allowed [expr {$to >= $from && $to <= [dict get $vt_rank L]}] }
      lvt     { set allowed [expr {$to > $from && $to == [dict get $vt_rank L] && $option_drive == $drive}] }
      drive   { set allowed [expr {$to == $from}] }
      flop_rvt -
      rvt     { set allowed [expr {$to > $from && $to == [dict get $vt_rank R] && $option_drive == $drive}] }
    }
    if {!$allowed} {
      continue
    }
    set cost [expr {log($drive / $option_drive) / log(2) * $power_drive_step_cost}]
    for {set rank $from} {$rank < $to} {incr rank} {
      set cost [expr {$cost + [lindex $power_vt_step_cost $rank]}]
    }
    lappend found [list $cost $name]
  }
  return [lsort -real -decreasing -index 0 $found]
}

# Worst setup slack through a cell, at its outputs, in ps. A flop also
# ends paths at its data pins, which its setup time and pin load bear on.
proc cell_slack {inst} {
  set worst ""
  set filter [expr {[string match SDF* [get_property $inst ref_name]] ? "name!=CLK" : "direction==output"}]
  foreach pin [get_pins -of_objects $inst -filter $filter] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# ----------------------------------------------------------------------------
# Hold before the moves
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] power_paths.tcl]

set hold_start [hold_ends]
puts "power: [dict size $hold_start] ends under $power_hold_guard ps of hold at the start"

set setup_start [dict create]
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $power_setup_guard \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  dict set setup_start [get_full_name [$path_end pin]] [$path_end slack]
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

set cells [dict create]
set original [dict create]
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  dict set cells $name $inst
  dict set original $name [get_property $inst ref_name]
}

proc revert {name} {
  global cells before_pass
  if {![dict exists $cells $name]} {
    return 0
  }
  set inst [dict get $cells $name]
  if {[get_property $inst ref_name] ne [dict get $before_pass $name]} {
    replace_cell $inst [dict get $before_pass $name]
    return 1
  }
  return 0
}

proc leaf_instances {path_end} {
  return [path_instances $path_end 1]
}

# Every instance in the fanin of an end, the clock tree's among them, and
# every other load of the nets in that fanin
proc cone_instances {path_end} {
  set names [dict create]
  foreach net [get_nets -quiet -of_objects [get_fanin -to [$path_end pin] -flat -trace_arcs all]] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![$pin is_top_level_port]} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  return [dict keys $names]
}

# The ends that the moves took under a guard: setup ends that lie more
# than the tolerance under their guard, or under their slack at the start
# where that was under the guard already, and hold ends under their floor
proc broken_ends {} {
  global power_setup_guard setup_start power_setup_tolerance power_port_tolerance power_hold_guard hold_start
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $power_setup_guard \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_full_name [$path_end pin]]
    set floor [expr {[dict exists $setup_start $end] ? [dict get $setup_start $end] : $power_setup_guard * 1e-12}]
    set tolerance [expr {[from_port $path_end] ? $power_port_tolerance : $power_setup_tolerance}]
    if {[$path_end slack] < $floor - $tolerance * 1e-12} {
      lappend ends $path_end
    }
  }
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $power_hold_guard \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end slack] < [hold_floor $path_end $hold_start]} {
      lappend ends $path_end
    }
  }
  return $ends
}

# Of the cells that this pass changed on a path, the one that took the
# largest step
proc costliest_change {path_end} {
  global planned before_pass cells
  set best ""
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {![dict exists $planned $name] || [get_property [dict get $cells $name] ref_name] eq [dict get $before_pass $name]} {
      continue
    }
    if {$best eq "" || [dict get $planned $name] > [dict get $planned $best]} {
      set best $name
    }
  }
  return $best
}

# The broken ends give back the pass's changes one cell a path at a time,
# the largest step first, and then every net over a slew or capacitance
# limit gives back the pass's changes on it. Ends that this cannot mend give back all of the
# pass's changes near their worst paths, then on the clock leaves of their
# registers, and last in their whole fanin. The count of broken ends left
# is returned with the cells given back.
proc give_back {} {
  global power_give_back_rounds
  set returned 0
  set reaches {costliest_change path_instances leaf_instances cone_instances}
  set level 0
  set rounds 0
  while {1} {
    set ends [broken_ends]
    if {[llength $ends] == 0} {
      set count 0
      foreach name [limit_instances] {
        incr count [revert $name]
      }
      incr returned $count
      if {$count == 0} {
        return [list $returned 0]
      }
      continue
    }
    set culprits [dict create]
    foreach path_end $ends {
      foreach name [[lindex $reaches $level] $path_end] {
        dict set culprits $name 1
      }
    }
    set count 0
    foreach name [dict keys $culprits] {
      incr count [revert $name]
    }
    incr returned $count
    incr rounds
    if {$count == 0 || ($level == 0 && $rounds >= $power_give_back_rounds)} {
      incr level
      if {$level == [llength $reaches]} {
        return [list $returned [llength $ends]]
      }
    }
  }
}

# Moves go by kind, those worth most power per cell first: flops, then
# SLVT to LVT, then smaller drives, then LVT to RVT. Each pass plans its
# moves on the slacks that it starts from and makes them together. A cell
# may spend only a share of its slack, because the cells of one path
# spend it together, and whatever breaks a guard is given back before
# the next pass, so that earlier passes keep what they won.
foreach kind $power_move_kinds {
    foreach share $power_pass_shares {
    set before_pass [dict create]
    dict for {name inst} $cells {
      dict set before_pass $name [get_property $inst ref_name]
    }
    set plan {}
    set planned [dict create]
    dict for {name inst} $cells {
      if {[dict exists $fixed $name]} {
        continue
      }
      set limit [expr {[[$db findMaster [dict get $original $name]] getWidth] + [dict get $room $name]}]
      set options [choices [get_property $inst ref_name] $kind $limit]
      if {[llength $options] == 0} {
        continue
      }
      set slack [cell_slack $inst]
      if {$slack eq ""} {
        continue
      }
      set budget [expr {($slack - $power_setup_guard) * $share}]
      foreach option $options {
        lassign $option cost master
        if {$cost <= $budget} {
          lappend plan $inst $master
          dict set planned $name $cost
          break
        }
      }
    }
    foreach {inst master} $plan {
      replace_cell $inst $master
    }
    lassign [give_back] returned left
    if {$left != 0} {
      foreach path_end [lrange [broken_ends] 0 4] {
        puts [format "power: %s left at %.1f ps" [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
      }
      dict for {name inst} $cells {
        incr returned [revert $name]
      }
      puts "power: $kind pass at share $share left ends under the guards that no change of its own is near, so all of it is given back"
    }
    puts [format "power: %-8s pass at share %.2f moved %5d cells, gave back %5d, setup %.1f ps, hold %.1f ps" \
      $kind $share [expr {[llength $plan] / 2}] $returned [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
  }
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set changes [open $build_dir/power_changes.tsv w]
set resized 0
set slvt_before 0
set slvt_after 0
dict for {name inst} $cells {
  set master [get_property $inst ref_name]
  if {[dict get $original $name] ne $master} {
    puts $changes "$name\t[dict get $original $name]\t$master"
    incr resized
  }
  incr slvt_before [string match *_SL [dict get $original $name]]
  incr slvt_after [string match *_SL $master]
}
close $changes
puts "power: $resized cells resized, SLVT cells $slvt_before before and $slvt_after after"

save_checkpoint 7_1_power_resize

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

dict for {name reason} $fixed {
  if {[dict exists $cells $name] && [get_property [dict get $cells $name] ref_name] ne [dict get $original $name]} {
    gate_fail "power: $name ($reason) was changed"
  }
}
if {$slvt_after > $slvt_before} {
  gate_fail "power: SLVT cells rose from $slvt_before to $slvt_after"
}
gate_placement
set broken [broken_ends]
if {[llength $broken] > 0} {
  set path_end [lindex $broken 0]
  gate_fail [format "power: %d ends under their guards, %s at %.1f ps" \
    [llength $broken] [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
}
