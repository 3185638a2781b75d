# ============================================================================
# scan_swap.tcl
# Every flop swapped for its SDFH scan twin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The constraints are read again after the swap, since they name
# registers that the swap replaces.
load_checkpoint 2_1_floorplan 0

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Flops that the settings keep out of the chains stay as they are.
if {![info exists scan_exempt]} {
  set scan_exempt {}
}

# The swap keeps the instance name, so that equivalence and sign-off pair
# each register with the RTL. SDFH has only QN: a flop with a Q output
# keeps its stored value and gets an inverter from QN to the old Q net.
set swapped  0
set inverted 0
set exempt   [dict create]
foreach pattern $scan_exempt {
  dict set exempt $pattern 0
}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge negated drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      error "[$inst getName]: $master_name has no scan twin"
    }
    continue
  }
  set kept 0
  foreach pattern $scan_exempt {
    if {[string match $pattern [$inst getName]]} {
      dict incr exempt $pattern
      set kept 1
    }
  }
  if {$kept} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }

  $inst rename ${name}__swap
  set scan_flop [odb::dbInst_create $block $twin $name]
  odb::dbInst_destroy $inst

  foreach pin {CLK D} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  if {$negated eq "N"} {
    if {[dict exists $nets QN]} {
      [$scan_flop findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set stored [odb::dbNet_create $block ${name}__stored]
    [$scan_flop findITerm QN] connect $stored
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavour] ${name}__inv]
    [$inverter findITerm A] connect $stored
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, $inverted of them with an output inverter"
dict for {pattern count} $exempt {
  if {$count == 0} {
    error "scan swap: no flop matches $pattern, which the settings keep out of the chains"
  }
  puts "scan swap: $count flops of $pattern kept out of the chains"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_checkpoint 2_2_scan_swap
write_def $build_dir/2_2_scan_swap.def
report_area_summary 2_2_scan_swap
