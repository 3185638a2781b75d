# ============================================================================
# report_view_timing.tcl
# Port timing of a Liberty view against the routed block
# ============================================================================

# SIDE=view runs in sta on the view, SIDE=block in OpenROAD on the final
# DEF and reads the view's figures back, and SIDE=sdc reads a resolved SDC
# of MODE without the sign-off helper. CORNER names the corner, and
# HANDOFF_DIR and OUTPUT_DIR the folders of the views and the results.

foreach name {SIDE CORNER HANDOFF_DIR OUTPUT_DIR} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set side        $::env(SIDE)
set view_corner $::env(CORNER)
if {$side ni {view block sdc}} {
  error "SIDE is view, block or sdc, not $side"
}

set handoff_dir $::env(HANDOFF_DIR)
set output_dir  $::env(OUTPUT_DIR)
file mkdir $output_dir
set figure_file $output_dir/${view_corner}_view.tsv

set period            703.0
set setup_uncertainty 21.0
set hold_uncertainty  8.0
set command_budget    281
set ready_budget      352
set vertex_budget     316
set input_groups  {cmd_data {cmd_data[*]} vtx_ready vtx_ready}
set output_groups {vtx_data {vtx_data[*]} cmd_ready cmd_ready}

# ----------------------------------------------------------------------------
# Figures at the pins
# ----------------------------------------------------------------------------

# Arrival at a point of the path and its slack. The timer frees a path as
# soon as it searches the next one, so the two are read at once.
proc path_figures {direction port delay point} {
  set path [find_timing_paths -$direction [get_ports $port] -path_delay $delay]
  if {[llength $path] != 1} {
    error "no $delay path $direction $port"
  }
  set points [get_property $path points]
  return [list [get_property [lindex $points $point] arrival] [get_property $path slack]]
}

# Setup and hold of an input count from the data's arrival at the port, so
# that a budget against any reference pin drops out. An output gives the
# arrival at the port, which is the clock-to-output time, since the clock
# is propagated from zero at core_clk.
proc pin_figures {} {
  global input_groups output_groups period setup_uncertainty hold_uncertainty
  set rows {}
  foreach {group pattern} $input_groups {
    foreach port [lsort -dictionary [lmap item [get_ports $pattern] {get_full_name $item}]] {
      lassign [path_figures from $port max 0] arrival slack
      set setup [expr {$period - $setup_uncertainty - $arrival - $slack}]
      lappend rows [list $group $port setup $setup $slack]
      lassign [path_figures from $port min 0] arrival slack
      set hold [expr {$arrival - $hold_uncertainty - $slack}]
      lappend rows [list $group $port hold $hold $slack]
    }
  }
  foreach {group pattern} $output_groups {
    foreach port [lsort -dictionary [lmap item [get_ports $pattern] {get_full_name $item}]] {
      foreach {figure delay} {output_max max output_min min} {
        lassign [path_figures to $port $delay end] arrival slack
        lappend rows [list $group $port $figure $arrival $slack]
      }
    }
  }
  return $rows
}

# The bit that binds a figure: the largest setup, hold and output_max, and
# the least output_min
proc binding {rows group figure} {
  set best {}
  foreach row $rows {
    lassign $row row_group port row_figure value slack
    if {$row_group ne $group || $row_figure ne $figure} {
      continue
    }
    if {$best eq "" || ($figure eq "output_min" ? $value < [lindex $best 3] : $value > [lindex $best 3])} {
      set best $row
    }
  }
  return $best
}

# Full reports of the binding bits. The reporter runs its command outside
# this procedure, so the command is built here.
proc write_reports {file rows} {
  global input_groups output_groups
  set commands {}
  foreach {group pattern} $input_groups {
    foreach {figure delay} {setup max hold min} {
      set port [get_ports [lindex [binding $rows $group $figure] 1]]
      lappend commands [list report_checks -from $port -path_delay $delay -format full_clock_expanded -digits 2]
    }
  }
  foreach {group pattern} $output_groups {
    foreach {figure delay} {output_max max output_min min} {
      set port [get_ports [lindex [binding $rows $group $figure] 1]]
      lappend commands [list report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 2]
    }
  }
  set channel [open $file w]
  foreach command $commands {
    with_output_to_variable text $command
    if {![string match *Startpoint:* $text]} {
      error "no path in the report of '$command': $text"
    }
    puts $channel $text
  }
  close $channel
}

# ----------------------------------------------------------------------------
# View in a one-instance top
# ----------------------------------------------------------------------------

# The top drives no port through a cell and has no tree of its own. Its
# clock must be propagated, because with an ideal clock the timer also
# takes the view's clock tree delay off every arc.
if {$side eq "view"} {
  read_liberty $handoff_dir/bullfinch_$view_corner.lib
  read_verilog tests/cases/view_top.v
  link_design view_top

  create_clock -name core_clk -period $period [get_ports core_clk]
  set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
  set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks core_clk]
  set_propagated_clock [get_clocks core_clk]

  # The block's own derates. The view holds them in its checks but not in
  # its delays, which the top derates as it does its own cells.
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay

  set command_inputs [get_ports {cmd_valid cmd_type[*] cmd_data[*]}]
  set vertex_outputs [get_ports {vtx_valid vtx_data[*] vtx_tag[*]}]
  set_input_delay  -clock core_clk -max $command_budget $command_inputs
  set_input_delay  -clock core_clk -min 0               $command_inputs
  set_input_delay  -clock core_clk -max $ready_budget   [get_ports vtx_ready]
  set_input_delay  -clock core_clk -min 0               [get_ports vtx_ready]
  set_output_delay -clock core_clk -max $command_budget [get_ports cmd_ready]
  set_output_delay -clock core_clk -min 0               [get_ports cmd_ready]
  set_output_delay -clock core_clk -max $vertex_budget  $vertex_outputs
  set_output_delay -clock core_clk -min 0               $vertex_outputs
  set_load 4 [get_ports cmd_ready]
  set_load 8 $vertex_outputs

  set rows [pin_figures]
  set channel [open $figure_file w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  write_reports $output_dir/${view_corner}_view.rpt $rows
  puts "view $view_corner: [llength $rows] figures in $figure_file"
}

# ----------------------------------------------------------------------------
# Routed block
# ----------------------------------------------------------------------------

# The block is read as sign-off reads it, from the final DEF with the
# corner's extraction.
if {$side in {block sdc}} {
  source flow/common.tcl
  read_def $build_dir/6_final.def
  set spef_file $handoff_dir/bullfinch_[expr {$view_corner eq "FF" ? "fast" : "slow"}].spef
  read_spef $spef_file
}

if {$side eq "block"} {
  if {![file exists $figure_file]} {
    error "no figures of the view in $figure_file; run SIDE=view first"
  }
  # The constraints that the views are written from: the functional mode
  # without driving cells
  set ::clock_tree_built 1
  set ::writing_views 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  set rows [pin_figures]
  set channel [open $output_dir/${view_corner}_block.tsv w]
  foreach row $rows {
    puts $channel [join $row \t]
  }
  close $channel
  write_reports $output_dir/${view_corner}_block.rpt $rows

  set view_rows {}
  set channel [open $figure_file r]
  foreach line [split [string trim [read $channel]] \n] {
    lappend view_rows [split $line \t]
  }
  close $channel
  if {[llength $view_rows] != [llength $rows]} {
    error "the view gives [llength $view_rows] figures and the block [llength $rows]"
  }

  # Bit by bit difference, and the binding bit of each side
  set table [list "corner $view_corner" [format "%-10s %-11s %9s %9s %9s  %-16s %s" \
    pins figure "view ps" "block ps" "diff ps" "binding bit" "largest diff of a bit"]]
  foreach {group pattern} [concat $input_groups $output_groups] {
    foreach figure {setup hold output_max output_min} {
      set view_best  [binding $view_rows $group $figure]
      set block_best [binding $rows $group $figure]
      if {$block_best eq ""} {
        continue
      }
      set largest 0.0
      set largest_port ""
      foreach view_row $view_rows block_row $rows {
        if {[lrange $view_row 0 2] ne [lrange $block_row 0 2]} {
          error "figures out of step: $view_row against $block_row"
        }
        if {[lindex $block_row 0] ne $group || [lindex $block_row 2] ne $figure} {
          continue
        }
        set difference [expr {[lindex $view_row 3] - [lindex $block_row 3]}]
        if {abs($difference) > abs($largest)} {
          set largest $difference
          set largest_port [lindex $block_row 1]
        }
      }
      lappend table [format "%-10s %-11s %9.2f %9.2f %9.2f  %-16s %.2f at %s" \
        $group $figure [lindex $view_best 3] [lindex $block_best 3] \
        [expr {[lindex $view_best 3] - [lindex $block_best 3]}] \
        [lindex $block_best 1] $largest $largest_port]
    }
  }

  set agreeing 0
  foreach view_row $view_rows block_row $rows {
    if {abs([lindex $view_row 3] - [lindex $block_row 3]) <= 1.0} {
      incr agreeing
    }
  }
  lappend table "$agreeing of [llength $rows] figures of single bits agree within 1 ps"

  # The port budgets count from the register nearest the mean clock
  # arrival, so slack in the block differs from slack at the top by that
  # register's arrival.
  set late  [lindex [path_figures from [lindex [binding $rows cmd_data setup] 1] max 0] 0]
  set early [lindex [path_figures from [lindex [binding $rows cmd_data hold] 1] min 0] 0]
  lappend table [format "mean clock arrival %.2f ps, budgets count from %.2f ps late and %.2f ps early" \
    [mean_clock_arrival core_clk] [expr {$late - $command_budget}] $early]

  set channel [open $output_dir/$view_corner.txt w]
  puts $channel [join $table \n]
  close $channel
  puts [join $table \n]
}

# ----------------------------------------------------------------------------
# Resolved constraints without the helper
# ----------------------------------------------------------------------------

# In shift mode every clock gate's SE is held at 1, and the kit's gate
# then passes no rising edge in OpenSTA, so the registers behind the gates
# go untimed. They are counted here rather than failed, since the cause is
# the gate's Liberty and not the constraints.
if {$side eq "sdc"} {
  set mode $::env(MODE)
  timing_setup $handoff_dir/bullfinch_$mode.sdc
  read_spef $spef_file
  if {[llength [info commands mean_clock_arrival]] > 0} {
    error "bullfinch_$mode.sdc sources the sign-off helper"
  }

  utl::teeStringBegin
  check_setup -unconstrained_endpoints
  set text [utl::teeStringEnd]
  set untimed 0
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> untimed]
      && [string match *unconstrained* $text]} {
    error "check_setup: unparsed report '$text'"
  }

  set text [format "%s %s: setup %.2f ps, hold %.2f ps, %d unconstrained endpoints" \
    $mode $view_corner [worst_slack -max] [worst_slack -min] $untimed]
  set channel [open $output_dir/${mode}_$view_corner.txt w]
  puts $channel $text
  close $channel
  puts $text
}
