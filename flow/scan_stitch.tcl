# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_checkpoint 3_1_gpl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]__$pin]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops and synchronizer stages
# ----------------------------------------------------------------------------

# Each flop is listed with its place and its clock branch, the net on its
# clock pin: core_clk itself or the output of a clock gate.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      [[[$inst findITerm CLK] getNet] getName]]
  }
}

# A flop that samples core_rst_n, through buffers only, is a synchronizer's
# first stage. A chain must not end on one, because its output is then a
# path from an asynchronous input to a port.
set first_stages [dict create]
foreach name [registers_behind_port core_rst_n] {
  dict set first_stages $name 1
}
if {[dict size $first_stages] == 0} {
  error "no flop samples core_rst_n"
}

# ============================================================================
# Chain order
# ============================================================================

# Chain k takes the k-th band of flops from the south, by count, so that
# chains are balanced within one flop. Each band is walked west to east in
# columns, up one column and down the next, from scan_in on the west side
# of the south edge towards scan_out on the east side. Within a column the
# flops of one clock branch follow each other, because a hop between
# branches is where the tree's skew meets the hold check.
set count [llength $flops]
set base  [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
set by_y  [lsort -real -index 2 $flops]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set size [expr {$base + ($chain < $extra ? 1 : 0)}]
  set band [lrange $by_y $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]

  # Columns, and the mean height of each branch within a column
  set columns [dict create]
  foreach flop $band {
    lassign $flop inst x y branch
    set column [expr {int(floor($x / $scan_column_width))}]
    set direction [expr {$column % 2 ? -1 : 1}]
    dict lappend columns $column [list $inst [expr {$direction * $y}] $branch]
  }

  set ordered {}
  foreach column [lsort -integer [dict keys $columns]] {
    set members [dict get $columns $column]
    set heights [dict create]
    foreach member $members {
      lassign $member inst key branch
      dict lappend heights $branch $key
    }
    set branches {}
    dict for {branch keys} $heights {
      lappend branches [list $branch [expr {[tcl::mathop::+ {*}$keys] / [llength $keys]}]]
    }
    foreach entry [lsort -real -index 1 $branches] {
      set branch [lindex $entry 0]
      set group [lsearch -all -inline -exact -index 2 $members $branch]
      foreach member [lsort -real -index 1 $group] {
        lappend ordered [lindex $member 0]
      }
    }
  }

  if {[dict exists $first_stages [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [lindex $ordered end] [lindex $ordered end-1]]
  }
  lappend chains $ordered
}

# ============================================================================
# Stitch
# ============================================================================

set report [open [report_file 3_2_stitch chains] w]
puts $report [format "%-6s %6s %10s  %-40s %s" chain flops "wire um" first last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set ordered [lindex $chains $chain]

  # scan_in to the first flop
  [[lindex $ordered 0] findITerm SI] connect [port_net $scan_in_port\[$chain\]]

  # QN of each flop to SI of the next
  set wire 0.0
  set previous ""
  foreach inst $ordered {
    if {$previous ne ""} {
      [$inst findITerm SI] connect [output_net $previous QN]
      set a [$previous getLocation]
      set b [$inst getLocation]
      set wire [expr {$wire + (abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($dbu)}]
    }
    set previous $inst
  }

  # The last flop drives scan_out through the buffer that held it low, or
  # through a new one where a tie cell drove the port directly.
  set out_net [port_net $scan_out_port\[$chain\]]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set last_net [output_net $previous QN]
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $last_net
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $out_net} {
          $iterm disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $out_net
  }

  puts $report [format "%-6d %6d %10.1f  %-40s %s" $chain [llength $ordered] $wire \
    [[lindex $ordered 0] getName] [$previous getName]]
}
close $report

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0} {
        set used 1
      }
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

global_connect

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 3_2_stitch
