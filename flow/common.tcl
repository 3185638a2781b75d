# ============================================================================
# common.tcl
# Technology, libraries, corners and stage helpers
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A speed grade's settings file, named in GRADE_SETTINGS, overrides some
# of the block's settings above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}

foreach name {BUILD_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir $build_dir/logs
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The macros have one typical view, read at both corners. The SDC derates
# them.
set library_dates {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

proc corner_libraries {process} {
  global platform_dir vt_library_tags library_dates macro_masters
  set files {}
  foreach tag $vt_library_tags {
    dict for {group date} $library_dates {
      set name asap7sc7p5t_${group}_${tag}_${process}_nldm_$date.lib
      if {[file exists $platform_dir/lib/NLDM/$name.gz]} {
        lappend files $platform_dir/lib/NLDM/$name.gz
      } else {
        lappend files $platform_dir/lib/NLDM/$name
      }
    }
  }
  foreach master $macro_masters {
    lappend files $platform_dir/lib/NLDM/$master.lib
  }
  return $files
}

# The stages time SS and FF together. A session for one corner's view
# names it in CORNER (SS, TT or FF) and loads that corner alone.
if {[info exists ::env(CORNER)]} {
  set corners   [list [string tolower $::env(CORNER)]]
  set processes [list $::env(CORNER)]
} else {
  set corners   {slow fast}
  set processes {SS FF}
}
define_corners {*}$corners
foreach corner $corners process $processes {
  foreach file [corner_libraries $process] {
    read_liberty -corner $corner $file
  }
}

# ----------------------------------------------------------------------------
# Tool hooks
# ----------------------------------------------------------------------------

# Hook files give the place-and-route tool's own options beyond
# OpenROAD's, as procs named hook_POINT. A stage asks for them at that
# point, and gets nothing where no hook is given. PNR_HOOKS names the
# files, by default every tools/hooks_*.tcl.
if {[info exists ::env(PNR_HOOKS)]} {
  set hook_files $::env(PNR_HOOKS)
} else {
  set hook_files [lsort [glob -nocomplain tools/hooks_*.tcl]]
}
foreach hook_file $hook_files {
  source $hook_file
}

proc run_hook {point args} {
  if {[llength [info commands hook_$point]] == 0} {
    return {}
  }
  return [hook_$point {*}$args]
}

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

# A gate prints one line on standard error, which make shows although the
# tool's own output goes to the log, and ends the stage with an error.
proc gate_fail {message} {
  puts stderr "gate failed: $message"
  error $message
}

# A row of signoff/pending is a key, NAME:CHECK or NAME:CHECK:ITEM with *
# allowed in NAME and ITEM, and then its reason. A row without an item
# covers the whole check. Keys without a colon belong to the project's own
# scripts. A missing file lists nothing.
set pending_file [file normalize [file join [file dirname [info script]] .. signoff pending]]

proc pending_lists {check item} {
  global pending_file level_name
  if {![file exists $pending_file]} {
    return 0
  }
  set channel [open $pending_file r]
  set rows [split [read $channel] \n]
  close $channel
  foreach row $rows {
    if {![regexp {^\s*([^\s#]\S*)} $row -> key]} {
      continue
    }
    set parts [split $key :]
    if {[llength $parts] < 2} {
      continue
    }
    set name      [lindex $parts 0]
    set row_check [lindex $parts 1]
    set row_item  [join [lrange $parts 2 end] :]
    if {![string match $name $level_name] || $row_check ne $check} {
      continue
    }
    if {$row_item eq "" || [string match $row_item $item]} {
      return 1
    }
  }
  return 0
}

# Every kind of finding of check_setup counts, unconstrained endpoints
# first among them. Its lines are a count line per kind and the objects,
# indented. Tagged messages of the tools, such as the timer's note that
# no parasitics are loaded yet, are no findings. Any other line fails the
# gate.
proc gate_endpoints {} {
  utl::teeStringBegin
  set failed [catch {check_setup -verbose} result]
  set text [utl::teeStringEnd]
  if {$failed} {
    gate_fail "check_setup: $result"
  }
  set findings {}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count kind]} {
      lappend findings "$count $kind"
    } elseif {$line ne "" && ![string match "  *" $line]
              && ![regexp {^\[(INFO|WARNING) [A-Z]+-\d+\] } $line]} {
      gate_fail "check_setup: unparsed line '$line'"
    }
  }
  if {[llength $findings] > 0} {
    gate_fail "check_setup: [join $findings {, }]"
  }
  if {$result ne "1"} {
    gate_fail "check_setup: failed without a finding"
  }
  puts "gate: check_setup clean"
}

# The router's report must hold exactly its count of violations. A marker
# is the item rules/TYPE/LAYER of the routing check, with the spaces taken
# out of TYPE, and passes only where signoff/pending lists it.
proc gate_router_report {report violations} {
  set channel [open $report r]
  set lines [split [read $channel] \n]
  close $channel

  set markers  0
  set unlisted 0
  set type ""
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      incr markers
    } elseif {[regexp {^\s+bbox = .* on Layer (\S+)$} $line -> layer]} {
      if {![pending_lists routing rules/[string map {" " ""} $type]/$layer]} {
        incr unlisted
      }
    } elseif {![regexp {^\s+srcs:} $line] && [string trim $line] ne ""} {
      gate_fail "routing: unparsed line '$line' in $report"
    }
  }
  if {$markers != $violations} {
    gate_fail "routing: the router counts $violations violations, its report holds $markers"
  }
  if {$unlisted > 0} {
    gate_fail "routing: $unlisted of $violations router violations not listed in signoff/pending"
  }
  if {$violations > 0} {
    puts "gate: $violations router violations, all listed in signoff/pending"
  } else {
    puts "gate: no router violations"
  }
}

# Every signal net with two or more pins must have wires
proc gate_routed_nets {} {
  set signal_nets 0
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
      lappend unrouted [$net getName]
    }
  }
  if {$signal_nets == 0} {
    gate_fail "routing: no signal net with two or more pins"
  }
  foreach name [lrange $unrouted 0 19] {
    puts "gate: net $name has no wires"
  }
  if {[llength $unrouted] > 0} {
    gate_fail "routing: [llength $unrouted] of $signal_nets signal nets have no wires"
  }
  puts "gate: all $signal_nets signal nets routed"
}

# Every macro must be placed inside the core, in orientation N or FN, at
# a multiple of the macro grid in y and of the site in x from the die
# origin, and clear of every other macro.
proc gate_macros {} {
  global macro_grid_y site_width
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set step_x [expr {round($site_width * $dbu)}]
  set step_y [expr {round($macro_grid_y * $dbu)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    gate_fail "macros: the design has no macro"
  }

  set faults [dict create]
  foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]
    if {![$macro isPlaced]} {
      dict lappend faults $name "not placed"
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      dict lappend faults $name "outside the core"
    }
    if {[$box xMin] % $step_x != 0 || [$box yMin] % $step_y != 0} {
      dict lappend faults $name "off the grid at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
    }
    if {[$macro getOrient] ni {R0 MY}} {
      dict lappend faults $name "in orientation [$macro getOrient]"
    }
  }

  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])
          && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
        dict lappend faults [[lindex $macros $i] getName] "overlaps [[lindex $macros $j] getName]"
        dict lappend faults [[lindex $macros $j] getName] "overlaps [[lindex $macros $i] getName]"
      }
    }
  }

  dict for {name reasons} $faults {
    puts "gate: macro $name [join $reasons {, }]"
  }
  if {[dict size $faults] > 0} {
    gate_fail "macros: [dict size $faults] of $count macros illegal"
  }
  puts "gate: $count macros legal"
}

# Legal placement of every instance, macros included, once all are placed
proc gate_placement {} {
  gate_macros
  utl::teeStringBegin
  set failed [catch {check_placement -verbose} result]
  set text [utl::teeStringEnd]
  if {!$failed} {
    puts "gate: placement legal"
    return
  }
  set total 0
  set kinds {}
  foreach {line kind count} [regexp -all -inline -line {^\[WARNING DPL-\d+\] (.+) check failed \((\d+)\)\.$} $text] {
    incr total $count
    lappend kinds "[string tolower $kind] $count"
  }
  if {$total == 0} {
    gate_fail "check_placement: $result"
  }
  gate_fail "check_placement: $total violations ([join $kinds {, }])"
}

# Every supply pin of every instance must be on VDD or VSS, and each of
# the two nets must be one piece that reaches every instance on it.
# check_power_grid sees only the instances that a net holds, so a pin
# left off the net is counted here.
proc gate_supplies {} {
  set block [ord::get_db_block]
  set pins  0
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER   { set wanted VDD }
        GROUND  { set wanted VSS }
        default { continue }
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        incr loose
        if {$loose <= 20} {
          puts "gate: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
      }
    }
  }
  if {$pins == 0} {
    gate_fail "supply: the design has no supply pin"
  }
  if {$loose > 0} {
    gate_fail "supply: $loose of $pins supply pins not on VDD or VSS"
  }

  foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net} result]
    set text [utl::teeStringEnd]
    if {$failed || $result ne "1"} {
      set instances [regexp -all -line {^\[WARNING PSM-\d+\] Unconnected instance } $text]
      set shapes    [regexp -all -line {^\[WARNING PSM-\d+\] Unconnected shape } $text]
      gate_fail "supply: $net grid not connected, $instances instances and $shapes shapes cut off ($result)"
    }
  }
  puts "gate: all $pins supply pins on VDD or VSS, both grids connected"
}

# ----------------------------------------------------------------------------
# Stage helpers
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] vt_recovery.tcl]

# After setup repair, where the settings give an SLVT share
proc recover_vt {} {
  global slvt_share_target vt_recovery_margin
  if {$slvt_share_target ne ""} {
    recover_slvt $slvt_share_target $vt_recovery_margin
  }
}

proc timing_setup {{sdc ""}} {
  global platform_dir dont_use_cells hold_cells clock_wire_layer
  if {$sdc eq ""} {
    if {![info exists ::env(SDC)]} {
      error "environment variable SDC is not set"
    }
    set sdc $::env(SDC)
  }
  # A query that matches nothing only warns, and the command that it feeds
  # then constrains nothing, so every such warning of the read fails the
  # stage.
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} result]
  set text [utl::teeStringEnd]
  if {$failed} {
    error $result
  }
  set unmatched [regexp -all -line {^\[WARNING [A-Z]+-\d+\] .*(not found|does nothing)} $text]
  if {$unmatched > 0} {
    gate_fail "constraints: $unmatched queries or commands in $sdc match nothing"
  }
  source $platform_dir/setRC.tcl
  # The kit's clock wire value is that of M2 to M4. The tree is routed on
  # M5 and above, whose resistance is less than half.
  set_wire_rc -clock -layer $clock_wire_layer
  set_dont_use $dont_use_cells
  unset_dont_use $hold_cells
}

proc routing_setup {} {
  global signal_layers clock_layers
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Behind the clock tree the constraints are read with clock_tree_built
# set, so that port budgets count from the mean clock arrival, and the
# clocks are propagated.
proc constraints_setup {tree {sdc ""}} {
  global cts_max_slew
  if {$tree} {
    set ::clock_tree_built 1
  }
  timing_setup $sdc
  if {$tree} {
    set_propagated_clock [all_clocks]
    set_max_transition $cts_max_slew -clock_path [all_clocks]
  }
}

proc load_checkpoint {name {timing 1} {sdc ""}} {
  global build_dir
  read_db $build_dir/$name.odb
  if {$timing} {
    constraints_setup [expr {[lsearch -exact {4_cts 5_1_grt 5_2_route 5_3_hold_eco 6_final} $name] >= 0}] $sdc
  }
  routing_setup
}

# Hold repair to a margin. Tool options that bear on it, such as whether
# ends that already meet the margin get padding, come from the hooks.
proc repair_hold {margin} {
  repair_timing -hold -hold_margin $margin {*}[run_hook hold_repair_options]
}

# The flow's extraction, with the kit's one set of rules, read back for
# both corners
proc extract_and_read {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

proc save_checkpoint {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc report_file {stage kind} {
  global report_dir
  return $report_dir/${stage}_$kind.rpt
}

proc report_timing_summary {stage} {
  set file [report_file $stage timing]
  with_output_to_variable text {
    foreach corner {slow fast} {
      puts "corner $corner"
      puts [format "  setup wns %8.1f  tns %10.1f" \
        [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner]]
      puts [format "  hold  wns %8.1f  tns %10.1f" \
        [worst_slack -min -corner $corner] \
        [total_negative_slack -min -corner $corner]]
    }
    report_checks -path_delay max -corner slow -group_path_count 5 \
      -fields {slew cap fanout} -format full_clock_expanded -digits 1
    report_checks -path_delay min -corner fast -group_path_count 5 \
      -fields {slew cap fanout} -format full_clock_expanded -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc report_area_summary {stage} {
  set file [report_file $stage area]
  with_output_to_variable text {
    report_design_area
    report_cell_usage
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
}

# Registers whose D input an input port drives through buffers and
# inverters alone, by instance name. A buffer or inverter is any cell of
# one input and one output without state.
proc registers_behind_port {port} {
  set block [ord::get_db_block]
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found [$inst getName]
        }
        continue
      }
      set inputs {}
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        } elseif {[$pin isOutputSignal]} {
          lappend outputs $pin
        }
      }
      if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]
          && ![regexp {^(DLL|DHL|ICG)} [$master getName]]} {
        set output [[lindex $outputs 0] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# The stall path has two segments: from the vtx_ready pin to the stall
# register, and from that register to every clock-gate enable.
proc report_stall_path {stage} {
  set registers [registers_behind_port vtx_ready]
  if {[llength $registers] != 1} {
    error "vtx_ready reaches [llength $registers] registers through buffers, not one stall register"
  }
  set stall [get_cells [lindex $registers 0]]
  set stall_d [get_pins -of_objects $stall -filter "name == D"]
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  set enables [get_pins -of_objects $gates -filter "direction == input && name == ENA"]

  set file [report_file $stage stall]
  with_output_to_variable text {
    puts "stall register [get_full_name $stall], [llength $enables] clock-gate enables"
    foreach corner {slow fast} {
      foreach delay {max min} {
        set pin_path [find_timing_paths -from [get_ports vtx_ready] -to $stall_d \
          -path_delay $delay -corner $corner]
        set gate_path [find_timing_paths -from $stall -to $enables \
          -path_delay $delay -corner $corner]
        puts [format "%-5s %-4s  pin to register %8.1f  register to enables %8.1f" \
          $corner $delay [get_property $pin_path slack] [get_property $gate_path slack]]
      }
    }
    foreach corner {slow fast} {
      report_checks -from [get_ports vtx_ready] -to $stall_d -corner $corner \
        -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1
      report_checks -from $stall -to $enables -corner $corner \
        -path_delay min_max -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

# Insertion delay, skew and the slew at every pin of the clock network
proc report_clock_summary {stage} {
  set file [report_file $stage clock]
  with_output_to_variable text {
    foreach corner {slow fast} {
      report_clock_latency -corner $corner -digits 1
      report_clock_skew -corner $corner -digits 1
    }
    set pins [get_fanout -from [get_ports core_clk] -trace_arcs all]
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "clock network: %d pins, worst slew %.1f at %s" $count $worst $worst_pin]
  }
  set channel [open $file w]
  puts $channel $text
  close $channel
  puts $text
}

# Setup at SS and hold at FF at the inputs of every macro, whose clock pin
# hangs on its own gate, with the worst hold path of each in full
proc report_macro_timing {stage} {
  set summary {}
  set details {}
  foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
    set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == false"]
    set setup [find_timing_paths -to $inputs -path_delay max -corner slow]
    set hold  [find_timing_paths -to $inputs -path_delay min -corner fast]
    lappend summary [format "%-60s setup SS %7.1f  hold FF %7.1f" [get_full_name $macro] \
      [get_property $setup slack] [get_property $hold slack]]
    append details [with_output_to_variable text {
      report_checks -to $inputs -path_delay min -corner fast \
        -format full_clock_expanded -digits 1
    }]
  }
  set channel [open [report_file $stage macros] w]
  puts $channel [join $summary \n]
  puts $channel $details
  close $channel
  puts [join $summary \n]
}
