# ============================================================================
# Makefile
# Synthesis, layout, hand-off views and checks of bullfinch
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 4
LANES   ?=

# A speed grade or a derivative runs the same rules in a make of its own,
# which sets BUILD_DIR, CONSTRAINT_DIR, GRADE_SETTINGS, SYNTH_DIR, HANDOFF,
# VIEWS_DIR and PLACE_AFTER (sections Speed grade and Compact derivative
# below).
BUILD_DIR      := build/bullfinch
CONSTRAINT_DIR := constraints
GRADE_SETTINGS :=
SYNTH_DIR      := .
HANDOFF        := build/handoff
VIEWS_DIR      := handoff
PLACE_AFTER    := scan_stitch
NETLIST        := $(BUILD_DIR)/synth/bullfinch.v
SDC            := $(CONSTRAINT_DIR)/flow.sdc
STAMPS         := $(BUILD_DIR)/stamps
LOGS           := $(BUILD_DIR)/logs

export BUILD_DIR NETLIST SDC THREADS CONSTRAINT_DIR GRADE_SETTINGS

RTL_DIR     := $(if $(filter .,$(SYNTH_DIR)),rtl,$(SYNTH_DIR)/rtl)
RTL         := $(RTL_DIR)/bullfinch_pkg.sv $(filter-out $(RTL_DIR)/bullfinch_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
CONSTRAINTS := $(CONSTRAINT_DIR)/flow.sdc $(CONSTRAINT_DIR)/ports.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl flow/vt_recovery.tcl $(GRADE_SETTINGS) $(wildcard tools/hooks_*.tcl) $(CONSTRAINTS) $(wildcard signoff/pending)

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

synth: $(STAMPS)/synth

$(STAMPS)/synth: FORCE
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
# ECO 1: orientation flag, release 1.1
# ----------------------------------------------------------------------------

# The patch in eco/ applies to a copy of the sources, whose synthesis is
# compared with the release's. The logic that differs is placed and routed
# on the release's final database, which stays as it is.
ECO_DIR     := build/eco1
ECO_SOURCE  := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_LOGS    := $(ECO_DIR)/logs
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_PATCH   := eco/orientation_flag.patch
ECO_COPIED  := rtl model tb tests scripts tools constraints design.json
ECO_SPEF    := $(ECO_HANDOFF)/bullfinch_slow.spef $(ECO_HANDOFF)/bullfinch_fast.spef

ECO_CELL_VIEWS = \
  $(foreach flavour,L SL R,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) \
  $(addprefix --liberty ,$(filter-out %fakeram_256x64.lib %fakeram7_128x64.lib,$(EQUIV_LIBERTY)))

.PHONY: eco-source eco-synth eco-route eco-finish eco-handoff eco-views eco-picture eco-signoff eco-equivalence

eco-source: $(ECO_STAMPS)/source
eco-synth: $(ECO_STAMPS)/synth
eco-route: $(ECO_STAMPS)/route
eco-finish: $(ECO_STAMPS)/finish
eco-handoff: $(ECO_STAMPS)/handoff

$(ECO_STAMPS)/source: FORCE
	$(call stage,eco_source,$(ECO_PATCH) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')), \
	  $(ECO_SOURCE)/design.json $(ECO_DIR)/design.json, \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && cp -r $(ECO_COPIED) $(ECO_SOURCE)/ && \
	  patch -d $(ECO_SOURCE) -p1 --batch --quiet < $(ECO_PATCH) > $(ECO_LOGS)/source.log 2>&1 && \
	  python3 scripts/eco_design.py $(ECO_SOURCE) $(ECO_DIR)/design.json)

# Synthesis of the patched RTL, in the copy, by the release's script
$(ECO_STAMPS)/synth: $(ECO_STAMPS)/source FORCE
	$(call stage,eco_synth,$(ECO_STAMPS)/source $(SYNTH_SCRIPTS),$(ECO_DIR)/synth/bullfinch.v, \
	  ( cd $(ECO_SOURCE) && $(SYNTHESIZE) $(CURDIR)/$(ECO_DIR)/synth $(LANES) > $(CURDIR)/$(ECO_LOGS)/synth.log 2>&1 ),LANES=$(LANES))

# Cells to add and register pins to connect anew
$(ECO_STAMPS)/difference: $(ECO_STAMPS)/synth $(STAMPS)/finish FORCE
	$(call stage,eco_difference,$(ECO_STAMPS)/synth $(STAMPS)/synth $(STAMPS)/finish flow/eco_netlist.py,$(ECO_DIR)/patch.tcl, \
	  mkdir -p $(ECO_DIR)/reports && \
	  python3 flow/eco_netlist.py --release $(NETLIST) --patched $(ECO_DIR)/synth/bullfinch.v \
	    --layout $(BUILD_DIR)/6_final.v $(ECO_CELL_VIEWS) --out $(ECO_DIR)/patch.tcl \
	    --report $(ECO_DIR)/reports/eco_difference.rpt > $(ECO_LOGS)/difference.log 2>&1)

$(ECO_STAMPS)/route: $(ECO_STAMPS)/difference FORCE
	$(call stage,eco_route,$(ECO_STAMPS)/difference flow/eco_route.tcl $(FLOW_COMMON),$(ECO_DIR)/6_1_eco_route.odb, \
	  BUILD_DIR=$(ECO_DIR) ECO_START=$(BUILD_DIR)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(PLACE_ROUTE) $(ECO_LOGS)/eco_route.log flow/eco_route.tcl > /dev/null)

$(ECO_STAMPS)/finish: $(ECO_STAMPS)/route FORCE
	$(call stage,eco_finish,$(ECO_STAMPS)/route flow/eco_finish.tcl $(FLOW_COMMON), \
	  $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v, \
	  BUILD_DIR=$(ECO_DIR) $(PLACE_ROUTE) $(ECO_LOGS)/eco_finish.log flow/eco_finish.tcl > /dev/null)

$(ECO_STAMPS)/gds: $(ECO_STAMPS)/finish FORCE
	$(call stage,eco_gds,$(ECO_STAMPS)/finish flow/gds.py,$(ECO_DIR)/6_final.gds, \
	  BUILD_DIR=$(ECO_DIR) klayout -zz -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1)

$(ECO_STAMPS)/parasitics: $(ECO_STAMPS)/finish FORCE
	$(call stage,eco_parasitics,$(ECO_STAMPS)/finish flow/handoff_parasitics.tcl $(FLOW_COMMON),$(ECO_SPEF), \
	  mkdir -p $(ECO_HANDOFF) && \
	  BUILD_DIR=$(ECO_DIR) HANDOFF_DIR=$(ECO_HANDOFF) CORNER=SS $(OPENROAD) flow/handoff_parasitics.tcl > $(ECO_LOGS)/handoff_parasitics.log 2>&1)

$(ECO_STAMPS)/handoff: $(ECO_STAMPS)/gds $(ECO_STAMPS)/parasitics FORCE
	$(call stage,eco_handoff,$(ECO_STAMPS)/gds $(ECO_STAMPS)/parasitics $(HANDOFF_SCRIPTS) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc doc/bullfinch.pins, \
	  $(ECO_HANDOFF)/bullfinch.gds $(ECO_HANDOFF)/bullfinch.v $(ECO_HANDOFF)/bullfinch.pins $(ECO_SPEF) $(addprefix $(ECO_HANDOFF)/,$(COMMITTED_VIEWS)), \
	  $(call views,$(ECO_DIR),$(ECO_HANDOFF),$(ECO_LOGS)))

eco-views: eco-handoff
	mkdir -p handoff/1.1
	cp $(addprefix $(ECO_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/1.1/

eco-picture: $(ECO_STAMPS)/finish
	BUILD_DIR=$(ECO_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl > $(ECO_LOGS)/picture.log 2>&1
	BUILD_DIR=$(ECO_DIR) klayout -zz -r flow/layout_image.py >> $(ECO_LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# ECO 2: power recovery, release 1.2
# ----------------------------------------------------------------------------

# Cells of release 1.1's routed layout take smaller drives and higher
# threshold voltages where the slow corner's slack allows it. The function
# and the netlist's connections stay as they are.
ECO2_DIR     := build/eco2
ECO2_STAMPS  := $(ECO2_DIR)/stamps
ECO2_LOGS    := $(ECO2_DIR)/logs
ECO2_HANDOFF := $(ECO2_DIR)/handoff
ECO2_SPEF    := $(ECO2_HANDOFF)/bullfinch_slow.spef $(ECO2_HANDOFF)/bullfinch_fast.spef

.PHONY: compact-source
.PHONY: eco2-resize eco2-route eco2-finish eco2-handoff eco2-views eco2-picture eco2-equivalence

POWER_SCRIPTS := flow/power_route.tcl flow/power_paths.tcl flow/power_settings.tcl \
                 flow/power_extraction.tcl flow/power_rcx.tcl

eco2-resize: $(ECO2_STAMPS)/resize
eco2-route: $(ECO2_STAMPS)/route
eco2-finish: $(ECO2_STAMPS)/finish
eco2-handoff: $(ECO2_STAMPS)/handoff

# The moves, planned and timed on the sign-off extraction of release 1.1
$(ECO2_STAMPS)/resize: $(ECO_STAMPS)/finish $(ECO_STAMPS)/parasitics FORCE
	$(call stage,eco2_resize,$(ECO_STAMPS)/finish $(ECO_STAMPS)/parasitics flow/power_recovery.tcl flow/power_paths.tcl flow/power_settings.tcl $(FLOW_COMMON), \
	  $(ECO2_DIR)/power_changes.tsv $(ECO2_DIR)/7_1_power_resize.odb, \
	  BUILD_DIR=$(ECO2_DIR) POWER_START=$(ECO_DIR)/6_final.odb POWER_START_SPEF=$(ECO_HANDOFF)/bullfinch_slow.spef \
	  $(PLACE_ROUTE) $(ECO2_LOGS)/power_recovery.log flow/power_recovery.tcl > /dev/null)

# The moves made on release 1.1's database, and the nets whose pins
# changed routed again
$(ECO2_STAMPS)/route: $(ECO2_STAMPS)/resize FORCE
	$(call stage,eco2_route,$(ECO2_STAMPS)/resize $(POWER_SCRIPTS) $(FLOW_COMMON),$(ECO2_DIR)/6_1_eco_route.odb, \
	  BUILD_DIR=$(ECO2_DIR) POWER_START=$(ECO_DIR)/6_final.odb POWER_START_SPEF=$(ECO_HANDOFF)/bullfinch_slow.spef \
	  POWER_CHANGES=$(ECO2_DIR)/power_changes.tsv POWER_EXTRACTOR="$(OPENROAD)" \
	  $(PLACE_ROUTE) $(ECO2_LOGS)/power_route.log flow/power_route.tcl > /dev/null)

# Hold, fill and outputs as in release 1.1's ECO, timed at the end on the
# sign-off extraction
$(ECO2_STAMPS)/finish: $(ECO2_STAMPS)/route FORCE
	$(call stage,eco2_finish,$(ECO2_STAMPS)/route flow/eco_finish.tcl flow/power_extraction.tcl flow/power_rcx.tcl $(FLOW_COMMON), \
	  $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v, \
	  BUILD_DIR=$(ECO2_DIR) FINISH_EXTRACTION=flow/power_extraction.tcl POWER_EXTRACTOR="$(OPENROAD)" \
	  $(PLACE_ROUTE) $(ECO2_LOGS)/eco_finish.log flow/eco_finish.tcl > /dev/null)

$(ECO2_STAMPS)/gds: $(ECO2_STAMPS)/finish FORCE
	$(call stage,eco2_gds,$(ECO2_STAMPS)/finish flow/gds.py,$(ECO2_DIR)/6_final.gds, \
	  BUILD_DIR=$(ECO2_DIR) klayout -zz -r flow/gds.py > $(ECO2_LOGS)/gds.log 2>&1)

$(ECO2_STAMPS)/parasitics: $(ECO2_STAMPS)/finish FORCE
	$(call stage,eco2_parasitics,$(ECO2_STAMPS)/finish flow/handoff_parasitics.tcl $(FLOW_COMMON),$(ECO2_SPEF), \
	  mkdir -p $(ECO2_HANDOFF) && \
	  BUILD_DIR=$(ECO2_DIR) HANDOFF_DIR=$(ECO2_HANDOFF) CORNER=SS $(OPENROAD) flow/handoff_parasitics.tcl > $(ECO2_LOGS)/handoff_parasitics.log 2>&1)

$(ECO2_STAMPS)/handoff: $(ECO2_STAMPS)/gds $(ECO2_STAMPS)/parasitics FORCE
	$(call stage,eco2_handoff,$(ECO2_STAMPS)/gds $(ECO2_STAMPS)/parasitics $(HANDOFF_SCRIPTS) $(FLOW_COMMON) constraints/func.sdc constraints/shift.sdc doc/bullfinch.pins, \
	  $(ECO2_HANDOFF)/bullfinch.gds $(ECO2_HANDOFF)/bullfinch.v $(ECO2_HANDOFF)/bullfinch.pins $(ECO2_SPEF) $(addprefix $(ECO2_HANDOFF)/,$(COMMITTED_VIEWS)), \
	  $(call views,$(ECO2_DIR),$(ECO2_HANDOFF),$(ECO2_LOGS)))

eco2-views: eco2-handoff
	mkdir -p handoff/1.2
	cp $(addprefix $(ECO2_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/1.2/

eco2-picture: $(ECO2_STAMPS)/finish
	BUILD_DIR=$(ECO2_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl > $(ECO2_LOGS)/picture.log 2>&1
	BUILD_DIR=$(ECO2_DIR) klayout -zz -r flow/layout_image.py >> $(ECO2_LOGS)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Speed grade: 1.6 GHz, release 1.3
# ----------------------------------------------------------------------------

# Release 1.1's RTL, patched on a copy of the sources as for ECO 1, and
# eco/speed_grade.patch after it where that exists, implemented anew at
# 625 ps in the outline and pins of release 1.0. The stages are the rules
# above, run by a make of their own on build/bullfinch_1600, as
# grade-route, grade-finish, grade-handoff, grade-views, grade-picture,
# grade-equivalence and so on.
GRADE_DIR     := build/bullfinch_1600
GRADE_SOURCE  := $(GRADE_DIR)/src
GRADE_STAMPS  := $(GRADE_DIR)/stamps
GRADE_LOGS    := $(GRADE_DIR)/logs
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_SDC_DIR := constraints/bullfinch_1600
GRADE_PATCHES := $(ECO_PATCH) $(wildcard eco/speed_grade.patch)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GRADE_DIR) CONSTRAINT_DIR=$(GRADE_SDC_DIR) \
               GRADE_SETTINGS=flow/settings_1600.tcl SYNTH_DIR=$(GRADE_SOURCE) \
               HANDOFF=$(GRADE_HANDOFF) VIEWS_DIR=handoff/1.3

$(GRADE_STAMPS)/source: FORCE
	$(call stage,grade_source,$(GRADE_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')), \
	  $(GRADE_SOURCE)/design.json $(GRADE_DIR)/design.json, \
	  rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE) && cp -r $(ECO_COPIED) $(GRADE_SOURCE)/ && \
	  for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_SOURCE) -p1 --batch --quiet < $$patch || exit 1; \
	  done > $(GRADE_LOGS)/source.log 2>&1 && \
	  python3 scripts/eco_design.py $(GRADE_SOURCE) $(GRADE_DIR)/design.json \
	    --clock-ns 0.625 --flow-sdc $(GRADE_SDC_DIR)/flow.sdc)

grade-source: $(GRADE_STAMPS)/source

grade-%: $(GRADE_STAMPS)/source FORCE
	@$(GRADE_MAKE) $*

# ----------------------------------------------------------------------------
# Compact derivative, release 1.4
# ----------------------------------------------------------------------------

# Release 1.1's RTL, patched on a copy of the sources as for ECO 1,
# implemented anew at 703 ps in an outline of 90% of release 1.0's die,
# with spare cells. Its stages run by a make of their own on
# build/bullfinch_compact, as compact-finish, compact-handoff,
# compact-views, compact-picture, compact-equivalence and so on.
COMPACT_DIR     := build/bullfinch_compact
COMPACT_SOURCE  := $(COMPACT_DIR)/src
COMPACT_STAMPS  := $(COMPACT_DIR)/stamps
COMPACT_LOGS    := $(COMPACT_DIR)/logs
COMPACT_HANDOFF := $(COMPACT_DIR)/handoff

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) CONSTRAINT_DIR=constraints \
                 GRADE_SETTINGS=flow/settings_compact.tcl SYNTH_DIR=$(COMPACT_SOURCE) \
                 HANDOFF=$(COMPACT_HANDOFF) VIEWS_DIR=handoff/1.4 PLACE_AFTER=spare_cells

$(COMPACT_STAMPS)/source: FORCE
	$(call stage,compact_source,$(ECO_PATCH) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')), \
	  $(COMPACT_SOURCE)/design.json $(COMPACT_DIR)/design.json, \
	  rm -rf $(COMPACT_SOURCE) && mkdir -p $(COMPACT_SOURCE) && cp -r $(ECO_COPIED) $(COMPACT_SOURCE)/ && \
	  patch -d $(COMPACT_SOURCE) -p1 --batch --quiet < $(ECO_PATCH) > $(COMPACT_LOGS)/source.log 2>&1 && \
	  python3 scripts/eco_design.py $(COMPACT_SOURCE) $(COMPACT_DIR)/design.json)

compact-source: $(COMPACT_STAMPS)/source

compact-%: $(COMPACT_STAMPS)/source FORCE
	@$(COMPACT_MAKE) $*

# ----------------------------------------------------------------------------
# Metal-only fix on the compact derivative, release 1.5
# ----------------------------------------------------------------------------

# The derivative's sources with eco/load_set_wrap.patch after the
# orientation flag's, synthesized by the derivative's script. The changed
# logic is mapped onto spare gates of release 1.4's final layout, and only
# the nets that it changes are routed again, on V1 to M4. No cell is added,
# removed or moved.
FIX_DIR      := build/compact_eco1
FIX_SOURCE   := $(FIX_DIR)/src
FIX_STAMPS   := $(FIX_DIR)/stamps
FIX_LOGS     := $(FIX_DIR)/logs
FIX_HANDOFF  := $(FIX_DIR)/handoff
FIX_PATCHES  := $(ECO_PATCH) eco/load_set_wrap.patch
FIX_SPEF     := $(FIX_HANDOFF)/bullfinch_slow.spef $(FIX_HANDOFF)/bullfinch_fast.spef
FIX_SETTINGS := flow/settings_compact.tcl
FIX_SCRIPTS  := flow/settings_metal_fix.tcl flow/metal_fix_route.tcl flow/splice_def.py flow/metal_fix_finish.tcl
FIX_ENV       = BUILD_DIR=$(FIX_DIR) GRADE_SETTINGS=$(abspath $(FIX_SETTINGS)) \
                FIX_START=$(COMPACT_DIR)/6_final.def FIX_PATCH=$(FIX_DIR)/fix.tcl

.PHONY: fix-source fix-synth fix-map fix-route fix-finish fix-gds fix-handoff fix-views fix-picture fix-masks fix-equivalence

fix-source: $(FIX_STAMPS)/source
fix-synth: $(FIX_STAMPS)/synth
fix-map: $(FIX_STAMPS)/map
fix-route: $(FIX_STAMPS)/route
fix-finish: $(FIX_STAMPS)/finish
fix-gds: $(FIX_STAMPS)/gds
fix-handoff: $(FIX_STAMPS)/handoff

$(FIX_STAMPS)/source: FORCE
	$(call stage,fix_source,$(FIX_PATCHES) scripts/eco_design.py $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')), \
	  $(FIX_SOURCE)/design.json $(FIX_DIR)/design.json, \
	  rm -rf $(FIX_SOURCE) && mkdir -p $(FIX_SOURCE) && cp -r $(ECO_COPIED) $(FIX_SOURCE)/ && \
	  for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SOURCE) -p1 --batch --quiet < $$patch || exit 1; \
	  done > $(FIX_LOGS)/source.log 2>&1 && \
	  python3 scripts/eco_design.py $(FIX_SOURCE) $(FIX_DIR)/design.json)

$(FIX_STAMPS)/synth: $(FIX_STAMPS)/source FORCE
	$(call stage,fix_synth,$(FIX_STAMPS)/source $(SYNTH_SCRIPTS) $(FIX_SETTINGS),$(FIX_DIR)/synth/bullfinch.v, \
	  ( cd $(FIX_SOURCE) && GRADE_SETTINGS=$(abspath $(FIX_SETTINGS)) $(SYNTHESIZE) $(CURDIR)/$(FIX_DIR)/synth $(LANES) ) > $(FIX_LOGS)/synth.log 2>&1,LANES=$(LANES))

# Release 1.4's final layout, built by the derivative's own make. That
# make reads this file too, with its stage rules for the same stamp.
ifneq ($(BUILD_DIR),$(COMPACT_DIR))
$(COMPACT_STAMPS)/finish: $(COMPACT_STAMPS)/source FORCE
	@$(COMPACT_MAKE) finish
endif

# The changed register inputs, their new logic in spare gates and the
# group that takes it, from the two syntheses and release 1.4's layout
$(FIX_STAMPS)/map: $(FIX_STAMPS)/synth $(COMPACT_STAMPS)/finish FORCE
	$(call stage,fix_map,$(FIX_STAMPS)/synth $(COMPACT_DIR)/synth/bullfinch.v $(COMPACT_DIR)/6_final.v $(COMPACT_DIR)/6_final.def flow/spare_map.py flow/eco_netlist.py,$(FIX_DIR)/fix.tcl, \
	  mkdir -p $(FIX_DIR)/reports && \
	  python3 flow/spare_map.py --release $(COMPACT_DIR)/synth/bullfinch.v --patched $(FIX_DIR)/synth/bullfinch.v \
	    --layout $(COMPACT_DIR)/6_final.v --def $(COMPACT_DIR)/6_final.def $(ECO_CELL_VIEWS) --net-prefix wrap_fix \
	    --out $(FIX_DIR)/fix.tcl --report $(FIX_DIR)/reports/fix_map.rpt > $(FIX_LOGS)/map.log 2>&1)

# The fix's nets routed among the held wires, then spliced into release
# 1.4's DEF
$(FIX_STAMPS)/route: $(FIX_STAMPS)/map FORCE
	$(call stage,fix_route,$(FIX_STAMPS)/map $(COMPACT_DIR)/6_final.def $(FIX_SCRIPTS) $(FLOW_COMMON) $(FIX_SETTINGS),$(FIX_DIR)/6_1_fix_splice.def, \
	  $(FIX_ENV) $(PLACE_ROUTE) $(FIX_LOGS)/fix_route.log flow/metal_fix_route.tcl > /dev/null && \
	  python3 flow/splice_def.py --start $(COMPACT_DIR)/6_final.def --routed $(FIX_DIR)/6_1_fix_route.def \
	    --nets $(FIX_DIR)/6_1_fix_nets.txt --out $(FIX_DIR)/6_1_fix_splice.def > $(FIX_LOGS)/splice.log 2>&1)

$(FIX_STAMPS)/finish: $(FIX_STAMPS)/route FORCE
	$(call stage,fix_finish,$(FIX_STAMPS)/route $(FIX_SCRIPTS) $(FLOW_COMMON) $(FIX_SETTINGS), \
	  $(FIX_DIR)/6_final.odb $(FIX_DIR)/6_final.def $(FIX_DIR)/6_final.v, \
	  $(FIX_ENV) $(PLACE_ROUTE) $(FIX_LOGS)/fix_finish.log flow/metal_fix_finish.tcl > /dev/null)

$(FIX_STAMPS)/gds: $(FIX_STAMPS)/finish FORCE
	$(call stage,fix_gds,$(FIX_STAMPS)/finish flow/gds.py,$(FIX_DIR)/6_final.gds, \
	  BUILD_DIR=$(FIX_DIR) klayout -zz -r flow/gds.py > $(FIX_LOGS)/gds.log 2>&1)

$(FIX_STAMPS)/parasitics: $(FIX_STAMPS)/finish FORCE
	$(call stage,fix_parasitics,$(FIX_STAMPS)/finish flow/handoff_parasitics.tcl $(FLOW_COMMON) $(FIX_SETTINGS),$(FIX_SPEF), \
	  mkdir -p $(FIX_HANDOFF) && \
	  $(FIX_ENV) HANDOFF_DIR=$(FIX_HANDOFF) CORNER=SS $(OPENROAD) flow/handoff_parasitics.tcl > $(FIX_LOGS)/handoff_parasitics.log 2>&1)

$(FIX_STAMPS)/handoff: $(FIX_STAMPS)/gds $(FIX_STAMPS)/parasitics FORCE
	$(call stage,fix_handoff,$(FIX_STAMPS)/gds $(FIX_STAMPS)/parasitics $(HANDOFF_SCRIPTS) $(FLOW_COMMON) $(FIX_SETTINGS) constraints/func.sdc constraints/shift.sdc doc/bullfinch.pins, \
	  $(FIX_HANDOFF)/bullfinch.gds $(FIX_HANDOFF)/bullfinch.v $(FIX_HANDOFF)/bullfinch.pins $(FIX_SPEF) $(addprefix $(FIX_HANDOFF)/,$(COMMITTED_VIEWS)), \
	  export GRADE_SETTINGS=$(abspath $(FIX_SETTINGS)) && $(call views,$(FIX_DIR),$(FIX_HANDOFF),$(FIX_LOGS)))

fix-views: fix-handoff
	mkdir -p handoff/1.5
	cp $(addprefix $(FIX_HANDOFF)/,$(COMMITTED_VIEWS)) handoff/1.5/

# The whole layout, and the fix's window against release 1.4
FIX_PICTURE_BOX := 38.5,112.5,46.5,122.5

fix-picture: $(FIX_STAMPS)/gds $(COMPACT_STAMPS)/finish
	BUILD_DIR=$(FIX_DIR) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/layout_image.tcl > $(FIX_LOGS)/picture.log 2>&1
	BUILD_DIR=$(FIX_DIR) klayout -zz -r flow/layout_image.py >> $(FIX_LOGS)/picture.log 2>&1
	klayout -zz -r flow/fix_image.py -rd before=$(COMPACT_DIR)/6_final.gds -rd after=$(FIX_DIR)/6_final.gds \
	  -rd box=$(FIX_PICTURE_BOX) -rd image=$(FIX_DIR)/fix.png >> $(FIX_LOGS)/picture.log 2>&1

# Each mask layer of the fix's GDS against release 1.4's, flattened and
# merged. It fails where a layer that the fix holds differs, and stands in
# for sign-off's M1 item, which counts the landing pads of new V1 vias.
FIX_HELD_MASKS := M1,M5,M6,M7,V4,V5,V6

FIX_MASKS = mkdir -p $(FIX_DIR)/reports && \
            klayout -zz -r scripts/mask_changes.py -rd before=$(COMPACT_DIR)/6_final.gds -rd after=$(FIX_DIR)/6_final.gds \
              -rd held=$(FIX_HELD_MASKS) -rd report=$(FIX_DIR)/reports/mask_changes.rpt

fix-masks: $(FIX_STAMPS)/gds $(COMPACT_STAMPS)/finish
	$(FIX_MASKS)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The sign-off command runs first, then the four-state testbench runs, the
# four-state reset check and every own script named scripts/check_*, and
# the target fails if any of them failed.
SIGNOFF_SCRIPTS := $(sort $(wildcard scripts/check_*.sh scripts/check_*.py scripts/check_*.tcl))

# The own checks on the ECO layout, one line each, with their arguments.
# Every scripts/check_* must have a line here.
ECO_CHECKS := \
  scripts/check_clock_slew.sh:--def=$(ECO_DIR)/6_final.def:--spef=$(ECO_DIR)/6_final.spef:--work=build/checks/eco1/clock_slew \
  scripts/check_floorplan.py:--placed=$(ECO_DIR)/6_final.def:--routed=$(ECO_DIR)/6_final.def \
  scripts/check_pin_order.py:--lef=$(ECO_HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(ECO_DIR)/6_final.v:--work=build/checks/eco1/scan_shift \
  scripts/check_slvt_share.py:--def=$(ECO_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(ECO_DIR)/6_final.def:--spef=$(ECO_DIR)/6_final.spef:--work=build/checks/eco1/stall_path

# The same checks on the layout of release 1.2
ECO2_CHECKS := \
  scripts/check_clock_slew.sh:--def=$(ECO2_DIR)/6_final.def:--spef=$(ECO2_DIR)/6_final.spef:--work=build/checks/eco2/clock_slew \
  scripts/check_floorplan.py:--placed=$(ECO2_DIR)/6_final.def:--routed=$(ECO2_DIR)/6_final.def \
  scripts/check_pin_order.py:--lef=$(ECO2_HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(ECO2_DIR)/6_final.v:--work=build/checks/eco2/scan_shift \
  scripts/check_slvt_share.py:--def=$(ECO2_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(ECO2_DIR)/6_final.def:--spef=$(ECO2_DIR)/6_final.spef:--work=build/checks/eco2/stall_path

# The same checks on the layout of the 1.6 GHz grade, with its constraints,
# and its outline, pins and layers held to release 1.0's
GRADE_CHECKS := \
  scripts/check_clock_slew.sh:--def=$(GRADE_DIR)/6_final.def:--spef=$(GRADE_DIR)/6_final.spef:--func-sdc=$(GRADE_SDC_DIR)/func.sdc:--shift-sdc=$(GRADE_SDC_DIR)/shift.sdc:--work=build/checks/grade/clock_slew \
  scripts/check_floorplan.py:--grade-settings=flow/settings_1600.tcl:--floorplan=$(GRADE_DIR)/2_2_scan_swap.def:--placed=$(GRADE_DIR)/3_3_place.def:--routed=$(GRADE_DIR)/6_final.def:--outline-of=$(BUILD_DIR)/6_final.def \
  scripts/check_pin_order.py:--lef=$(GRADE_HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(GRADE_DIR)/6_final.v:--work=build/checks/grade/scan_shift \
  scripts/check_slvt_share.py:--def=$(GRADE_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(GRADE_DIR)/6_final.def:--spef=$(GRADE_DIR)/6_final.spef:--sdc=$(GRADE_SDC_DIR)/func.sdc:--work=build/checks/grade/stall_path

# The same checks on the derivative's layout, whose floorplan check takes
# its own outline, starting utilization and die ceiling from its settings
COMPACT_CHECKS := \
  scripts/check_clock_slew.sh:--def=$(COMPACT_DIR)/6_final.def:--spef=$(COMPACT_DIR)/6_final.spef:--work=build/checks/compact/clock_slew \
  scripts/check_floorplan.py:--grade-settings=flow/settings_compact.tcl:--floorplan=$(COMPACT_DIR)/2_2_scan_swap.def:--placed=$(COMPACT_DIR)/3_3_place.def:--routed=$(COMPACT_DIR)/6_final.def \
  scripts/check_pin_order.py:--lef=$(COMPACT_HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(COMPACT_DIR)/6_final.v:--work=build/checks/compact/scan_shift \
  scripts/check_slvt_share.py:--def=$(COMPACT_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(COMPACT_DIR)/6_final.def:--spef=$(COMPACT_DIR)/6_final.spef:--work=build/checks/compact/stall_path

# The same checks on the fixed layout of release 1.5, with the derivative's
# floorplan and placement, which the fix leaves as they are
FIX_CHECKS := \
  scripts/check_clock_slew.sh:--def=$(FIX_DIR)/6_final.def:--spef=$(FIX_DIR)/6_final.spef:--work=build/checks/fix/clock_slew \
  scripts/check_floorplan.py:--grade-settings=flow/settings_compact.tcl:--floorplan=$(COMPACT_DIR)/2_2_scan_swap.def:--placed=$(COMPACT_DIR)/3_3_place.def:--routed=$(FIX_DIR)/6_final.def \
  scripts/check_pin_order.py:--lef=$(FIX_HANDOFF)/bullfinch.lef \
  scripts/check_scan_shift.py:--netlist=$(FIX_DIR)/6_final.v:--work=build/checks/fix/scan_shift \
  scripts/check_slvt_share.py:--def=$(FIX_DIR)/6_final.def \
  scripts/check_stall_path.sh:--def=$(FIX_DIR)/6_final.def:--spef=$(FIX_DIR)/6_final.spef:--work=build/checks/fix/stall_path

signoff: handoff eco-handoff eco2-handoff grade-handoff compact-handoff fix-handoff
	@[ -f signoff/bullfinch.toml ] || { echo "signoff: signoff/bullfinch.toml does not exist yet" >&2; exit 1; }
	@[ -n "$(SIGNOFF_SCRIPTS)" ] || { echo "signoff: no own check scripts (scripts/check_*) exist yet" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(ECO_CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no ECO line for $$missing" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(ECO2_CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no line of release 1.2 for $$missing" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(GRADE_CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no line of the 1.6 GHz grade for $$missing" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(COMPACT_CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no line of the compact derivative for $$missing" >&2; exit 1; }
	@missing="$(filter-out $(foreach check,$(FIX_CHECKS),$(firstword $(subst :, ,$(check)))),$(SIGNOFF_SCRIPTS))"; \
	[ -z "$$missing" ] || { echo "signoff: no line of the metal fix for $$missing" >&2; exit 1; }
	@failed=0; \
	echo "signoff: release 1.0"; \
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
	echo "signoff: release 1.1, the ECO on release 1.0"; \
	signoff run signoff/bullfinch_eco1.toml || failed=1; \
	echo "signoff: four-state testbench runs of the patched sources"; \
	( cd $(ECO_SOURCE) && $(FOUR_STATE_BENCH) ) || failed=1; \
	echo "signoff: four-state reset of the ECO netlist"; \
	$(FOUR_STATE_RESET) --netlist $(ECO_DIR)/6_final.v --work build/checks/eco1/reset || failed=1; \
	for check in $(ECO_CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script on the ECO layout"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: mutants of the flag path"; \
	( cd $(ECO_SOURCE) && bash scripts/flag_mutants.sh ) || failed=1; \
	echo "signoff: release 1.2, the power recovery on release 1.1"; \
	signoff run signoff/bullfinch_eco2.toml || failed=1; \
	echo "signoff: four-state reset of the netlist of release 1.2"; \
	$(FOUR_STATE_RESET) --netlist $(ECO2_DIR)/6_final.v --work build/checks/eco2/reset || failed=1; \
	for check in $(ECO2_CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script on the layout of release 1.2"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: release 1.3, the 1.6 GHz grade"; \
	signoff run signoff/bullfinch_1600.toml || failed=1; \
	echo "signoff: four-state testbench runs of the grade's sources"; \
	( cd $(GRADE_SOURCE) && $(FOUR_STATE_BENCH) ) || failed=1; \
	echo "signoff: four-state reset of the grade's netlist"; \
	$(FOUR_STATE_RESET) --netlist $(GRADE_DIR)/6_final.v --work build/checks/grade/reset || failed=1; \
	for check in $(GRADE_CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script on the layout of the 1.6 GHz grade"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: release 1.4, the compact derivative"; \
	signoff run signoff/bullfinch_compact.toml || failed=1; \
	echo "signoff: four-state testbench runs of the derivative's sources"; \
	( cd $(COMPACT_SOURCE) && $(FOUR_STATE_BENCH) ) || failed=1; \
	echo "signoff: four-state reset of the derivative's netlist"; \
	$(FOUR_STATE_RESET) --netlist $(COMPACT_DIR)/6_final.v --work build/checks/compact/reset || failed=1; \
	for check in $(COMPACT_CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script on the layout of the compact derivative"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: release 1.5, the metal fix on the compact derivative"; \
	signoff run signoff/bullfinch_compact_eco1.toml || failed=1; \
	echo "signoff: four-state testbench runs of the fix's sources"; \
	( cd $(FIX_SOURCE) && $(FOUR_STATE_BENCH) ) || failed=1; \
	echo "signoff: four-state reset of the fixed netlist"; \
	$(FOUR_STATE_RESET) --netlist $(FIX_DIR)/6_final.v --work build/checks/fix/reset || failed=1; \
	for check in $(FIX_CHECKS); do \
	  script=$${check%%:*}; \
	  arguments=$$(echo "$${check#*:}" | tr ':=' '  '); \
	  echo "signoff: $$script on the fixed layout"; \
	  case $$script in \
	    *.py) python3 $$script $$arguments || failed=1 ;; \
	    *.sh) bash $$script $$arguments || failed=1 ;; \
	  esac; \
	done; \
	echo "signoff: mutants of the slot wrap"; \
	( cd $(FIX_SOURCE) && bash scripts/wrap_mutants.sh ) || failed=1; \
	echo "signoff: mask layers of the fix against release 1.4"; \
	$(FIX_MASKS) || failed=1; \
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

# The ECO's final netlist against the patched RTL, with the hints of the
# patched synthesis
ECO_EQUIV_DIR     := $(ECO_DIR)/equivalence
ECO_EQUIV_NETLIST ?= $(ECO_DIR)/6_final.v

eco-equivalence: $(ECO_STAMPS)/finish
	@mkdir -p $(ECO_LOGS) && folder=$$(realpath -m $(ECO_EQUIV_DIR)) && \
	rm -rf $$folder && mkdir -p $$folder/in && \
	$(EQUIV_REFERENCE) $$folder/in/reference.v $(addprefix $(ECO_SOURCE)/,$(RTL)) > $(ECO_LOGS)/equivalence_reference.log 2>&1 && \
	$(EQUIV_STRIP) $(ECO_EQUIV_NETLIST) $$folder/in/netlist.v && \
	cp -r $(ECO_DIR)/synth/stages $$folder/in/stages && \
	$(EQUIV_JOB) < $(EQUIV_TEMPLATE) > $$folder/job.yaml && \
	cd $$folder && $(EQUIV)

# The netlist of release 1.2 against the same patched RTL
ECO2_EQUIV_DIR := $(ECO2_DIR)/equivalence

eco2-equivalence: $(ECO2_STAMPS)/finish
	@mkdir -p $(ECO2_LOGS) && folder=$$(realpath -m $(ECO2_EQUIV_DIR)) && \
	rm -rf $$folder && mkdir -p $$folder/in && \
	$(EQUIV_REFERENCE) $$folder/in/reference.v $(addprefix $(ECO_SOURCE)/,$(RTL)) > $(ECO2_LOGS)/equivalence_reference.log 2>&1 && \
	$(EQUIV_STRIP) $(ECO2_DIR)/6_final.v $$folder/in/netlist.v && \
	cp -r $(ECO_DIR)/synth/stages $$folder/in/stages && \
	$(EQUIV_JOB) < $(EQUIV_TEMPLATE) > $$folder/job.yaml && \
	cd $$folder && $(EQUIV)

# The fixed netlist of release 1.5 against the patched RTL, with the hints
# of the patched synthesis
FIX_EQUIV_DIR := $(FIX_DIR)/equivalence

fix-equivalence: $(FIX_STAMPS)/finish
	@mkdir -p $(FIX_LOGS) && folder=$$(realpath -m $(FIX_EQUIV_DIR)) && \
	rm -rf $$folder && mkdir -p $$folder/in && \
	$(EQUIV_REFERENCE) $$folder/in/reference.v $(addprefix $(FIX_SOURCE)/,$(RTL)) > $(FIX_LOGS)/equivalence_reference.log 2>&1 && \
	$(EQUIV_STRIP) $(FIX_DIR)/6_final.v $$folder/in/netlist.v && \
	cp -r $(FIX_DIR)/synth/stages $$folder/in/stages && \
	$(EQUIV_JOB) < $(EQUIV_TEMPLATE) > $$folder/job.yaml && \
	cd $$folder && $(EQUIV)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
