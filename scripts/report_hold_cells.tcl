# ============================================================================
# report_hold_cells.tcl
# Hold buffers of a layout by endpoint class and cause
# ============================================================================

# Run in the place-and-route tool from the project root, with BUILD_DIR,
# THREADS and SDC set as make sets them. HOLD_CHECKPOINT names the
# checkpoint (default 6_final) and HOLD_REPORT the output file.

source flow/common.tcl

set checkpoint 6_final
if {[info exists ::env(HOLD_CHECKPOINT)]} {
  set checkpoint $::env(HOLD_CHECKPOINT)
}
set output $report_dir/${checkpoint}_hold_cells.rpt
if {[info exists ::env(HOLD_REPORT)]} {
  set output $::env(HOLD_REPORT)
}

load_checkpoint $checkpoint
if {[file exists $build_dir/$checkpoint.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$checkpoint.spef
  }
  set parasitics "extracted ($checkpoint.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Hold cells and the pins that they serve
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N>. A chain of them is followed to
# the first pin that is not a hold buffer's.
proc is_hold_cell {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc served_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} {
        continue
      }
      set sink_inst [$sink getInst]
      if {[is_hold_cell $sink_inst]} {
        lappend pins {*}[served_pins $sink_inst]
      } else {
        lappend pins [list iterm $sink]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list bterm $bterm]
    }
  }
  return $pins
}

# Class of a served pin, from its master and terminal names
proc pin_class {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return "output port"
  }
  set inst   [$object getInst]
  set master [[$inst getMaster] getName]
  set term   [[$object getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return "macro input"
  }
  if {[string match ICG* $master]} {
    if {$term eq "SE"} {
      return "clock-gate test enable"
    }
    return "clock-gate enable"
  }
  if {[[$inst getMaster] isSequential]} {
    switch $term {
      SI      { return "scan input" }
      SE      { return "register scan enable" }
      default { return "register data input" }
    }
  }
  return "logic input"
}

# Names as the timer prints them, without the database's escapes
proc pin_name {pin} {
  lassign $pin kind object
  if {$kind eq "bterm"} {
    return [string map {\\ {}} [$object getName]]
  }
  return [string map {\\ {}} "[[$object getInst] getName]/[[$object getMTerm] getName]"]
}

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
set placed_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match FILLER* [[$inst getMaster] getName]]} {
    incr placed_cells
  }
}
if {[llength $hold_cells] == 0} {
  error "no hold buffer (hold<N>) in $checkpoint"
}

# A cell goes to the class of the pins that it serves, or to "mixed"
set cell_class  [dict create]
set endpoints   [dict create]
foreach inst $hold_cells {
  set classes {}
  foreach pin [served_pins $inst] {
    set class [pin_class $pin]
    if {$class ni $classes} {
      lappend classes $class
    }
    dict set endpoints [pin_name $pin] $class
  }
  if {[llength $classes] == 1} {
    dict incr cell_class [lindex $classes 0]
  } elseif {[llength $classes] == 0} {
    dict incr cell_class "no load"
  } else {
    dict incr cell_class "mixed"
  }
}

# ----------------------------------------------------------------------------
# Clock branch of a register
# ----------------------------------------------------------------------------

# The clock gate (or the clock port) that a clock pin hangs from, found by
# walking back through the tree's buffers and inverters.
proc clock_source {inst_name} {
  set block [ord::get_db_block]
  set inst "NULL"
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      break
    }
  }
  if {$inst eq "NULL"} {
    return "?"
  }
  set net "NULL"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      break
    }
  }
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return "?"
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        break
      }
    }
  }
  return "?"
}

# ----------------------------------------------------------------------------
# Hold paths into the served pins
# ----------------------------------------------------------------------------

# Worst hold path into each served pin, over SS and FF. need is what the
# capture side asks of the data path (capture clock, hold time,
# uncertainty, less the launch clock), data the launch-to-pin delay, and
# buffered the part of it that the hold cells on the path add. bare is
# the slack that the pin would have without them.
set worst [dict create]
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner \
               -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1000]
  foreach path $paths {
    set end_pin [string map {\\ {}} [get_full_name [get_property $path endpoint]]]
    if {![dict exists $endpoints $end_pin]} {
      continue
    }
    set slack [get_property $path slack]
    if {[dict exists $worst $end_pin] && [lindex [dict get $worst $end_pin] 1] <= $slack} {
      continue
    }
    dict set worst $end_pin [list $path $slack $corner]
  }
}

set class_stats [dict create]
set samples     [dict create]
set timed [dict size $worst]
dict for {end_pin entry} $worst {
  lassign $entry path slack corner
  set class [dict get $endpoints $end_pin]
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set arrival [get_property $path arrival]
  set required [get_property $path required]
  set buffered 0.0
  set previous $launch
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set owner [get_cells -of_objects $pin -quiet]
    if {$owner ne "" && [regexp {^hold\d+$} [get_full_name $owner]]} {
      set buffered [expr {$buffered + $time - $previous}]
    }
    set previous $time
  }
  set start_pin [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  regsub {/[^/]+$} $start_pin {} start_inst
  regsub {/[^/]+$} $end_pin {} end_inst
  if {[get_property [get_property $path startpoint] is_port]} {
    set branch "from port"
  } elseif {$class eq "output port"} {
    set branch "to port"
  } else {
    set launch_branch  [clock_source $start_inst]
    set capture_branch [clock_source $end_inst]
    if {$launch_branch eq $capture_branch} {
      set branch "same gate"
    } else {
      set branch "two gates"
    }
  }
  set key [list $class $branch $corner]
  dict lappend class_stats $key [list [expr {$required - $launch}] \
    [expr {$arrival - $launch}] $buffered $slack [expr {$slack - $buffered}]]
  if {![dict exists $samples $key]} {
    dict set samples $key [list $path $corner]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set channel [open $output w]
puts $channel "hold cells of $checkpoint, parasitics $parasitics"
puts $channel [format "placed cells %d, hold cells %d (%.1f %%), served pins %d, timed %d" \
  $placed_cells [llength $hold_cells] [expr {100.0 * [llength $hold_cells] / $placed_cells}] \
  [dict size $endpoints] $timed]
puts $channel ""
puts $channel "hold cells by the class of the pins that they serve"
foreach class [lsort [dict keys $cell_class]] {
  puts $channel [format "  %-26s %6d" $class [dict get $cell_class $class]]
}
puts $channel ""
puts $channel "served pins by class, clock branches and the corner of their worst hold path (ps, means)"
puts $channel "bare is the slack without the hold cells, and short counts the pins whose bare slack is negative"
puts $channel [format "  %-26s %-10s %-6s %6s %8s %8s %8s %8s %8s %6s" class branches corner pins need data buffered slack bare short]
foreach key [lsort [dict keys $class_stats]] {
  set rows [dict get $class_stats $key]
  set need {}
  set data {}
  set buffered {}
  set slack {}
  set bare {}
  set short 0
  foreach row $rows {
    lassign $row n d b s u
    lappend need $n
    lappend data $d
    lappend buffered $b
    lappend slack $s
    lappend bare $u
    if {$u < 0} {
      incr short
    }
  }
  puts $channel [format "  %-26s %-10s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6d" {*}$key [llength $rows] \
    [mean $need] [mean $data] [mean $buffered] [mean $slack] [mean $bare] $short]
}
puts $channel ""
foreach key [lsort [dict keys $samples]] {
  puts $channel "sample path: $key"
  lassign [dict get $samples $key] path corner
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner \
      -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1
  }
  puts $channel $text
}
close $channel
puts "hold cell report in $output"
