# ============================================================================
# spare_cells.tcl
# Spare gate groups for a later metal-only fix
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_2_stitch

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_of {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Group and grid
# ----------------------------------------------------------------------------

# One group is the tie cell, then the gates, then the flops, in one row.
set group {}
lappend group [master_of $spare_tie]
foreach {name count} [concat $spare_gates $spare_flops] {
  for {set i 0} {$i < $count} {incr i} {
    lappend group [master_of $name]
  }
}
set group_area  0.0
set group_width 0
foreach master $group {
  set group_area  [expr {$group_area + [area_of $master]}]
  incr group_width [$master getWidth]
}

# Standard-cell area of the function, and the row area open to it
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + [area_of $master]}]
  }
}
set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

# The pitch that puts the wanted share of cells on a square grid over
# the rows
set wanted [expr {$spare_share * $cell_area / $group_area}]
set pitch  [expr {sqrt($row_area / $wanted)}]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# A point takes a group where it falls on a row piece that holds the
# whole group, moved west where the group would overrun the piece's end.
# Detailed placement then legalizes it among the placed cells.
set core [$block getCoreArea]
set clock_net [[$block findBTerm core_clk] getNet]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set placed {}
set report [open [report_file 3_2_spare groups] w]
puts $report [format "%-12s %10s %10s %s" group "x um" "y um" pass]

proc place_group {x y pass} {
  global block rows row_step site_step group group_width spare_prefix spare_flops
  global clock_net placed report dbu

  set home {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y <= $y && $y - $row_y < $row_step
        && $row_x0 <= $x && $x < $row_x1 && $row_x1 - $row_x0 >= $group_width} {
      set home $row
      break
    }
  }
  if {$home eq ""} {
    return 0
  }
  set name ${spare_prefix}_[llength $placed]
  set start [expr {min($x, $row_x1 - $group_width)}]
  set cell_x [expr {$row_x0 + ($start - $row_x0) / $site_step * $site_step}]
  lappend placed [list [expr {$cell_x + $group_width / 2}] $row_y]

  set tie_net {}
  set index 0
  foreach master $group {
    set inst [odb::dbInst_create $block $master ${name}_$index]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    incr cell_x [$master getWidth]
    incr index
    if {$tie_net eq ""} {
      set tie_net [odb::dbNet_create $block ${name}_tie]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      continue
    }

    # Inputs on the tie, the clock pin on core_clk. The gates are held
    # from repair, the flops left to the tree builder, which stops on a
    # held sink.
    set is_flop [expr {[lsearch -exact $spare_flops [$master getName]] >= 0}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      if {[$mterm getSigType] eq "CLOCK" || ($is_flop && [$mterm getName] eq "CLK")} {
        [$inst findITerm [$mterm getName]] connect $clock_net
      } else {
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
    }
    if {!$is_flop} {
      $inst setDoNotTouch 1
    }
  }
  puts $report [format "%-12s %10.2f %10.2f %d" $name [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] $pass]
  return 1
}

# The square grid first
set step [expr {round($pitch * $dbu)}]
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    place_group $x $y 1
  }
}
set grid_groups [llength $placed]

# The grid points of the bank and table channels mostly fall on the
# macros, so the registers there would have no group near. A point of a
# grid three times finer takes a group where no group is within one and a
# half pitches, the farthest that a cell between grid points can be.
set fine [expr {$step / 3}]
for {set y [expr {[$core yMin] + $fine / 2}]} {$y < [$core yMax]} {incr y $fine} {
  for {set x [expr {[$core xMin] + $fine / 2}]} {$x < [$core xMax]} {incr x $fine} {
    set near 0
    foreach centre $placed {
      lassign $centre centre_x centre_y
      if {abs($centre_x - $x) + abs($centre_y - $y) <= 1.5 * $step} {
        set near 1
        break
      }
    }
    if {!$near} {
      place_group $x $y 2
    }
  }
}
set groups [llength $placed]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set mix {}
foreach {name count} [concat [list $spare_tie 1] $spare_gates $spare_flops] {
  lappend mix "$count $name"
}
puts $report ""
puts $report [format "%-28s %10d" "groups on the grid" $grid_groups]
puts $report [format "%-28s %10d" "groups" $groups]
puts $report [format "%-28s %10d" "cells" [expr {$groups * [llength $group]}]]
puts $report [format "%-28s %10.2f um" "grid pitch" $pitch]
puts $report [format "%-28s %10.3f um2" "group area" $group_area]
puts $report [format "%-28s %10.1f um2" "spare area" [expr {$groups * $group_area}]]
puts $report [format "%-28s %10.1f um2" "cell area at this stage" $cell_area]
puts $report [format "%-28s %10.2f %%" "spare share of cell area" [expr {100.0 * $groups * $group_area / $cell_area}]]
puts $report "group: [join $mix {, }]"
close $report

if {$groups == 0} {
  gate_fail "spare cells: no grid point took a group"
}
puts "spare cells: $groups groups at a pitch of [format %.2f $pitch] um"

save_checkpoint 3_2_spare
