# ============================================================================
# vt_recovery.tcl
# SLVT cells back to LVT where setup slack allows
# ============================================================================

# Setup repair swaps cells to SLVT along every path that it works on, and
# keeps the swap where later moves made it needless. recover_slvt takes
# SLVT cells back to their LVT twins, of the same footprint, the cells
# with the most setup slack first, until SLVT is at most the given share
# of the standard cells. A swap is taken back where a path through it then
# falls under the margin (in ps).
proc slvt_cells {} {
  set standard 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]
        || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr standard
    if {$flavour eq "SL"} {
      lappend slvt $inst
    }
  }
  return [list $standard $slvt]
}

# Clock gates and the clock tree's cells stay as they are, since their
# delay moves the clock of every register behind them.
proc on_clock {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Setup slack in ps at the cell's outputs
proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins [$iterm getName /]] slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# The cells of a path, every other load on its nets, whose input pin
# capacitance delays the path as well, and the drivers of the cells' side
# inputs, since the timer takes a gate's output slew as the worst over
# all its inputs
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set names {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        lappend names [[$other getInst] getName]
      }
    }
  }
  return [lsort -unique $names]
}

proc recover_slvt {share margin {batch 1500}} {
  set db [ord::get_db]
  lassign [slvt_cells] standard slvt
  set limit [expr {int(floor($share * $standard))}]
  set start [llength $slvt]
  set kept [dict create]
  set swapped 0

  while {[llength $slvt] > $limit} {
    # Candidates by slack, each with its LVT twin
    set ranked {}
    foreach inst $slvt {
      if {[dict exists $kept [$inst getName]] || [$inst isDoNotTouch] || [on_clock $inst]} {
        continue
      }
      set slvt_master [$inst getMaster]
      set twin [$db findMaster [regsub {_SL$} [$slvt_master getName] {_L}]]
      if {$twin eq "NULL"} {
        continue
      }
      set slack [output_slack $inst]
      if {$slack < 2 * $margin} {
        continue
      }
      lappend ranked [list $slack $inst $slvt_master $twin]
    }
    if {[llength $ranked] == 0} {
      break
    }
    set ranked [lsort -real -decreasing -index 0 $ranked]
    set count [expr {min($batch, [llength $slvt] - $limit, [llength $ranked])}]

    # Swap a batch, then take back every swap of it on a path under the margin
    set moved [dict create]
    foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
      lassign $entry slack inst slvt_master twin
      $inst swapMaster $twin
      dict set moved [$inst getName] [list $inst $slvt_master]
    }
    while {1} {
      set back 0
      foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach name [path_cells $path_end] {
          if {[dict exists $moved $name]} {
            lassign [dict get $moved $name] inst slvt_master
            $inst swapMaster $slvt_master
            dict unset moved $name
            dict set kept $name 1
            incr back
          }
        }
      }
      if {$back == 0} {
        break
      }
    }
    incr swapped [dict size $moved]
    lassign [slvt_cells] standard slvt
    puts [format "SLVT recovery: %d swapped to LVT in this round, %d taken back, SLVT %d of %d (%.2f%%)" \
      [dict size $moved] [expr {$count - [dict size $moved]}] [llength $slvt] $standard \
      [expr {100.0 * [llength $slvt] / $standard}]]
    if {[dict size $moved] == 0} {
      break
    }
  }
  puts [format "SLVT recovery: %d of %d SLVT cells back to LVT, SLVT %.2f%% against %.2f%%, setup wns %.1f ps" \
    $swapped $start [expr {100.0 * [llength $slvt] / $standard}] [expr {100.0 * $share}] \
    [worst_slack -max -corner slow]]
}
