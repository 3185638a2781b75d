# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks of bullfinch
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
LANES   ?=

BUILD_DIR := build/bullfinch
NETLIST   := $(BUILD_DIR)/synth/bullfinch.v
SDC       := constraints/flow.sdc
STAMPS    := $(BUILD_DIR)/stamps
LOGS      := $(BUILD_DIR)/logs
HANDOFF   := build/handoff

export BUILD_DIR NETLIST SDC THREADS

RTL         := rtl/bullfinch_pkg.sv $(filter-out rtl/bullfinch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := constraints/flow.sdc constraints/ports.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(wildcard tools/hooks_*.tcl) $(CONSTRAINTS) $(wildcard signoff/pending)

.PHONY: all synth place route finish gds picture handoff views view-timing signoff hold-report table-paths bench bench-four-state cases equivalence ci FORCE

all: handoff

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage reruns only when the sha256 of its inputs, the tool versions or its
# settings differ from its stamp, or when an output is missing. File dates
# are never compared, because a fresh checkout dates every file anew.
#
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND,SETTINGS)
define stage
@mkdir -p $(STAMPS) $(LOGS)
@for input in $(2); do \
  [ -e "$$input" ] || { echo "$(1): $$input does not exist yet, so this stage cannot run" >&2; exit 1; }; \
done
@sum=$$( { sha256sum $(2); $(TOOL_VERSIONS); echo '$(5)'; } | sha256sum | cut -c1-64 ); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged, kept"; \
else \
  rm -f $@; \
  echo "$(1): running, logs in $(LOGS)"; \
  $(4) && echo "$$sum" > $@ && echo "$(1): done"; \
fi
endef

# $(call layout,NAME,UPSTREAM,OUTPUTS)
define layout
$(call stage,$(1),$(STAMPS)/$(2) flow/$(1).tcl $(FLOW_COMMON),$(3),$(PLACE_ROUTE) $(LOGS)/$(1).log flow/$(1).tcl > /dev/null)
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(STAMPS)/synth

$(STAMPS)/synth: FORCE
	$(call stage,synth,$(RTL) $(SYNTH_SCRIPTS) $(CONSTRAINTS),$(NETLIST), \
	  $(SYNTHESIZE) $(BUILD_DIR)/synth $(LANES) > $(LOGS)/synth.log 2>&1,LANES=$(LANES))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

place: $(STAMPS)/place

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	$(call stage,floorplan,$(STAMPS)/synth flow/floorplan.tcl $(FLOW_COMMON) doc/bullfinch.pins, \
	  $(BUILD_DIR)/2_1_floorplan.odb, \
	  $(PLACE_ROUTE) $(LOGS)/floorplan.log flow/floorplan.tcl > /dev/null)

$(STAMPS)/scan_swap: $(STAMPS)/floorplan FORCE
	$(call layout,scan_swap,floorplan,$(BUILD_DIR)/2_2_scan_swap.odb)

$(STAMPS)/pdn: $(STAMPS)/scan_swap FORCE
	$(call layout,pdn,scan_swap,$(BUILD_DIR)/2_3_pdn.odb)

$(STAMPS)/global_place: $(STAMPS)/pdn FORCE
	$(call layout,global_place,pdn,$(BUILD_DIR)/3_1_gpl.odb)

$(STAMPS)/scan_stitch: $(STAMPS)/global_place FORCE
	$(call layout,scan_stitch,global_place,$(BUILD_DIR)/3_2_stitch.odb)

$(STAMPS)/place: $(STAMPS)/scan_stitch FORCE
	$(call layout,place,scan_stitch,$(BUILD_DIR)/3_3_place.odb $(BUILD_DIR)/3_3_place.def)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------

route: $(STAMPS)/hold_eco

$(STAMPS)/cts: $(STAMPS)/place FORCE
	$(call layout,cts,place,$(BUILD_DIR)/4_cts.odb)

$(STAMPS)/global_route: $(STAMPS)/cts FORCE
	$(call layout,global_route,cts,$(BUILD_DIR)/5_1_grt.odb)

$(STAMPS)/detail_route: $(STAMPS)/global_route FORCE
	$(call layout,detail_route,global_route,$(BUILD_DIR)/5_2_route.odb)

# Hold is repaired on the routed layout with extracted wires, and the
# nets of the new cells are routed again.
$(STAMPS)/hold_eco: $(STAMPS)/detail_route FORCE
	$(call layout,hold_eco,detail_route,$(BUILD_DIR)/5_3_hold_eco.odb)

# ----------------------------------------------------------------------------
# Finish and GDS
# ----------------------------------------------------------------------------

finish: $(STAMPS)/finish
gds: $(STAMPS)/gds

$(STAMPS)/finish: $(STAMPS)/hold_eco FORCE
	$(call layout,finish,hold_eco,$(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v)

$(STAMPS)/gds: $(STAMPS)/finish FORCE
	$(call stage,gds,$(STAMPS)/finish flow/gds.py,$(BUILD_DIR)/6_final.gds, \
	  klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1)

# OpenROAD draws the final DEF, since it cannot read the flow's checkpoints.
picture: $(STAMPS)/finish
	@[ -f flow/layout_image.tcl ] || { echo "picture: flow/layout_image.tcl does not exist yet" >&2; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/layout_image.py >> $(LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SPEF    := $(HANDOFF)/bullfinch_slow.spef $(HANDOFF)/bullfinch_fast.spef
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_sdc.tcl flow/handoff_common.tcl

# The text views that integration reads without the flow, committed in
# handoff/ and refreshed there by make views
COMMITTED_VIEWS := bullfinch.lef \
                   $(foreach corner,$(HANDOFF_CORNERS),bullfinch_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),bullfinch_$(mode).sdc)

# The parasitics come from OpenROAD on the final DEF, as sign-off extracts
# them.
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

handoff: $(STAMPS)/handoff

$(STAMPS)/parasitics: $(STAMPS)/finish FORCE
	$(call stage,parasitics,$(STAMPS)/finish flow/handoff_parasitics.tcl $(FLOW_COMMON),$(HANDOFF_SPEF), \
	  mkdir -p $(HANDOFF) && \
	  HANDOFF_DIR=$(HANDOFF) CORNER=SS $(OPENROAD) flow/handoff_parasitics.tcl > $(LOGS)/handoff_parasitics.log 2>&1)

# One session a corner for the Liberty views, and one a mode for the SDC.
$(STAMPS)/handoff: $(STAMPS)/gds $(STAMPS)/parasitics FORCE
	$(call stage,handoff,$(STAMPS)/gds $(STAMPS)/parasitics $(HANDOFF_SCRIPTS) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc doc/bullfinch.pins, \
	  $(HANDOFF)/bullfinch.gds $(HANDOFF)/bullfinch.v $(HANDOFF)/bullfinch.pins $(HANDOFF_SPEF) $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)), \
	  cp $(BUILD_DIR)/6_final.gds $(HANDOFF)/bullfinch.gds && \
	  cp $(BUILD_DIR)/6_final.v $(HANDOFF)/bullfinch.v && \
	  cp doc/bullfinch.pins $(HANDOFF)/bullfinch.pins && \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DIR=$(HANDOFF) CORNER=$$corner $(PLACE_ROUTE) $(LOGS)/handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
	  done && \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_DIR=$(HANDOFF) MODE=$$mode $(PLACE_ROUTE) $(LOGS)/handoff_$$mode.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
	  done)

views: handoff
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) handoff/

# Each Liberty view in a one-instance top against the routed block at its
# corner, and each resolved SDC read without the sign-off helper at SS and
# FF. Tables and reports go to build/view_timing.
VIEW_TIMING     := build/view_timing
VIEW_TIMING_ENV := HANDOFF_DIR=$(HANDOFF) OUTPUT_DIR=$(VIEW_TIMING)
STA             := sta -no_init -no_splash -exit

view-timing: handoff
	@rm -rf $(VIEW_TIMING) && mkdir -p $(VIEW_TIMING)
	@for corner in $(HANDOFF_CORNERS); do \
	  SIDE=view CORNER=$$corner $(VIEW_TIMING_ENV) $(STA) scripts/report_view_timing.tcl > $(VIEW_TIMING)/$${corner}_view.log 2>&1 && \
	  SIDE=block CORNER=$$corner $(VIEW_TIMING_ENV) $(OPENROAD) scripts/report_view_timing.tcl > $(VIEW_TIMING)/$${corner}_block.log 2>&1 && \
	  cat $(VIEW_TIMING)/$$corner.txt || { echo "view-timing: $$corner failed, see $(VIEW_TIMING)" >&2; exit 1; }; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  for corner in SS FF; do \
	    SIDE=sdc MODE=$$mode CORNER=$$corner $(VIEW_TIMING_ENV) $(OPENROAD) scripts/report_view_timing.tcl > $(VIEW_TIMING)/$${mode}_$${corner}.log 2>&1 && \
	    cat $(VIEW_TIMING)/$${mode}_$$corner.txt || { echo "view-timing: $$mode at $$corner failed, see $(VIEW_TIMING)" >&2; exit 1; }; \
	  done; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The sign-off command runs first, then the four-state testbench runs, the
# four-state reset check and every own script named scripts/check_*, and
# the target fails if any of them failed.
SIGNOFF_SCRIPTS := $(sort $(wildcard scripts/check_*.sh scripts/check_*.py scripts/check_*.tcl))

signoff: handoff
	@[ -f signoff/bullfinch.toml ] || { echo "signoff: signoff/bullfinch.toml does not exist yet" >&2; exit 1; }
	@[ -n "$(SIGNOFF_SCRIPTS)" ] || { echo "signoff: no own check scripts (scripts/check_*) exist yet" >&2; exit 1; }
	@failed=0; \
	signoff run signoff/bullfinch.toml || failed=1; \
	echo "signoff: four-state testbench runs"; \
	$(FOUR_STATE_BENCH) || failed=1; \
	echo "signoff: four-state reset of the final netlist"; \
	$(FOUR_STATE_RESET) || failed=1; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$script"; \
	  case $$script in \
	    *.py)  python3 $$script || failed=1 ;; \
	    *.sh)  bash $$script || failed=1 ;; \
	    *.tcl) $(PLACE_ROUTE) $(LOGS)/$$(basename $$script .tcl).log $$script || failed=1 ;; \
	  esac; \
	done; \
	exit $$failed

# Hold cells of the final layout by the class of pin that they serve
hold-report: $(STAMPS)/finish
	$(PLACE_ROUTE) $(LOGS)/hold_report.log scripts/report_hold_cells.tcl > /dev/null
	@cat $(BUILD_DIR)/reports/6_final_hold_cells.rpt | sed -n '1,25p'

# Weight-table paths and channel routing of the final layout. TABLE_SPEF
# names another extraction of it, such as the sign-off's, to time with.
TABLE_SPEF ?=
export TABLE_SPEF

table-paths:
	@[ -f $(BUILD_DIR)/6_final.odb ] || { echo "table-paths: $(BUILD_DIR)/6_final.odb does not exist yet" >&2; exit 1; }
	@mkdir -p $(LOGS)
	$(PLACE_ROUTE) $(LOGS)/table_paths.log scripts/report_table_paths.tcl > /dev/null
	@cat $(BUILD_DIR)/reports/6_final_table_paths.rpt

bench:
	@[ -f scripts/run_bench.sh ] || { echo "bench: scripts/run_bench.sh does not exist yet" >&2; exit 1; }
	bash scripts/run_bench.sh

bench-four-state:
	@[ -f scripts/run_bench.sh ] || { echo "bench-four-state: scripts/run_bench.sh does not exist yet" >&2; exit 1; }
	$(FOUR_STATE_BENCH)

cases:
	@[ -f model/gen_cases.py ] || { echo "cases: model/gen_cases.py does not exist yet" >&2; exit 1; }
	python3 model/gen_cases.py

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow by default. The checker refuses symbolic
# links, so it runs in the real path of its folder.
EQUIV_NETLIST ?= $(BUILD_DIR)/6_final.v
EQUIV_DIR     := $(BUILD_DIR)/equivalence

equivalence: $(if $(filter $(BUILD_DIR)/6_final.v,$(EQUIV_NETLIST)),$(STAMPS)/finish,$(STAMPS)/synth)
	@[ -f $(EQUIV_NETLIST) ] || { echo "equivalence: $(EQUIV_NETLIST) does not exist" >&2; exit 1; }
	@mkdir -p $(LOGS) && folder=$$(realpath -m $(EQUIV_DIR)) && \
	rm -rf $$folder && mkdir -p $$folder/in && \
	$(EQUIV_REFERENCE) $$folder/in/reference.v $(RTL) > $(LOGS)/equivalence_reference.log 2>&1 && \
	$(EQUIV_STRIP) $(EQUIV_NETLIST) $$folder/in/netlist.v && \
	cp -r $(BUILD_DIR)/synth/stages $$folder/in/stages && \
	$(EQUIV_JOB) < $(EQUIV_TEMPLATE) > $$folder/job.yaml && \
	cd $$folder && $(EQUIV)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
