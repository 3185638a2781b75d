# ============================================================================
# power_route.tcl
# Resized cells put on the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] power_settings.tcl]

foreach name {POWER_START POWER_START_SPEF POWER_CHANGES POWER_EXTRACTOR} {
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

remove_fillers

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# Pin boxes of a master as placed at an origin in an orientation, in DBU
proc placed_pins {master orient} {
  set width [$master getWidth]
  set height [$master getHeight]
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [[$box getTechLayer] getName] $x0 $y0 $x1 $y1]
      }
    }
    dict set pins [$mterm getName] [lsort $boxes]
  }
  return $pins
}

# Whether two masters have the same size and pin shapes
proc same_pins {first second} {
  global db
  set first [$db findMaster $first]
  set second [$db findMaster $second]
  return [expr {[$first getWidth] == [$second getWidth] && [placed_pins $first R0] eq [placed_pins $second R0]}]
}

# ----------------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------------

# A net keeps its wires where every pin of a resized cell on it keeps its
# shape, as on a threshold-voltage swap. The others are counted.
proc resize {name master} {
  global block touched
  set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $name]]
  if {$inst eq "NULL"} {
    error "resized cell $name is not in the layout"
  }
  set before [placed_pins [$inst getMaster] [$inst getOrient]]
  set location [$inst getLocation]
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $master
  if {[$inst getLocation] ne $location} {
    error "$name moved when it was resized"
  }
  set after [placed_pins [$inst getMaster] [$inst getOrient]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[dict get $before $pin] ne [dict get $after $pin]} {
      dict set touched [$net getName] $net
    }
  }
}

# The incremental global route takes off the parts of the wires at the
# changed pins, and the detailed router goes on from the rest. Destroying
# the whole wires cost up to 25 ps on nets rerouted around those that stay.
proc route_touched {stage} {
  global touched signal_layers
  set clock_nets 0
  dict for {name net} $touched {
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_nets
    }
  }
  puts "power: [dict size $touched] nets with changed pin shapes, $clock_nets of them clock leaves"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           [report_file $stage drc] \
    -verbose 1
  set violations [detailed_route_num_drvs]
  puts "power route: $violations violations left"
  gate_router_report [report_file $stage drc] $violations
  set touched [dict create]
}

set start_master [dict create]
foreach inst [get_cells *] {
  dict set start_master [get_full_name $inst] [get_property $inst ref_name]
}

source [file join [file dirname [info script]] power_paths.tcl]
set hold_start [hold_ends]

# Threshold-voltage swaps keep every pin shape, so they are made before
# the incremental global route starts, which would take every net of a
# changed cell as one to route again.
set changes {}
set channel [open $::env(POWER_CHANGES) r]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name old new
  if {[dict get $start_master $name] ne $old} {
    error "$name is [dict get $start_master $name] in the layout, not $old"
  }
  lappend changes $name $old $new
}
close $channel

set touched [dict create]
set swapped 0
foreach {name old new} $changes {
  if {[same_pins $old $new]} {
    resize $name $new
    incr swapped
  }
}
if {[dict size $touched] > 0} {
  error "threshold-voltage swaps changed the pins of [dict size $touched] nets"
}

global_route -start_incremental
set resized 0
foreach {name old new} $changes {
  if {![same_pins $old $new]} {
    resize $name $new
    incr resized
  }
}
gate_placement
puts "power: $swapped cells swapped to another threshold voltage, $resized resized"
set rerouted [dict keys $touched]
route_touched 6_1_eco_route

# ----------------------------------------------------------------------------
# Slack on the new wires
# ----------------------------------------------------------------------------

# Nets routed again come out longer than in the extraction that planned
# the moves, because the wires around them stay. Ends under the route
# guard at the slow corner or under their hold floor at the fast one give
# back the changed cells near their worst paths to their start masters,
# as do the cells on nets over a slew or capacitance limit, and their
# nets are routed again.

source [file join [file dirname [info script]] power_extraction.tcl]

for {set round 1} {1} {incr round} {
  extract_final 6_1_eco_route
  set ends [find_timing_paths -path_delay max -corner slow -slack_max $power_route_guard \
              -group_path_count 1000000 -endpoint_path_count 1]
  set low_holds {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $power_hold_guard \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path_end slack] < [hold_floor $path_end $hold_start]} {
      lappend low_holds $path_end
    }
  }
  set limited [limit_instances]
  puts [format "power: round %d, setup %.1f ps at slow, %d ends under %s ps, hold %.1f ps at fast, %d ends under their floor, %d cells on nets over a limit" \
    $round [worst_slack -max -corner slow] [llength $ends] $power_route_guard \
    [worst_slack -min -corner fast] [llength $low_holds] [llength $limited]]
  if {([llength $ends] == 0 && [llength $low_holds] == 0 && [llength $limited] == 0) || $round > $power_route_rounds} {
    break
  }
  set nearby $limited
  foreach path_end $ends {
    lappend nearby {*}[path_instances $path_end]
  }
  foreach path_end $low_holds {
    lappend nearby {*}[path_instances $path_end 1]
  }
  set culprits [dict create]
  foreach name [lsort -unique $nearby] {
    if {![dict exists $start_master $name]} {
      continue
    }
    set master [get_property [get_cells [string map {[ \\[ ] \\]} $name]] ref_name]
    if {$master ne [dict get $start_master $name]} {
      dict set culprits $name $master
    }
  }
  if {[dict size $culprits] == 0} {
    break
  }
  dict for {name master} $culprits {
    if {[same_pins $master [dict get $start_master $name]]} {
      resize $name [dict get $start_master $name]
    }
  }
  global_route -start_incremental
  dict for {name master} $culprits {
    if {![same_pins $master [dict get $start_master $name]]} {
      resize $name [dict get $start_master $name]
    }
  }
  puts "power: round $round gives back [dict size $culprits] cells"
  lappend rerouted {*}[dict keys $touched]
  route_touched 6_1_eco_route
}
puts "power: [llength [lsort -unique $rerouted]] nets with changed pin shapes in all"

set channel [open [report_file 6_1_eco_route resized] w]
set kept 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  if {[dict exists $start_master $name] && [get_property $inst ref_name] ne [dict get $start_master $name]} {
    puts $channel "$name\t[dict get $start_master $name]\t[get_property $inst ref_name]"
    incr kept
  }
}
close $channel
puts "power: $kept cells keep their new master"

save_checkpoint 6_1_eco_route

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

gate_routed_nets
gate_endpoints
set wns [worst_slack -max -corner slow]
if {$wns < 0} {
  gate_fail [format "power: setup %.1f ps at slow after %d rounds" $wns $power_route_rounds]
}
set hold [worst_slack -min -corner fast]
if {$hold < 0} {
  gate_fail [format "power: hold %.1f ps at fast after %d rounds" $hold $power_route_rounds]
}
