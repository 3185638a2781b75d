# ============================================================================
# synth.tcl
# Synthesis of bullfinch to ASAP7 gates
# ============================================================================

set out_dir  [lindex $argv 0]
set lanes    [lindex $argv 1]
set platform $env(FLOW_HOME)/platforms/asap7
set libs     $platform/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# Settings of the 1.422 GHz block. A speed grade's settings file, named
# in GRADE_SETTINGS, overrides them.
set synth_sdc        constraints/flow.sdc
set synth_effort     medium
set synth_leak_price 0.1
if {[info exists env(GRADE_SETTINGS)] && $env(GRADE_SETTINGS) ne ""} {
  source $env(GRADE_SETTINGS)
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT is the main flavour and comes first, so that its units hold. SLVT is
# offered for late paths. The RVT sequential file is read only for the
# clock gate that the RTL instantiates, and the RVT buffers only for the
# port driver named in the constraints.
foreach flavour {LVT SLVT} {
  read_liberty [glob $libs/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                     $libs/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
                     $libs/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
                     $libs/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                     $libs/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
             $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $libs/fakeram_256x64.lib $libs/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef \
         $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/fakeram_256x64.lef \
         $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Flops are held to DFFHQN, whose scan twin SDFH the flow swaps in. DFFHQx4
# has no scan twin, the other flops and latches have none of the right kind,
# and scan flops and clock gates come only from the flow and the RTL.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_R

# SLVT counts at 1.1 times its area, against 1.04 by default. That keeps it
# near a quarter of the cells here and leaves room for the flow's repair
# under the 35% cap.
set_layout_estimate -figures [list leak_price $synth_leak_price]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources [concat rtl/bullfinch_pkg.sv \
                    [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/bullfinch_pkg.sv]]]
if {$lanes ne ""} {
  read_rtl -top bullfinch -parameter LANES=$lanes {*}$sources
} else {
  read_rtl -top bullfinch {*}$sources
}

# Registers keep their names and polarity and none is merged, so that the
# equivalence checker and the sign-off RTL check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $synth_sdc

# Port budgets count from the mean clock arrival at the registers. A zero
# latency keeps them so here, where a real clock would shift inputs by the
# depth of the tree.
set_clock_latency 0 [get_clocks core_clk]

# Clock gates with a constant enable would otherwise be removed.
set_dont_touch [get_cells -hierarchical *u_icg]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

synthesize -effort $synth_effort -stages $out_dir/stages

write_netlist $out_dir/bullfinch.v
write_register_record $out_dir/registers.tsv
report_results                  > $out_dir/results.txt
report_cell_usage -flat         > $out_dir/cells.txt
report_estimate -path_count 4   > $out_dir/estimate.txt
report_checks -path_count 200 -format end > $out_dir/endpoints.txt
report_checks -path_count 20    > $out_dir/paths.txt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Cells by flavour, from the flat cell report. SLVT is held to 35% of the
# standard cells.
set flavours {L 0 SL 0 R 0}
set cells 0
set macros 0
set channel [open $out_dir/cells.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|SL|R)$} $line -> count flavour]} {
    dict incr flavours $flavour $count
    incr cells $count
  } elseif {[regexp {^\s*(\d+)\s+[\d.]+\s+fakeram} $line -> count]} {
    incr macros $count
  }
}
close $channel

set channel [open $out_dir/results.txt]
set results [read $channel]
close $channel
regexp -line {^area (\S+)} $results -> area
regexp -line {^worst slack (\S+)} $results -> ideal_slack

# The estimate's worst path counts wires, the clock tree and port buffers.
set channel [open $out_dir/estimate.txt]
set estimate_slack 1e30
foreach {match slack} [regexp -all -inline {slack (-?[\d.]+)} [read $channel]] {
  set estimate_slack [expr {min($estimate_slack, $slack)}]
}
close $channel

set channel [open $out_dir/summary.txt w]
puts $channel [format "%-22s %s" lanes [expr {$lanes eq "" ? "default" : $lanes}]]
puts $channel [format "%-22s %d" cells $cells]
puts $channel [format "%-22s %d" macros $macros]
puts $channel [format "%-22s %s" area_um2 $area]
foreach flavour {L SL R} name {lvt slvt rvt} {
  set count [dict get $flavours $flavour]
  puts $channel [format "%-22s %d (%.1f%%)" ${name}_cells $count [expr {100.0 * $count / $cells}]]
}
puts $channel [format "%-22s %s" estimate_slack_ps $estimate_slack]
puts $channel [format "%-22s %s" ideal_clock_slack_ps $ideal_slack]
close $channel
