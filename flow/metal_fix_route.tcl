# ============================================================================
# metal_fix_route.tcl
# Fix nets routed on V1 to M4 among fixed wires
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_metal_fix.tcl]

foreach name {FIX_START FIX_PATCH} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

# The router reads a DEF, not the flow's checkpoint, in this session.
read_def $::env(FIX_START)
source $::env(FIX_PATCH)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Connections of the fix
# ----------------------------------------------------------------------------

foreach name $fix_nets {
  if {[$block findNet $name] ne "NULL"} {
    gate_fail "fix: net $name exists already"
  }
  odb::dbNet_create $block $name
}

set lost   [dict create]
set gained [dict create]
set fix_instances {}
foreach connection $fix_connections {
  lassign $connection instance_name pin net_name
  set inst [$block findInst $instance_name]
  if {$inst eq "NULL"} {
    gate_fail "fix: no instance $instance_name"
  }
  set iterm [$inst findITerm $pin]
  set net   [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    gate_fail "fix: no pin $instance_name/$pin or no net $net_name"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      continue
    }
    dict lappend lost [$old getName] $iterm
    $iterm disconnect
  }
  $iterm connect $net
  dict lappend gained $net_name $iterm
  lappend fix_instances $inst
}

# Every net of the fix is routed again whole: the new ones, those that
# lose a pin and those that gain one. Their old wires must lie on the
# fix's layers, which the mapping saw to when it chose the nets to read.
set fix_names [lsort -unique [concat $fix_nets [dict keys $lost] [dict keys $gained]]]

proc cut_above {name} {
  global tech
  return [[[$tech findLayer $name] getUpperLayer] getName]
}

proc held_count {wire} {
  global held_wire_layers held_cut_layers
  set count 0
  set itr   [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [cut_above [[$via getBottomLayer] getName]]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {[lsearch -exact [concat $held_wire_layers $held_cut_layers] $layer] >= 0} {
      incr count
    }
  }
  return $count
}

# The window holds every pin of the fix's nets.
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $fix_names {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && [held_count $wire] > 0} {
    gate_fail "fix: net $name has wires on held layers and cannot be routed again"
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  if {[$net getBTermCount] > 0} {
    gate_fail "fix: net $name reaches a port"
  }
  puts [format "fix: %-24s %2d pins, %s" $name [$net getITermCount] \
    [expr {[lsearch -exact $fix_nets $name] >= 0 ? "new" : ([dict exists $lost $name] ? "loses a pin" : "gains a pin")}]]
}

set margin [expr {round($fix_window_margin * $dbu)}]
set window [list [expr {round($x0) - $margin}] [expr {round($y0) - $margin}] \
                [expr {round($x1) + $margin}] [expr {round($y1) + $margin}]]
puts [format "fix: window %.2f %.2f %.2f %.2f um" {*}[lmap value $window {expr {$value / double($dbu)}}]]

proc inside_window {box} {
  global window
  lassign $window x0 y0 x1 y1
  return [expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}]
}

proc in_window {box} {
  global window
  lassign $window x0 y0 x1 y1
  return [expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}]
}

# ----------------------------------------------------------------------------
# Held wires as fixed shapes
# ----------------------------------------------------------------------------

# A wire's shapes become special boxes of its own net, which the router
# keeps and routes around. Nets with no shape in the window lose their
# wires in this session only, and every net but the fix's is marked
# special, so that the router leaves it alone.
proc freeze_wire {net wire} {
  set swire [odb::dbSWire_create $net ROUTED]
  set itr   [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  odb::dbWireShapeItr_begin $itr $wire
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
}

set frozen  0
set dropped 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[lsearch -exact $fix_names [$net getName]] >= 0} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire ne "NULL"} {
    if {[in_window [$wire getBBox]]} {
      freeze_wire $net $wire
      incr frozen
    } else {
      incr dropped
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
puts "fix: $frozen nets held as fixed shapes in the window, $dropped outside it left out"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_routing_layers -signal $fix_layers -clock $fix_layers
global_route -verbose
detailed_route \
  -bottom_routing_layer [lindex [split $fix_layers -] 0] \
  -top_routing_layer    [lindex [split $fix_layers -] 1] \
  -output_drc           [report_file 6_1_fix_route drc] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "fix route: $violations violations"
if {$violations > 0} {
  gate_fail "fix: $violations router violations on the fix's nets"
}

# Nothing of the fix may lie on a held layer.
foreach name $fix_names {
  set net  [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    gate_fail "fix: net $name has no wires after routing"
  }
  if {![inside_window [$wire getBBox]]} {
    gate_fail "fix: net $name leaves the window of fixed shapes"
  }
  set held [held_count $wire]
  if {$held > 0} {
    gate_fail "fix: net $name has $held shapes on held layers"
  }
  puts [format "fix: %-24s %8.2f um" $name [expr {[odb::dbWire_getLength $wire] / double($dbu)}]]
}

write_def $build_dir/6_1_fix_route.def
set channel [open $build_dir/6_1_fix_nets.txt w]
puts $channel [join $fix_names \n]
close $channel
