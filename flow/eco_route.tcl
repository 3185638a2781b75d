# ============================================================================
# eco_route.tcl
# Functional patch placed and routed on the released layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

foreach name {ECO_START ECO_PATCH} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

# The start is the released 6_final database, read from its own folder.
read_db $::env(ECO_START)
constraints_setup 1
routing_setup

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The patch file sets patch, a dict of the cells to add and the register
# pins to connect anew.
source $::env(ECO_PATCH)

# Every cell of the start, with its master, to tell new and resized cells
# from the rest afterwards
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock tree and scan enable
# ----------------------------------------------------------------------------

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# Leaf nets of the tree below a clock-gate output: the nets that reach flop
# clock pins, each with the centroid of its flops
proc clock_leaves {root_net} {
  set leaves {}
  set nets [list $root_net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [centre $inst]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $sinks] > 0} {
      set x 0.0
      set y 0.0
      foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
      }
      lappend leaves [list $net [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}] [llength $sinks]]
    }
  }
  if {[llength $leaves] == 0} {
    error "no flop hangs below [$root_net getName]"
  }
  return $leaves
}

# Nets that feed flop SE pins, each with its driver's place
set scan_enable_nets {}
set seen [dict create]
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  lappend scan_enable_nets [list $net [centre [$driver getInst]]]
}
if {[llength $scan_enable_nets] == 0} {
  error "no buffered scan_en net feeds a flop"
}

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

set new_nets [dict create]
set touched  [dict create]

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# Names from the netlist carry their bus brackets escaped in the database,
# as the netlist reader stores them. A bracket left bare would read as a bus
# bit in the timer and in the parasitics.
proc database_name {name} {
  return [string map [list \[ \\\[ \] \\\]] $name]
}

proc resolve {reference} {
  global block new_nets
  switch [dict get $reference kind] {
    new {
      set name [dict get $reference net]
      if {![dict exists $new_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
          error "net $name exists already"
        }
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    pin {
      set inst [$block findInst [database_name [dict get $reference instance]]]
      if {$inst eq "NULL"} {
        error "instance [dict get $reference instance] is not in the layout"
      }
      set net [[$inst findITerm [dict get $reference pin]] getNet]
      if {$net eq "NULL"} {
        error "[dict get $reference instance]/[dict get $reference pin] has no net"
      }
      return $net
    }
    port {
      set net [[$block findBTerm [dict get $reference port]] getNet]
      if {$net eq "NULL"} {
        error "port [dict get $reference port] has no net"
      }
      return $net
    }
    default {
      error "unsupported net reference $reference"
    }
  }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# A flop becomes its SDFH scan twin under the register's own name. Its
# clock pin goes on the leaf of its stage's tree that is nearest to the
# stage's flops, and the flop starts at that leaf's centroid.
set added_flops {}
set added_cells {}
foreach cell [dict get $patch cells] {
  set name   [dict get $cell name]
  set master [dict get $cell master]
  set pins   [dict get $cell pins]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    set master SDFHx${drive}_ASAP7_75t_$flavour
  } elseif {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $master]} {
    error "$name: no ECO support for $master"
  }
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "$name: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master [database_name $name]]
  if {$inst eq "NULL"} {
    error "$name: cannot be created"
  }

  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name: $master has no pin $pin"
    }
    if {$pin eq "CLK" && [dict get $reference kind] eq "pin"} {
      set root [resolve $reference]
      set leaves [clock_leaves $root]
      set x 0.0
      set y 0.0
      set count 0
      foreach leaf $leaves {
        set x [expr {$x + [lindex $leaf 1] * [lindex $leaf 3]}]
        set y [expr {$y + [lindex $leaf 2] * [lindex $leaf 3]}]
        incr count [lindex $leaf 3]
      }
      set stage [list [expr {$x / $count}] [expr {$y / $count}]]
      set best ""
      foreach leaf $leaves {
        set gap [distance $stage [lrange $leaf 1 2]]
        if {$best eq "" || $gap < [lindex $best 0]} {
          set best [list $gap {*}$leaf]
        }
      }
      set net [lindex $best 1]
      $iterm connect $net
      touch $net
      $inst setLocation [expr {round([lindex $best 2] * $dbu)}] [expr {round([lindex $best 3] * $dbu)}]
      $inst setPlacementStatus PLACED
      continue
    }
    set net [resolve $reference]
    $iterm connect $net
    touch $net
  }

  if {[is_flop $inst]} {
    if {![$inst isPlaced]} {
      error "$name: its clock is not a clock-gate output"
    }
    lappend added_flops $inst
  } else {
    lappend added_cells $inst
  }
}

# ----------------------------------------------------------------------------
# Changed registers and dead logic
# ----------------------------------------------------------------------------

set released {}
foreach change [dict get $patch reconnect] {
  set inst [$block findInst [database_name [dict get $change instance]]]
  if {$inst eq "NULL"} {
    error "register [dict get $change instance] is not in the layout"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [resolve [dict get $change net]]
  touch [$iterm getNet]
  if {$old ne "NULL"} {
    lappend released [$old getName]
  }
}

# A net left without a load loses its driver, and the driver's inputs are
# looked at in turn. Only gates with an output can go, so tap cells and
# macros stay.
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend released [$input getName]
    }
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Gates start at the centroid of the placed pins that they connect, in a
# few passes, so that chains of new gates settle between their ends.
proc pin_centroid {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} {
        continue
      }
      set point [centre $peer]
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added_cells {
    set point [pin_centroid $inst]
    if {$point ne ""} {
      $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added_cells {
  if {![$inst isPlaced]} {
    error "[$inst getName] connects to no placed cell"
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked from its scan_in port along QN to SI, through the
# buffers and inverter pairs that repair put on some links.
proc next_in_chain {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] current inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} {
          lappend found $inst
        }
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  if {[llength $found] > 1} {
    error "[$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

proc chain_from {port} {
  global block
  set flops {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next [next_in_chain $net]
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [chain_from $scan_in_port\[$chain\]]
  if {[llength $flops] == 0} {
    error "scan chain $chain has no flop"
  }
  lappend chains $flops
}

# The clock-gate output above each flop, through the tree's buffers
set roots [dict create]
proc clock_root {inst} {
  global roots
  set name [$inst getName]
  if {[dict exists $roots $name]} {
    return [dict get $roots $name]
  }
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set root [$net getName]
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      set root [[$driver getInst] getName]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set roots $name $root
  return $root
}

# Each new flop goes between the two chain neighbours where it adds the
# least wire, and a link beside a flop of its own clock branch is
# preferred, as in the first stitch. Chains take one new flop each in
# turn, so that they stay within one flop of each other.
set branch_penalty 20.0
set chain_places {}
foreach flops $chains {
  set places {}
  foreach flop $flops {
    lappend places [centre $flop]
  }
  lappend chain_places $places
}
set candidates {}
foreach inst $added_flops {
  set point [centre $inst]
  set root [clock_root $inst]
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set places [lindex $chain_places $chain]
    set best ""
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      set a [lindex $flops $index]
      set b [lindex $flops [expr {$index + 1}]]
      set place_a [lindex $places $index]
      set place_b [lindex $places [expr {$index + 1}]]
      set cost [expr {[distance $place_a $point] + [distance $point $place_b] \
                      - [distance $place_a $place_b]}]
      if {[clock_root $a] ne $root && [clock_root $b] ne $root} {
        set cost [expr {$cost + $branch_penalty}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index]
      }
    }
    if {$best ne ""} {
      lappend candidates [list [lindex $best 0] [$inst getName] $chain [lindex $best 1]]
    }
  }
}

# Chains take one new flop each, so that they stay within one flop of
# each other. A greedy choice by cost is improved by swapping the chains
# of two flops while that lowers the total.
if {[llength $added_flops] > $scan_chains} {
  error "scan stitch: [llength $added_flops] new flops for $scan_chains chains"
}
set options [dict create]
foreach candidate $candidates {
  lassign $candidate cost name chain index
  dict set options $name $chain [list $cost $index]
}
set assigned [dict create]
set taken [dict create]
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate cost name chain index
  if {[dict exists $assigned $name] || [dict exists $taken $chain]} {
    continue
  }
  dict set assigned $name $chain
  dict set taken $chain $name
}
set names [dict keys $assigned]
set improved 1
while {$improved} {
  set improved 0
  foreach first $names {
    foreach second $names {
      if {$first eq $second} {
        continue
      }
      set chain_first  [dict get $assigned $first]
      set chain_second [dict get $assigned $second]
      set now [expr {[lindex [dict get $options $first $chain_first] 0] + [lindex [dict get $options $second $chain_second] 0]}]
      set swapped [expr {[lindex [dict get $options $first $chain_second] 0] + [lindex [dict get $options $second $chain_first] 0]}]
      if {$swapped < $now - 1e-6} {
        dict set assigned $first $chain_second
        dict set assigned $second $chain_first
        set improved 1
      }
    }
  }
}
set insertions {}
dict for {name chain} $assigned {
  lassign [dict get $options $name $chain] cost index
  lappend insertions [list $chain $index $name $cost]
}

# Links are cut from the end of each chain first, so that indices hold.
foreach insertion [lsort -integer -decreasing -index 1 $insertions] {
  lassign $insertion chain index name cost
  set flops [lindex $chains $chain]
  set a [lindex $flops $index]
  set b [lindex $flops [expr {$index + 1}]]
  set inst [$block findInst $name]
  set input [$b findITerm SI]
  set link [$input getNet]
  $input disconnect
  [$inst findITerm SI] connect $link
  $input connect [[$inst findITerm QN] getNet]
  touch $link
  touch [[$inst findITerm QN] getNet]
  set chains [lreplace $chains $chain $chain [linsert $flops [expr {$index + 1}] $inst]]
  puts [format "scan stitch: %s into chain %d between %s and %s, %.1f um added" \
    $name $chain [$a getName] [$b getName] $cost]
}

# Scan enable from the nearest buffered scan_en net
foreach inst $added_flops {
  set point [centre $inst]
  set best ""
  foreach entry $scan_enable_nets {
    set gap [distance $point [lindex $entry 1]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap [lindex $entry 0]]
    }
  }
  [$inst findITerm SE] connect [lindex $best 1]
  touch [lindex $best 1]
}

set lengths {}
foreach flops $chains {
  lappend lengths [llength $flops]
}
puts "scan stitch: chain lengths $lengths"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the new cells move. Every start cell is locked while the rows are
# legalized, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
gate_placement

foreach inst [concat $added_flops $added_cells] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted 0
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: [llength $added_flops] flops and [llength $added_cells] gates added,\
  [llength $removed] gates removed, $rerouted nets routed again"
foreach entry $removed {
  puts "ECO: removed $entry"
}

global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc           [report_file 6_1_eco_route drc] \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO route: $violations violations left"

save_checkpoint 6_1_eco_route

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

gate_router_report [report_file 6_1_eco_route drc] $violations
gate_routed_nets
gate_endpoints
