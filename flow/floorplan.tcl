# ============================================================================
# floorplan.tcl
# Outline, macro placement, pins, taps and blockages
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(NETLIST)
link_design $design_top
timing_setup

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# ============================================================================
# Outline
# ============================================================================

# Standard-cell area after scan conversion: each flop is counted at the
# size of its SDFH twin, which the scan swap puts in its place.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline is fixed since RTL freeze. The sum above still gives the
# starting utilization that the outline report and the floorplan check read.
set core_area   [expr {($cell_area + $macro_area) / $target_util}]
if {[info exists frozen_core_width]} {
  set core_width  $frozen_core_width
  set core_height $frozen_core_height
} else {
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $place_site
source $platform_dir/openRoad/make_tracks.tcl
routing_setup

set outline [open [report_file 2_1_floorplan outline] w]
puts $outline [format "%-26s %10.1f um2" "cell area after scan" $cell_area]
puts $outline [format "%-26s %10d" "flops counted as SDFH" $flop_count]
puts $outline [format "%-26s %10.1f um2" "macro area" $macro_area]
puts $outline [format "%-26s %10.3f um" "core width" $core_width]
puts $outline [format "%-26s %10.3f um" "core height" $core_height]
puts $outline [format "%-26s %10.1f um2" "core area" [expr {$core_width * $core_height}]]
puts $outline [format "%-26s %10.3f um" "die width" $die_width]
puts $outline [format "%-26s %10.3f um" "die height" $die_height]
puts $outline [format "%-26s %10.2f %%" "starting utilization" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "%-26s %10.4f" "aspect ratio" [expr {$core_width / $core_height}]]
close $outline

# ============================================================================
# Macros
# ============================================================================

# Names are read without the escapes that the netlist puts on brackets.
set banks  [dict create]
set tables [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [string map {\\ ""} [$inst getName]]
  if {$master eq $bank_master} {
    if {![regexp $bank_name_pattern $name -> row set]} {
      error "store bank $name does not match $bank_name_pattern"
    }
    dict set banks [lindex {A B} $set]$row $inst
  } elseif {$master eq $table_master} {
    if {[regexp $row_table_pattern $name -> table]} {
      dict set tables row/$table $inst
    } elseif {[regexp $lane_table_pattern $name -> lane table]} {
      dict set tables lane$lane/$table $inst
    } else {
      error "weight table $name matches neither owner pattern"
    }
  }
}
if {[dict size $banks] != 8} {
  error "expected 8 store banks, found [dict size $banks]"
}
set lanes [llength [lsort -unique [lmap key [dict keys $tables lane*] {lindex [split $key /] 0}]]]
if {[dict size $tables] != 2 * ($lanes + 1)} {
  error "expected [expr {2 * ($lanes + 1)}] weight tables, found [dict size $tables]"
}

proc place_fixed {inst x y orientation} {
  global macro_halo
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set halo [to_dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] \
               [expr {[$master getHeight] / double($dbu)}]]
}

lassign [master_size [dict get $banks A0]] bank_width bank_height
lassign [master_size [dict get $tables row/b]] table_width table_height

# ----------------------------------------------------------------------------
# North band
# ----------------------------------------------------------------------------

# Pair i holds row i: A_i mirrored with its pins east, B_i with its pins
# west, and the channel between them. Pairs stand back to back, where no
# pins are, a gap apart that clears the spacing of their M4 obstructions
# and leaves no row. A band that would leave rows too short for taps at
# its ends goes to the west edge.
set pair_width [expr {2 * $bank_width + $channel_width}]
set band_width [expr {4 * $pair_width + 3 * $back_gap}]
set band_side  [expr {($core_width - $band_width) / 2}]
if {$band_side >= $band_side_min} {
  set band_x [snap [expr {$core_x0 + $band_side}] $core_x0 $site_width]
} else {
  set band_x $core_x0
}
set band_y [snap [expr {$core_y1 - $bank_height}] 0 $macro_grid_y]

set channels {}
set pair_x $band_x
for {set row 0} {$row < 4} {incr row} {
  set b_x [snap [expr {$pair_x + $bank_width + $channel_width}] $core_x0 $site_width]
  place_fixed [dict get $banks A$row] $pair_x $band_y MY
  place_fixed [dict get $banks B$row] $b_x $band_y R0
  lappend channels [list [expr {$pair_x + $bank_width}] $b_x]
  set pair_x [snap [expr {$b_x + $bank_width + $back_gap + $site_width}] $core_x0 $site_width]
}

# Soft blockages at the channel mouths keep the row stage's logic from
# closing the way out of each channel.
foreach channel $channels {
  lassign $channel left right
  create_blockage -soft -region [list $left [expr {$band_y - $mouth_depth}] $right $band_y]
}

# ----------------------------------------------------------------------------
# Weight tables
# ----------------------------------------------------------------------------

# The plan in the settings lists, for the west and east edges from the top,
# each pair and how it stands. A stacked pair is one table on the other,
# pins inward. A pair side by side has its outer table's pins facing a
# channel and the inner table's back, and the inner table's pins facing
# the core. Every pair of the netlist must be in the plan once.
set planned {}
foreach {side column} $table_plan {
  foreach {pair form} [dict get $column pairs] {
    lappend planned $pair
  }
}
set found [lsort -unique [lmap key [dict keys $tables] {lindex [split $key /] 0}]]
if {[lsort $planned] ne $found} {
  error "the table plan lists {[lsort $planned]}, the netlist has {$found}"
}

set east_x      [snap [expr {$core_x1 - $table_width}] $core_x0 $site_width]
set table_pitch [expr {$table_width + $channel_width}]

foreach {side column} $table_plan {
  if {$side eq "west"} {
    set x $core_x0
    set orientation MY
    set inward 1
  } else {
    set x $east_x
    set orientation R0
    set inward -1
  }
  set top [expr {$band_y - $macro_grid_y - [dict get $column drop]}]
  foreach {pair form} [dict get $column pairs] {
    if {$form eq "stacked"} {
      set y [snap [expr {$top - 2 * $table_height - $macro_grid_y}] 0 $macro_grid_y]
      place_fixed [dict get $tables $pair/bd] $x $y $orientation
      place_fixed [dict get $tables $pair/b] $x [expr {$y + $table_height + $macro_grid_y}] $orientation
    } else {
      set y [snap [expr {$top - $table_height}] 0 $macro_grid_y]
      set inner_x [snap [expr {$x + $inward * $table_pitch}] $core_x0 $site_width]
      place_fixed [dict get $tables $pair/b] $x $y $orientation
      place_fixed [dict get $tables $pair/bd] $inner_x $y $orientation
    }
    if {$y < $core_y0} {
      error "the $side column of weight tables does not fit below the band"
    }
    set top [expr {$y - $macro_grid_y}]
  }
}

# ============================================================================
# Pins
# ============================================================================

# Every port is on the south edge in the order of the pin file. The
# clock sits at the centre, so the pitch is the one that fits the longer
# side of it.
set ports {}
set pin_channel [open $pin_file r]
while {[gets $pin_channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name first last
  if {$first eq ""} {
    lappend ports $name
  } else {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend ports "$name\[$bit\]"
    }
  }
}
close $pin_channel

set block_ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
if {[lsort $ports] ne $block_ports} {
  error "the pin file and the netlist's ports differ"
}

set centre_index [lsearch -exact $ports $pin_centre_port]
set west_ports   $centre_index
set east_ports   [expr {[llength $ports] - 1 - $centre_index}]
set half_width   [expr {$die_width / 2 - $pin_corner_keep}]
set pin_pitch    [expr {$half_width / max($west_ports, $east_ports)}]
set pin_pitch    [expr {floor($pin_pitch / $pin_track_pitch) * $pin_track_pitch}]
set centre_x     [snap [expr {$die_width / 2}] $pin_track_offset $pin_track_pitch]

set index 0
foreach port $ports {
  set x [expr {$centre_x + ($index - $centre_index) * $pin_pitch}]
  place_pin -pin_name $port -layer $pin_layer -location [list $x 0] \
    -force_to_die_boundary
  incr index
}

# ============================================================================
# Taps
# ============================================================================

tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# The rows left between the macros' halos are the area that the standard
# cells get, and the cell area after scan over it their density.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}
set outline [open [report_file 2_1_floorplan outline] a]
puts $outline [format "%-26s %10.1f um2" "row area beside macros" $row_area]
puts $outline [format "%-26s %10.2f %%" "cell density in the rows" [expr {100.0 * $cell_area / $row_area}]]
close $outline

# ============================================================================
# Checkpoint
# ============================================================================

gate_macros
save_checkpoint 2_1_floorplan
report_area_summary 2_1_floorplan
