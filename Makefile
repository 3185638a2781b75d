# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks of bullfinch
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
LANES   ?=

# Release 1.6 is the compact derivative, laid out from the frozen RTL with
# the patches of eco/ applied in order to a copy of the sources. Every
# stage reads that copy.
BUILD_DIR      := build/bullfinch_compact
SOURCE_DIR     := $(BUILD_DIR)/src
SOURCE_COPIED  := rtl model tb tests scripts tools constraints design.json
PATCHES        := eco/orientation_flag.patch eco/load_set_wrap.patch eco/macro_hold.patch
CONSTRAINT_DIR := constraints
GRADE_SETTINGS := flow/settings_compact.tcl
SYNTH_DIR      := $(SOURCE_DIR)
HANDOFF        := $(BUILD_DIR)/handoff
VIEWS_DIR      := handoff/1.6
PLACE_AFTER    := spare_cells
NETLIST        := $(BUILD_DIR)/synth/bullfinch.v
SDC            := $(CONSTRAINT_DIR)/flow.sdc
STAMPS         := $(BUILD_DIR)/stamps
LOGS           := $(BUILD_DIR)/logs

export BUILD_DIR NETLIST SDC THREADS CONSTRAINT_DIR GRADE_SETTINGS

# The sources are read when a recipe runs, after the copy is made.
RTL_DIR      = $(SYNTH_DIR)/rtl
RTL          = $(RTL_DIR)/bullfinch_pkg.sv $(filter-out $(RTL_DIR)/bullfinch_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CONSTRAINTS := $(CONSTRAINT_DIR)/flow.sdc $(CONSTRAINT_DIR)/ports.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/vt_recovery.tcl $(GRADE_SETTINGS) $(wildcard tools/hooks_*.tcl) $(CONSTRAINTS) $(wildcard signoff/pending)

.PHONY: all source synth place route finish gds picture handoff views view-timing signoff hold-report table-paths bench bench-four-state cases equivalence ci FORCE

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
@mkdir -p $(@D) $(@D)/../logs
@for input in $(2); do \
  [ -e "$$input" ] || { echo "$(1): $$input does not exist yet, so this stage cannot run" >&2; exit 1; }; \
done
@sum=$$( { sha256sum $(2); $(TOOL_VERSIONS); echo '$(5)'; } | sha256sum | cut -c1-64 ); \
if [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
  echo "$(1): inputs unchanged, kept"; \
else \
  rm -f $@; \
  echo "$(1): running, logs in $(patsubst %/stamps,%/logs,$(@D))"; \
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

source: $(STAMPS)/source
synth: $(STAMPS)/synth

# The patches apply in order to a copy of the sources, and design.json of
# the build names the copy's files.
$(STAMPS)/source: FORCE
	$(call stage,source,$(PATCHES) scripts/eco_design.py $(sort $(shell find $(SOURCE_COPIED) -type f -not -path '*/__pycache__/*')), \
	  $(SOURCE_DIR)/design.json $(BUILD_DIR)/design.json, \
	  rm -rf $(SOURCE_DIR) && mkdir -p $(SOURCE_DIR) && cp -r $(SOURCE_COPIED) $(SOURCE_DIR)/ && \
	  for patch in $(PATCHES); do \
	    patch -d $(SOURCE_DIR) -p1 --batch --quiet < $$patch || exit 1; \
	  done > $(LOGS)/source.log 2>&1 && \
	  python3 scripts/eco_design.py $(SOURCE_DIR) $(BUILD_DIR)/design.json)

# Synthesis reads only the copy's RTL, so that a change elsewhere in the
# copied sources, such as a check script, leaves the layout as it is.
$(STAMPS)/synth: $(STAMPS)/source FORCE
	$(call stage,synth,$(RTL) $(SYNTH_SCRIPTS) $(CONSTRAINTS) $(GRADE_SETTINGS),$(NETLIST), \
	  ( cd $(SYNTH_DIR) && GRADE_SETTINGS=$(abspath $(GRADE_SETTINGS)) $(SYNTHESIZE) $(CURDIR)/$(BUILD_DIR)/synth $(LANES) ) > $(LOGS)/synth.log 2>&1,LANES=$(LANES))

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

# A layout whose settings ask for spare cells places them after the
# stitch, in a stage of its own (PLACE_AFTER=spare_cells).
$(STAMPS)/spare_cells: $(STAMPS)/scan_stitch FORCE
	$(call layout,spare_cells,scan_stitch,$(BUILD_DIR)/3_2_spare.odb)

$(STAMPS)/place: $(STAMPS)/$(PLACE_AFTER) FORCE
	$(call layout,place,$(PLACE_AFTER),$(BUILD_DIR)/3_3_place.odb $(BUILD_DIR)/3_3_place.def)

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
# $(call views,LAYOUT,HANDOFF,LOGS)
define views
cp $(1)/6_final.gds $(2)/bullfinch.gds && \
cp $(1)/6_final.v $(2)/bullfinch.v && \
cp doc/bullfinch.pins $(2)/bullfinch.pins && \
for corner in $(HANDOFF_CORNERS); do \
  BUILD_DIR=$(1) HANDOFF_DIR=$(2) CORNER=$$corner $(PLACE_ROUTE) $(3)/handoff_$$corner.log flow/handoff.tcl > /dev/null || exit 1; \
done && \
for mode in $(HANDOFF_MODES); do \
  BUILD_DIR=$(1) HANDOFF_DIR=$(2) MODE=$$mode $(PLACE_ROUTE) $(3)/handoff_$$mode.log flow/handoff_sdc.tcl > /dev/null || exit 1; \
done
endef

$(STAMPS)/handoff: $(STAMPS)/gds $(STAMPS)/parasitics FORCE
	$(call stage,handoff,$(STAMPS)/gds $(STAMPS)/parasitics $(HANDOFF_SCRIPTS) $(FLOW_COMMON) $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc doc/bullfinch.pins, \
	  $(HANDOFF)/bullfinch.gds $(HANDOFF)/bullfinch.v $(HANDOFF)/bullfinch.pins $(HANDOFF_SPEF) $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)), \
	  $(call views,$(BUILD_DIR),$(HANDOFF),$(LOGS)))

views: handoff
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/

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
# four-state reset check, every own script named scripts/check_* and the
# mutant scripts of the patches, and the target fails if any of them
# failed.
SIGNOFF_SCRIPTS := $(sort $(wildcard scripts/check_*.sh scripts/check_*.py scripts/check_*.tcl))
SIGNOFF_CONFIG  := signoff/bullfinch_compact.toml

# The own checks, one line each, with their arguments. Every
# scripts/check_* must have a line here.
CHECKS := \
  scripts/check_clock_slew.sh:--def=$(BUILD_DIR)/6_final.def:--spef=$(BUILD_DIR)/6_final.spef:--work=build/checks/clock_slew \
  scripts/check_floorplan.py:--grade-settings=$(GRADE_SETTINGS):--floorplan=$(BUILD_DIR)/2_2_scan_swap.def:--placed=$(BUILD_DIR)/3_3_place.def:--routed=$(BUILD_DIR)/6_final.def \
  scripts/check_macro_hold.py:--netlist=$(BUILD_DIR)/6_final.v:--work=build/checks/macro_hold \
  scripts/check_pin_order.py:--lef=$(HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(BUILD_DIR)/6_final.v:--work=build/checks/scan_shift \
  scripts/check_slvt_share.py:--def=$(BUILD_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(BUILD_DIR)/6_final.def:--spef=$(BUILD_DIR)/6_final.spef:--work=build/checks/stall_path

signoff: handoff
	@[ -f $(SIGNOFF_CONFIG) ] || { echo "signoff: $(SIGNOFF_CONFIG) does not exist" >&2; exit 1; }
	@[ -n "$(SIGNOFF_SCRIPTS)" ] || { echo "signoff: no own check scripts (scripts/check_*) exist" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no line in CHECKS for $$missing" >&2; exit 1; }
	@failed=0; \
	echo "signoff: release 1.6"; \
	signoff run $(SIGNOFF_CONFIG) || failed=1; \
	echo "signoff: four-state testbench runs"; \
	( cd $(SOURCE_DIR) && $(FOUR_STATE_BENCH) ) || failed=1; \
	echo "signoff: four-state reset of the final netlist"; \
	$(FOUR_STATE_RESET) --netlist $(BUILD_DIR)/6_final.v --work build/checks/reset || failed=1; \
	for check in $(CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: mutants of the orientation flag"; \
	( cd $(SOURCE_DIR) && bash scripts/flag_mutants.sh ) || failed=1; \
	echo "signoff: mutants of the slot wrap"; \
	( cd $(SOURCE_DIR) && bash scripts/wrap_mutants.sh ) || failed=1; \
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

# The testbench of the patched sources, in the copy
bench: $(STAMPS)/source
	cd $(SOURCE_DIR) && bash scripts/run_bench.sh

bench-four-state: $(STAMPS)/source
	cd $(SOURCE_DIR) && $(FOUR_STATE_BENCH)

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
