SHELL := /bin/bash

NUM_THREADS ?= 4
# Correlation bins per lane. Left empty, the lane keeps the RTL's own value
# (pmod_sizes); a value here overrides it for a trial synthesis of the lane.
BINS ?=
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LANE := $(BUILD)/pmod_lane
TOP := $(BUILD)/pmod
KIT := $(BUILD)/kit

export NUM_THREADS PLATFORM_DIR
export TMPDIR := /tmp

.PHONY: all synth place lane-synth lane-floorplan lane-pdn lane-place lane-views \
  top-synth top-floorplan top-pdn top-place lane-check-floorplan top-check-floorplan ci ci-function ci-flow \
  clean-lane clean-top FORCE
.DELETE_ON_ERROR:

all: place
synth: lane-synth top-synth
place: lane-place top-place

# KIT VIEWS
# SS is the timing corner of the place stage. Yosys reads plain Liberty, so
# the gzipped views are unpacked under the build folder.
VTS := L R SL
LIB_GROUPS := AO_%VT_SS_nldm_211120 INVBUF_%VT_SS_nldm_220122 OA_%VT_SS_nldm_211120 \
  SIMPLE_%VT_SS_nldm_211120
SS_GZ_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIB_GROUPS),$(LIB_DIR)/asap7sc7p5t_$(subst %VT,$(vt),$(group)).lib.gz))
SS_SEQ_LIBS := $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SRAM_MACROS := fakeram_256x64 fakeram7_256x32
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LIBS := $(SS_GZ_LIBS) $(SS_SEQ_LIBS)
YOSYS_LIBS := $(foreach group,$(LIB_GROUPS),$(KIT)/asap7sc7p5t_$(subst %VT,LVT,$(group)).lib) \
  $(KIT)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lib)
export CELL_LEFS CELL_LIBS

$(KIT)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SOURCES
# The file lists follow the designs' signoff descriptions where they exist.
json_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_FILES ?= $(if $(wildcard designs/pmod_lane.json),$(call json_files,designs/pmod_lane.json),$(wildcard rtl/*.sv))
TOP_FILES ?= $(if $(wildcard designs/pmod.json),$(call json_files,designs/pmod.json),$(wildcard rtl/*.sv))
LANE_SDC ?= constraints/pmod_lane.func.sdc
TOP_SDC ?= constraints/pmod.func.sdc

# SETTINGS
# Floorplan
LANE_WIDTH = 62.0
LANE_UTILIZATION = 0.58
TOP_UTILIZATION = 0.52
# Routing
LANE_MIN_LAYER = M2
LANE_MAX_LAYER = M6
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7
# Timing
CLOCK_PERIOD_PS = 941

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, never for their
# dates alone: each stage depends on a file of input hashes, and that file is
# rewritten only when the hashes differ.
TOOL_VERSIONS := $(shell yosys -V; openroad -version)
define hash_inputs
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Each tool writes its log under the level's logs/ and shows the tail when
# it fails.
define run_tool
	@mkdir -p $(2)/logs
	@echo "$(1): started"
	@start=$$(date +%s); \
	if ! $(3) > $(2)/logs/$(1).log 2>&1; then tail -40 $(2)/logs/$(1).log; echo "$(1): FAILED"; exit 1; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
LANE_ENV := DESIGN=pmod_lane OUT_DIR=$(LANE) MACRO_LEFS="" MACRO_LIBS=""

# LANE
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_1_floorplan.odb
lane-pdn: $(LANE)/2_2_pdn.odb
lane-place: $(LANE)/3_place.odb

$(LANE)/synth.hash: $(YOSYS_LIBS) FORCE
	$(call hash_inputs,$(LANE_FILES) flow/synth.tcl $(YOSYS_LIBS),BINS=$(BINS) $(CLOCK_PERIOD_PS))

$(LANE)/1_synth.v: $(LANE)/synth.hash
	$(call run_tool,lane-synth,$(LANE),DESIGN=pmod_lane OUT_DIR=$(LANE) KIT_LIB_DIR=$(KIT) MACROS="$(SRAM_MACROS)" \
	  PARAMS="$(if $(BINS),BINS=$(BINS))" BLACKBOXES="" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) FILES="$(LANE_FILES)" \
	  yosys -c flow/synth.tcl)

$(LANE)/floorplan.hash: $(LANE)/1_synth.v FORCE
	$(call hash_inputs,$< flow/common.tcl flow/scan_flops.tcl flow/lane_floorplan.tcl,$(LANE_WIDTH) $(LANE_UTILIZATION))

$(LANE)/2_1_floorplan.odb: $(LANE)/floorplan.hash
	$(call run_tool,lane-floorplan,$(LANE),$(LANE_ENV) LANE_WIDTH=$(LANE_WIDTH) UTILIZATION=$(LANE_UTILIZATION) \
	  $(OPENROAD) flow/lane_floorplan.tcl)

$(LANE)/pdn.hash: $(LANE)/2_1_floorplan.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/lane_pdn.tcl,)

$(LANE)/2_2_pdn.odb: $(LANE)/pdn.hash
	$(call run_tool,lane-pdn,$(LANE),$(LANE_ENV) $(OPENROAD) flow/lane_pdn.tcl)

$(LANE)/place.hash: $(LANE)/2_2_pdn.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/place.tcl $(LANE_SDC) $(wildcard constraints/pmod_lane.shared.sdc),\
	  $(LANE_UTILIZATION) $(LANE_MIN_LAYER) $(LANE_MAX_LAYER))

$(LANE)/3_place.odb: $(LANE)/place.hash
	$(call run_tool,lane-place,$(LANE),$(LANE_ENV) SDC_FILE=$(LANE_SDC) UTILIZATION=$(LANE_UTILIZATION) \
	  MIN_LAYER=$(LANE_MIN_LAYER) MAX_LAYER=$(LANE_MAX_LAYER) $(OPENROAD) flow/place.tcl)

# LANE VIEWS
# The top places the lane as a macro from its placed database: an abstract
# LEF and a timing model at SS.
lane-views: $(LANE)/views/pmod_lane.lef

$(LANE)/views.hash: $(LANE)/3_place.odb FORCE
	$(call hash_inputs,$< $(LANE)/3_place.sdc flow/common.tcl flow/lane_views.tcl,)

$(LANE)/views/pmod_lane.lef: $(LANE)/views.hash
	$(call run_tool,lane-views,$(LANE),$(LANE_ENV) CORNER=ss $(OPENROAD) flow/lane_views.tcl)

# TOP
TOP_ENV := DESIGN=pmod OUT_DIR=$(TOP) MACRO_LEFS="$(SRAM_LEFS) $(LANE)/views/pmod_lane.lef" \
  MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_ss.lib"

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-place: $(TOP)/3_place.odb

$(TOP)/synth.hash: $(YOSYS_LIBS) FORCE
	$(call hash_inputs,$(TOP_FILES) flow/synth.tcl $(YOSYS_LIBS),$(CLOCK_PERIOD_PS))

$(TOP)/1_synth.v: $(TOP)/synth.hash
	$(call run_tool,top-synth,$(TOP),DESIGN=pmod OUT_DIR=$(TOP) KIT_LIB_DIR=$(KIT) MACROS="$(SRAM_MACROS)" \
	  PARAMS="" BLACKBOXES=pmod_lane CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) FILES="$(TOP_FILES)" \
	  yosys -c flow/synth.tcl)

$(TOP)/floorplan.hash: $(TOP)/1_synth.v $(LANE)/views/pmod_lane.lef FORCE
	$(call hash_inputs,$< $(LANE)/views/pmod_lane.lef $(LANE)/views/pmod_lane_ss.lib flow/common.tcl \
	  flow/scan_flops.tcl flow/top_floorplan.tcl,$(TOP_UTILIZATION))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.hash
	$(call run_tool,top-floorplan,$(TOP),$(TOP_ENV) UTILIZATION=$(TOP_UTILIZATION) $(OPENROAD) flow/top_floorplan.tcl)

$(TOP)/pdn.hash: $(TOP)/2_1_floorplan.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/top_pdn.tcl,)

$(TOP)/2_2_pdn.odb: $(TOP)/pdn.hash
	$(call run_tool,top-pdn,$(TOP),$(TOP_ENV) $(OPENROAD) flow/top_pdn.tcl)

$(TOP)/place.hash: $(TOP)/2_2_pdn.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/place.tcl $(TOP_SDC) $(wildcard constraints/pmod.shared.sdc),\
	  $(TOP_UTILIZATION) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER))

$(TOP)/3_place.odb: $(TOP)/place.hash
	$(call run_tool,top-place,$(TOP),$(TOP_ENV) SDC_FILE=$(TOP_SDC) UTILIZATION=$(TOP_UTILIZATION) SCAN_UNSTITCHED=1 \
	  MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) $(OPENROAD) flow/place.tcl)

# FLOORPLAN CHECKS
lane-check-floorplan: $(LANE)/3_place.odb
	python3 scripts/check_floorplan.py --level pmod_lane --def $(LANE)/3_place.def \
	  --utilization $(LANE)/floorplan_utilization.txt

top-check-floorplan: $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --level pmod --def $(TOP)/3_place.def \
	  --utilization $(TOP)/floorplan_utilization.txt $(foreach lef,$(LANE)/views/pmod_lane.lef $(SRAM_LEFS),--lef $(lef))

# CI
# Every landing: the lock, design and testbench at both levels with the
# mutants, the lane through placement (which stops on an unconstrained
# endpoint, an unmatched constraint, an illegal macro or an unconnected
# supply) with its floorplan check, and the early constraint checks of both
# levels, the top on its synthesised netlist.
SIGNOFF_JOBS ?= 8
CI := $(BUILD)/ci

# The sign-off runs and the flow share the machine: 8 jobs and 4 threads.
ci:
	@mkdir -p $(CI)
	$(MAKE) -j 2 ci-function ci-flow
	python3 scripts/check_floorplan.py --level pmod --def tests/cases/floorplan/top_planned.def \
	  --utilization tests/cases/floorplan/top_utilization.txt --lef tests/cases/floorplan/macros.lef > $(CI)/floorplan-planned.log
	! python3 scripts/check_floorplan.py --level pmod --def tests/cases/floorplan/top_turned_am.def \
	  --utilization tests/cases/floorplan/top_utilization.txt --lef tests/cases/floorplan/macros.lef > $(CI)/floorplan-turned.log
	@echo "ci: 7 passed, 0 failed"

ci-function:
	signoff run signoff/pmod.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI)/pmod-function
	signoff run signoff/pmod_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/pmod_lane-function

ci-flow:
	$(MAKE) lane-check-floorplan
	signoff run signoff/pmod_lane.toml --early $(LANE)/3_place.odb -j 2 --out $(CI)/pmod_lane-early
	$(MAKE) top-synth
	signoff run signoff/pmod.toml --early $(TOP)/1_synth.v -j 2 --out $(CI)/pmod-early

# LATER STAGES
# Clock tree, routing and the final reports follow the same pattern:
# 4_cts.odb, 5_route.odb and 6_final.odb, each from the one before.

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:
