# ============================================================================
# report_table_paths.tcl
# Weight paths from the table pairs and channel routing use
# ============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

load_checkpoint 6_final

# The flow's own extraction unless TABLE_SPEF names another, such as the
# sign-off's. Both corners read the same file, as in the finish stage.
set spef $build_dir/6_final.spef
if {[info exists ::env(TABLE_SPEF)] && $::env(TABLE_SPEF) ne ""} {
  set spef $::env(TABLE_SPEF)
}
if {![file exists $spef]} {
  error "no parasitics file $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
set slow [lindex $corners 0]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ============================================================================
# Table pairs and their registers
# ============================================================================

# A pair is named by its owner, the hierarchy above u_weights: the row
# stage or one lane. Names are read without the escapes on brackets.
set owners  [dict create]
set outputs [dict create]
set weights [dict create]
foreach inst [$block getInsts] {
  set name   [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[$master getName] eq $table_master} {
    if {![regexp {^(.*)u_weights\.u_(b|bd)_macro\.} $name -> owner]} {
      error "table $name is not inside a u_weights pair"
    }
    dict lappend owners $owner $inst
    continue
  }
  if {![$master isSequential]} {
    continue
  }
  if {[regexp {^(.*)u_weights\.(b|bd)\[\d+\]} $name -> owner]} {
    dict lappend outputs $owner [sta::db_inst_to_sta $inst]
  } elseif {[regexp {^(.*)weight_(b|bd)\[\d+\]\[\d+\]} $name -> owner]} {
    dict lappend weights $owner [sta::db_inst_to_sta $inst]
  }
}
if {[dict size $owners] == 0} {
  error "the layout holds no $table_master pair"
}

proc owner_label {owner} {
  if {[regexp {^g_lane\[(\d+)\]} $owner -> lane]} {
    return "lane $lane"
  }
  return [string map {_ " "} [regsub {^u_} [string trimright $owner .] ""]]
}

# Mean location of an instance group, each instance at the mean of its
# connected signal pins, so that a macro stands at its pin edge
proc centre {instances} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $instances {
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no placed pin among [llength $instances] instances"
  }
  return [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no location for [get_full_name $pin]"
  }
  return [list [microns $x] [microns $y]]
}

# Worst setup path between two groups at the slow corner, with the distance
# between the groups' centres, the Manhattan distance from the path's
# start pin to its end pin, the sum of its pin-to-pin hops, the cells
# between start and end and the largest fanout on the way. An empty end
# group takes every endpoint.
proc path_row {label from to} {
  global slow details
  set ends [expr {[llength $to] > 0 ? [list -to $to] : {}}]
  set path [find_timing_paths -from $from {*}$ends -path_delay max -corner $slow]
  if {[llength $path] == 0} {
    error "$label: no setup path"
  }

  set pins [lmap point [get_property $path points] {get_property $point pin}]
  set hops 0.0
  set drivers 0
  set fanout 0
  set previous ""
  foreach pin $pins {
    lassign [pin_location $pin] x y
    if {$previous ne ""} {
      lassign $previous last_x last_y
      set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set previous [list $x $y]
    if {[$pin is_driver]} {
      set net [sta::sta_to_db_net [$pin net]]
      set fanout [expr {max($fanout, [$net getITermCount] + [$net getBTermCount] - 1)}]
      incr drivers
    }
  }
  lassign [pin_location [lindex $pins 0]] start_x start_y
  lassign [pin_location [lindex $pins end]] end_x end_y
  set reach [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]

  lassign [centre $from] from_x from_y
  if {[llength $to] > 0} {
    lassign [centre $to] to_x to_y
    set apart [format "%.1f" [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
  } else {
    set apart --
  }

  with_output_to_variable text {
    report_checks -from $from {*}$ends -path_delay max -corner $slow \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  append details "$label\n$text\n"

  # The start's own output is a driver but no cell of the path.
  return [format "%-28s %8.1f %8s %8.1f %8.1f %6d %6d" $label \
    [get_property $path slack] $apart $reach $hops [expr {$drivers - 1}] $fanout]
}

# ============================================================================
# Worst paths of each pair at the slow corner
# ============================================================================

# Two steps per pair: from the macros to the output registers that capture
# their read data, and from those to the owner's weight registers. The row
# stage has no weight registers, because its multipliers take the table
# output directly, so its second step ends wherever the output goes.
set details {}
set step_rows {}
set places {}
foreach owner [lsort [dict keys $owners]] {
  set label [owner_label $owner]
  if {![dict exists $outputs $owner]} {
    error "no output registers found for the table pair of $label"
  }
  set macros [lmap inst [dict get $owners $owner] {sta::db_inst_to_sta $inst}]
  set captures [dict get $outputs $owner]
  lappend step_rows [path_row "$label, read to outputs" $macros $captures]
  set where [format "%-12s %16s %16s" $label \
    [format "(%.1f %.1f)" {*}[centre $macros]] [format "(%.1f %.1f)" {*}[centre $captures]]]
  if {[dict exists $weights $owner]} {
    set held [dict get $weights $owner]
    lappend step_rows [path_row "$label, outputs to weights" $captures $held]
    lappend step_rows [path_row "$label, weights onward" $held {}]
    append where [format " %16s" [format "(%.1f %.1f)" {*}[centre $held]]]
  } else {
    lappend step_rows [path_row "$label, outputs onward" $captures {}]
    append where [format " %16s" --]
  }
  lappend places $where
}

set paths_text "setup at the $slow corner, SDC $::env(SDC), parasitics $spef\n"
append paths_text [format "block worst setup slack %.1f ps\n\n" [worst_slack -max -corner $slow]]
append paths_text [format "%-28s %8s %8s %8s %8s %6s %6s\n" \
  step slack_ps apart_um reach_um hops_um cells fanout]
append paths_text [join $step_rows \n]
append paths_text "\n\nmean pin location, um\n\n"
append paths_text [format "%-12s %16s %16s %16s\n" pair macros outputs weights]
append paths_text [join $places \n]
append paths_text "\n"

# ============================================================================
# Channels between facing macros
# ============================================================================

# A channel is the gap between the two macros of a pair that stand side by
# side: a store row's two banks, or a table pair. Pairs whose channels line
# up in x form a column, which is listed as a whole as well. The area over
# each table of those pairs is listed too, where only the layers above the
# macro's obstructions can be used.
set store_pairs [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] getName] eq $bank_master
      && [regexp $bank_name_pattern $name -> row set]} {
    dict lappend store_pairs "store row $row" $inst
  }
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc gap_between {pair} {
  lassign [lsort -integer -index 0 [lmap inst $pair {box_of $inst}]] a b
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 <= $ax1 || $y1 <= $y0} {
    return {}
  }
  return [list $ax1 $y0 $bx0 $y1]
}

set regions {}
set over_tables {}
foreach label [lsort [dict keys $store_pairs]] {
  set pair [dict get $store_pairs $label]
  set gap [gap_between $pair]
  if {[llength $pair] != 2 || $gap eq ""} {
    error "$label: the banks do not stand side by side"
  }
  lappend regions $label $gap
}
foreach owner [lsort [dict keys $owners]] {
  set pair [dict get $owners $owner]
  if {[llength $pair] != 2} {
    error "[owner_label $owner] has [llength $pair] tables, not two"
  }
  set gap [gap_between $pair]
  if {$gap eq ""} {
    continue
  }
  lappend regions "[owner_label $owner] pair" $gap
  foreach inst $pair {
    regexp {u_(b|bd)_macro\.} [$inst getName] -> table
    lappend over_tables "over [owner_label $owner] [dict get {b B bd B'} $table]" [box_of $inst]
  }
}

set columns [dict create]
foreach {label gap} $regions {
  lassign $gap x0 y0 x1 y1
  dict lappend columns "$x0 $x1" $gap
}
dict for {span gaps} $columns {
  if {[llength $gaps] < 2} {
    continue
  }
  lassign $span x0 x1
  set y0 [tcl::mathfunc::min {*}[lmap gap $gaps {lindex $gap 1}]]
  set y1 [tcl::mathfunc::max {*}[lmap gap $gaps {lindex $gap 3}]]
  set side [expr {$x0 > [[$block getCoreArea] xCenter] ? "east" : "west"}]
  lappend regions "$side column" [list $x0 $y0 $x1 $y1]
}
set regions [concat $regions $over_tables]

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

lassign [split $signal_layers -] first_layer last_layer
set tech [ord::get_db_tech]
set first_level [[$tech findLayer $first_layer] getRoutingLevel]
set last_level  [[$tech findLayer $last_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $first_level
      && [$layer getRoutingLevel] <= $last_level} {
    lappend layers $layer
  }
}
set layer_names [lmap layer $layers {$layer getName}]

# Supply wires and the macros' obstructions, by layer
set blockages [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend blockages [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $layer_names} {
      continue
    }
    set rect [$box getBox]
    $transform apply $rect
    dict lappend blockages [$layer getName] \
      [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

# ----------------------------------------------------------------------------
# Free track length
# ----------------------------------------------------------------------------

# Length of the union of intervals
proc covered {intervals} {
  set total 0
  set reach ""
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$reach eq "" || $low > $reach} {
      set total [expr {$total + $high - $low}]
      set reach $high
    } elseif {$high > $reach} {
      set total [expr {$total + $high - $reach}]
      set reach $high
    }
  }
  return $total
}

# Length of the layer's tracks inside the rectangle, less what the given
# blockages cover, each bloated by half the layer's width and its spacing.
# A track on the low edge belongs to the rectangle, one on the high edge
# does not, so that tiles share no track.
proc free_track_length {layer rect boxes} {
  global block
  lassign $rect x0 y0 x1 y1
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "layer [$layer getName] has no tracks"
  }
  set bloat [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set lines [$grid getGridX]
    lassign [list $x0 $x1 $y0 $y1] first last low high
  } else {
    set lines [$grid getGridY]
    lassign [list $y0 $y1 $x0 $x1] first last low high
  }
  set free 0
  foreach line $lines {
    if {$line < $first || $line >= $last} {
      continue
    }
    set blocked {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$vertical} {
        lassign [list $bx0 $bx1 $by0 $by1] across_low across_high along_low along_high
      } else {
        lassign [list $by0 $by1 $bx0 $bx1] across_low across_high along_low along_high
      }
      if {$line <= $across_low - $bloat || $line >= $across_high + $bloat} {
        continue
      }
      set from [expr {max($low, $along_low)}]
      set to   [expr {min($high, $along_high)}]
      if {$to > $from} {
        lappend blocked [list $from $to]
      }
    }
    set free [expr {$free + ($high - $low) - [covered $blocked]}]
  }
  return $free
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Each area is cut into tiles of about one macro grid step on a side, to
# find its tightest spot as well as its mean.
set tile_edge [expr {round($macro_grid_y * $dbu)}]
set tilings  [dict create]
set capacity [dict create]
set tracks   [dict create]
set used     [dict create]
foreach {label rect} $regions {
  lassign $rect x0 y0 x1 y1
  set columns [expr {max(1, round(($x1 - $x0) / double($tile_edge)))}]
  set rows    [expr {max(1, round(($y1 - $y0) / double($tile_edge)))}]
  dict set tilings $label [list $columns $rows]
  foreach layer $layers {
    set name [$layer getName]
    set near {}
    if {[dict exists $blockages $name]} {
      foreach box [dict get $blockages $name] {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 >= $x0 - $tile_edge && $bx0 <= $x1 + $tile_edge
            && $by1 >= $y0 - $tile_edge && $by0 <= $y1 + $tile_edge} {
          lappend near $box
        }
      }
    }
    for {set i 0} {$i < $columns} {incr i} {
      for {set j 0} {$j < $rows} {incr j} {
        set tile [list \
          [expr {$x0 + ($x1 - $x0) * $i / $columns}] [expr {$y0 + ($y1 - $y0) * $j / $rows}] \
          [expr {$x0 + ($x1 - $x0) * ($i + 1) / $columns}] [expr {$y0 + ($y1 - $y0) * ($j + 1) / $rows}]]
        dict set capacity $label $i $j $name [free_track_length $layer $tile $near]
        dict set tracks $label $i $j $name [free_track_length $layer $tile {}]
        dict set used $label $i $j $name 0
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Routed wire
# ----------------------------------------------------------------------------

# Signal and clock wire on each layer, net by net, for the nets whose wires
# reach into an area. A wire that runs across the layer's direction counts
# with its length too.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    continue
  }
  set near {}
  foreach {label rect} $regions {
    lassign $rect x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend near $label $rect
    }
  }
  if {[llength $near] == 0} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layer_names} {
      continue
    }
    set sx0 [$shape xMin]
    set sy0 [$shape yMin]
    set sx1 [$shape xMax]
    set sy1 [$shape yMax]
    foreach {label rect} $near {
      lassign $rect x0 y0 x1 y1
      if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
        continue
      }
      lassign [dict get $tilings $label] columns rows
      set width  [expr {($x1 - $x0) / double($columns)}]
      set height [expr {($y1 - $y0) / double($rows)}]
      set first_i [expr {max(0, int(($sx0 - $x0) / $width))}]
      set last_i  [expr {min($columns - 1, int(($sx1 - $x0) / $width))}]
      set first_j [expr {max(0, int(($sy0 - $y0) / $height))}]
      set last_j  [expr {min($rows - 1, int(($sy1 - $y0) / $height))}]
      for {set i $first_i} {$i <= $last_i} {incr i} {
        set dx [expr {min($sx1, $x0 + ($i + 1) * $width) - max($sx0, $x0 + $i * $width)}]
        if {$dx <= 0} {
          continue
        }
        for {set j $first_j} {$j <= $last_j} {incr j} {
          set dy [expr {min($sy1, $y0 + ($j + 1) * $height) - max($sy0, $y0 + $j * $height)}]
          if {$dy > 0} {
            dict set used $label $i $j $layer \
              [expr {[dict get $used $label $i $j $layer] + max($dx, $dy)}]
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Use by area and layer
# ----------------------------------------------------------------------------

proc percent {wire free} {
  if {$free <= 0} {
    return [format " %6s" --]
  }
  return [format " %6.1f" [expr {100.0 * $wire / $free}]]
}

set channels_text "routing use, percent of the free track length, on $first_layer to $last_layer;\n"
append channels_text "peak is the highest total of any tile of about [format %.2f $macro_grid_y] um,\n"
append channels_text "layer peak the highest share of one layer in any tile, where at least half its tracks are free\n\n"
append channels_text [format "%-16s %-29s" area "corners um"]
foreach name $layer_names {
  append channels_text [format " %6s" $name]
}
append channels_text [format " %6s %6s %9s\n" total peak "layer peak"]
foreach {label rect} $regions {
  lassign [dict get $tilings $label] columns rows
  set area_used [dict create]
  set area_free [dict create]
  foreach name $layer_names {
    dict set area_used $name 0
    dict set area_free $name 0
  }
  set peak 0.0
  set layer_peak 0.0
  set peak_layer --
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set tile_used 0
      set tile_free 0
      foreach name $layer_names {
        set wire [dict get $used $label $i $j $name]
        set free [dict get $capacity $label $i $j $name]
        # A layer whose tracks in the tile are mostly blocked gives no
        # meaningful share of its own.
        if {$free > 0 && 2 * $free >= [dict get $tracks $label $i $j $name]
            && 100.0 * $wire / $free > $layer_peak} {
          set layer_peak [expr {100.0 * $wire / $free}]
          set peak_layer $name
        }
        dict set area_used $name [expr {[dict get $area_used $name] + $wire}]
        dict set area_free $name [expr {[dict get $area_free $name] + $free}]
        set tile_used [expr {$tile_used + $wire}]
        set tile_free [expr {$tile_free + $free}]
      }
      if {$tile_free > 0} {
        set peak [expr {max($peak, 100.0 * $tile_used / $tile_free)}]
      }
    }
  }
  lassign $rect x0 y0 x1 y1
  append channels_text [format "%-16s %-29s" $label [format "(%.1f %.1f) (%.1f %.1f)" \
    [microns $x0] [microns $y0] [microns $x1] [microns $y1]]]
  foreach name $layer_names {
    append channels_text [percent [dict get $area_used $name] [dict get $area_free $name]]
  }
  set total_used [tcl::mathop::+ {*}[dict values $area_used]]
  set total_free [tcl::mathop::+ {*}[dict values $area_free]]
  append channels_text [percent $total_used $total_free]
  append channels_text [format " %6.1f %6.1f %s\n" $peak $layer_peak $peak_layer]
}

# ============================================================================
# Report
# ============================================================================

set channel [open [report_file 6_final table_paths] w]
puts $channel $paths_text
puts $channel $channels_text
close $channel

set channel [open [report_file 6_final table_path_details] w]
puts $channel $details
close $channel
