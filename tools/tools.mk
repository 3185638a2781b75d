# ============================================================================
# tools.mk
# Tool commands and fixed options for the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

GATESYN := gatesyn
LAYPNR  := laypnr
POPPY   := poppy
EQCHECK := eqcheck

# Versions go into the stage stamps, so that a new tool release reruns them.
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Arguments: output folder, then the lane count (empty for the RTL default).
# THREADS in the environment sets the thread count.
SYNTHESIZE = $(GATESYN) tools/synth.tcl

SYNTH_SCRIPTS = tools/synth.tcl

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

# Arguments: the log file, then the stage script.
PLACE_ROUTE = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS) -log

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Every run of the testbench in four states, or the runs given as plusargs.
FOUR_STATE_BENCH = bash tools/bench_poppy.sh

# Four-state reset of the final netlist, an own sign-off check.
FOUR_STATE_RESET = bash tools/check_reset.sh

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

ASAP7_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every flavour the flow may use, at SS, and the macros last.
EQUIV_LIBERTY = \
  $(foreach flavour,LVT SLVT RVT, \
    $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(ASAP7_LIBS)/fakeram_256x64.lib \
  $(ASAP7_LIBS)/fakeram7_128x64.lib

# The reference is the RTL in word-level cells, without the scan outputs
# that the flow stitches. Arguments: the output file, then the sources.
# LANES from the Makefile overrides the RTL's lane count, as in synthesis.
EQUIV_REFERENCE = $(GATESYN) ref --top bullfinch --remove-port scan_out \
                    $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(THREADS) \
                    $(if $(LANES),-G LANES=$(LANES)) -o

# The same ports come off a copy of the netlist. Arguments: IN OUT.
EQUIV_STRIP = python3 tools/remove_ports.py --top bullfinch --port scan_out

empty :=
space := $(empty) $(empty)
comma := ,

# Fills in the job file template, from standard input to standard output.
EQUIV_JOB = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))|' \
                -e 's|@THREADS@|$(THREADS)|'

# Run in the job's own folder, which must be a real path.
EQUIV = $(EQCHECK) --config job.yaml

# Job template, filled by EQUIV_JOB
EQUIV_TEMPLATE = tools/eqcheck.yaml
