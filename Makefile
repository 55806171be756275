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

.PHONY: signoff handoff all synth place lane-synth lane-floorplan lane-pdn lane-place lane-views \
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
LIB_GROUPS := AO_%VT_%CORNER_nldm_211120 INVBUF_%VT_%CORNER_nldm_220122 OA_%VT_%CORNER_nldm_211120 \
  SIMPLE_%VT_%CORNER_nldm_211120
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,$(LIB_GROUPS),\
  $(LIB_DIR)/asap7sc7p5t_$(subst %CORNER,$(1),$(subst %VT,$(vt),$(group))).lib.gz)) \
  $(wildcard $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib))
SRAM_MACROS := fakeram_256x64 fakeram7_256x32
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
CELL_LIBS := $(call corner_libs,SS)
CELL_LIBS_FF := $(call corner_libs,FF)
CELL_LIBS_TT := $(call corner_libs,TT)
YOSYS_LIBS := $(foreach group,$(LIB_GROUPS),$(KIT)/asap7sc7p5t_$(subst %CORNER,SS,$(subst %VT,LVT,$(group))).lib) \
  $(KIT)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lib) \
  $(KIT)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib
export CELL_LEFS CELL_LIBS CELL_LIBS_FF CELL_LIBS_TT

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
# The top's outline goal caps its die at 203.31 um, and the SRAM band, its
# channel and the strips take 49.56 um of that, so a lane may be at most
# 153.75 um tall. It is then placed a little above its planned density.
LANE_HEIGHT_MAX = 153.75
TOP_UTILIZATION = 0.52
# The specification's outline goal for the top (um2)
TOP_DIE_AREA_MAX = 52500
# Routing
LANE_MIN_LAYER = M2
LANE_MAX_LAYER = M6
TOP_MIN_LAYER = M2
TOP_MAX_LAYER = M7
# Timing
CLOCK_PERIOD_PS = 941
SETUP_MARGIN_PS = 10
# Hold margins of each level before routing. The top's detailed route moved
# hold by 6 ps (run T11: +4.8 ps at global route, -1.2 ps routed), and each
# hold buffer that the ECO stage then adds sends the top through a second
# route, which moved its slack by up to 50 ps.
HOLD_MARGIN_PS_lane = 5
HOLD_MARGIN_PS_top = 10
SCAN_HOLD_MARGIN_PS = 12
# Extra hold margins on a level's input ports, each clock:ports:ps. Flat
# timing counts the DFE budget from the top's own register, as the top's
# run does, so the DFE inputs need none of their own. A 45 ps margin on them
# (run T20) answered a 43 ps hold miss at the one DFE input whose port net
# the router had left open (run T19), and took the top's VSS drop from 2.50%
# to 2.88% (both without the lanes' power), so it was taken out again.
# The lanes' lane_clk scan inputs keep 8 ps more at the top, because flat
# timing read their hold 5 to 8 ps worse than the lane's fast view did (run
# T30: -0.6 ps at lane 3 flat, +7.7 ps in the top's own run).
INPUT_HOLD_MARGINS_lane =
INPUT_HOLD_MARGINS_top = lane_clk0:scan_in[4]:8 lane_clk1:scan_in[9]:8 lane_clk2:scan_in[14]:8 \
  lane_clk3:scan_in[19]:8
ECO_SETUP_MARGIN_PS = 5
# Hold inside a lane read 3 ps worse in flat timing than in the lane's own
# run (runs L15 and T20), so the lane's ECO keeps 6 ps.
ECO_HOLD_MARGIN_PS_lane = 6
ECO_HOLD_MARGIN_PS_top = 2
# Scan chains by clock domain, numbered as the top's scan ports
LANE_SCAN_CHAINS = core_clk:0,1,2,3 lane_clk:4
TOP_SCAN_CHAINS = core_clk:20,21 pclk:22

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
STAGE_THREADS ?= 8
STAGE_OPENROAD := NUM_THREADS=$(STAGE_THREADS) openroad -exit -no_init -no_splash -threads $(STAGE_THREADS)
LANE_ENV := DESIGN=pmod_lane OUT_DIR=$(LANE) MACRO_LEFS="" MACRO_LIBS="" MACRO_LIBS_FF="" MACRO_LIBS_TT=""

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
	$(call hash_inputs,$< flow/common.tcl flow/scan_flops.tcl flow/lane_floorplan.tcl,$(LANE_WIDTH) $(LANE_UTILIZATION) $(LANE_HEIGHT_MAX))

$(LANE)/2_1_floorplan.odb: $(LANE)/floorplan.hash
	$(call run_tool,lane-floorplan,$(LANE),$(LANE_ENV) LANE_WIDTH=$(LANE_WIDTH) UTILIZATION=$(LANE_UTILIZATION) HEIGHT_MAX=$(LANE_HEIGHT_MAX) \
	  $(OPENROAD) flow/lane_floorplan.tcl)

$(LANE)/pdn.hash: $(LANE)/2_1_floorplan.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/lane_pdn.tcl,)

$(LANE)/2_2_pdn.odb: $(LANE)/pdn.hash
	$(call run_tool,lane-pdn,$(LANE),$(LANE_ENV) $(OPENROAD) flow/lane_pdn.tcl)

$(LANE)/place.hash: $(LANE)/2_2_pdn.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/place.tcl flow/port_buffers.tcl flow/region_members.tcl flow/clock_source.tcl flow/scan_stitch.tcl $(LANE_SDC) \
	  $(wildcard constraints/pmod_lane.shared.sdc),$(LANE_UTILIZATION) $(LANE_MIN_LAYER) $(LANE_MAX_LAYER) $(LANE_SCAN_CHAINS))

$(LANE)/3_place.odb: $(LANE)/place.hash
	$(call run_tool,lane-place,$(LANE),$(LANE_ENV) SDC_FILE=$(LANE_SDC) UTILIZATION=$(LANE_UTILIZATION) \
	  SCAN_CHAINS="$(LANE_SCAN_CHAINS)" MIN_LAYER=$(LANE_MIN_LAYER) MAX_LAYER=$(LANE_MAX_LAYER) $(OPENROAD) flow/place.tcl)

# LANE VIEWS
# The top places the lane as a macro from its final database: an abstract
# LEF, the GDS, and a timing model for each corner, each written in a session
# of its own so that no corner's delays leak into another's model.
LANE_VIEWS := $(foreach corner,slow typical fast,$(LANE)/views/pmod_lane_$(corner).lib) \
  $(LANE)/views/pmod_lane.lef $(LANE)/views/pmod_lane.gds
lane-views: $(LANE_VIEWS)

$(LANE)/views.hash: $(LANE)/6_final.odb FORCE
	$(call hash_inputs,$< $(LANE)/6_final.sdc $(LANE)/6_final.spef flow/common.tcl flow/lane_views.tcl,)

$(LANE)/views/pmod_lane_slow.lib: $(LANE)/views.hash
	$(call run_tool,lane-views-slow,$(LANE),$(LANE_ENV) CORNERS=ss VIEW=slow $(OPENROAD) flow/lane_views.tcl)

$(LANE)/views/pmod_lane_typical.lib: $(LANE)/views.hash
	$(call run_tool,lane-views-typical,$(LANE),$(LANE_ENV) CORNERS=tt VIEW=typical $(OPENROAD) flow/lane_views.tcl)

$(LANE)/views/pmod_lane_fast.lib: $(LANE)/views.hash
	$(call run_tool,lane-views-fast,$(LANE),$(LANE_ENV) CORNERS=ff VIEW=fast $(OPENROAD) flow/lane_views.tcl)

$(LANE)/views/pmod_lane.lef: $(LANE)/views/pmod_lane_slow.lib

$(LANE)/views/pmod_lane.gds: $(LANE)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# TOP
TOP_ENV := DESIGN=pmod OUT_DIR=$(TOP) MACRO_LEFS="$(SRAM_LEFS) $(LANE)/views/pmod_lane.lef" \
  MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib"
TOP_MACRO_LIBS_FF := $(SRAM_LIBS) $(LANE)/views/pmod_lane_fast.lib
LANE_CLOCK_REPORT_top := $(LANE)/reports/6_final_clock.txt
# The top's placement and clock tree time the lanes by their views, so a new
# lane view makes both run again.
LANE_TIMING_top = $(filter %.lib %.lef,$(LANE_VIEWS))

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

$(TOP)/floorplan.hash: $(TOP)/1_synth.v $(LANE_VIEWS) FORCE
	$(call hash_inputs,$< $(LANE_VIEWS) flow/common.tcl \
	  flow/scan_flops.tcl flow/top_floorplan.tcl flow/phase_line.tcl,$(TOP_UTILIZATION))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.hash
	$(call run_tool,top-floorplan,$(TOP),$(TOP_ENV) UTILIZATION=$(TOP_UTILIZATION) DIE_AREA_MAX=$(TOP_DIE_AREA_MAX) \
	  $(OPENROAD) flow/top_floorplan.tcl)

$(TOP)/pdn.hash: $(TOP)/2_1_floorplan.odb FORCE
	$(call hash_inputs,$< flow/common.tcl flow/top_pdn.tcl,)

$(TOP)/2_2_pdn.odb: $(TOP)/pdn.hash
	$(call run_tool,top-pdn,$(TOP),$(TOP_ENV) $(OPENROAD) flow/top_pdn.tcl)

$(TOP)/place.hash: $(TOP)/2_2_pdn.odb FORCE
	$(call hash_inputs,$< $(LANE_TIMING_top) flow/common.tcl flow/place.tcl flow/port_buffers.tcl flow/region_members.tcl flow/clock_source.tcl flow/scan_stitch.tcl $(TOP_SDC) \
	  $(wildcard constraints/pmod.shared.sdc),$(TOP_UTILIZATION) $(TOP_MIN_LAYER) $(TOP_MAX_LAYER) $(TOP_SCAN_CHAINS))

$(TOP)/3_place.odb: $(TOP)/place.hash
	$(call run_tool,top-place,$(TOP),$(TOP_ENV) SDC_FILE=$(TOP_SDC) UTILIZATION=$(TOP_UTILIZATION) \
	  SCAN_CHAINS="$(TOP_SCAN_CHAINS)" MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER) $(OPENROAD) flow/place.tcl)

# BUMPS
# The sign-off's IR drop feeds the top's grid at its bump sites, which this
# target writes from the M9 straps of the grid into signoff/pmod.bumps.toml.
.PHONY: bump-sources
bump-sources: $(TOP)/2_2_pdn.odb
	$(call run_tool,bump-sources,$(TOP),ODB_FILE=$< SOURCES_FILE=signoff/pmod.bumps.toml MACRO_LEFS="$(SRAM_LEFS) $(LANE)/views/pmod_lane.lef" \
	  $(OPENROAD) scripts/bump_sources.tcl)

# FLOORPLAN CHECKS
lane-check-floorplan: $(LANE)/3_place.odb
	python3 scripts/check_floorplan.py --level pmod_lane --def $(LANE)/3_place.def \
	  --utilization $(LANE)/floorplan_utilization.txt --chains $(LANE)/scan_chains.tsv

top-check-floorplan: $(TOP)/3_place.odb
	python3 scripts/check_floorplan.py --level pmod --def $(TOP)/3_place.def \
	  --utilization $(TOP)/floorplan_utilization.txt --chains $(TOP)/scan_chains.tsv $(foreach lef,$(LANE)/views/pmod_lane.lef $(SRAM_LEFS),--lef $(lef))

# CI
# Every landing: the lock, design and testbench at both levels with the
# mutants and coverage, the lane through placement (which stops on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# unconnected supply) with its floorplan and chain check, the early
# constraint checks of both levels, the top on its synthesised netlist, and
# the reset and scan simulation checks on their cases.
SIGNOFF_JOBS ?= 8
CI := $(BUILD)/ci

# The sign-off runs and the flow share the machine: 8 jobs and 4 threads.
# Each expected failure of a floorplan case must also print its own message,
# so that a crashed script never counts as a caught fault.
FLOORPLAN_CASES := tests/cases/floorplan
LANE_CASE := python3 scripts/check_floorplan.py --level pmod_lane --utilization $(FLOORPLAN_CASES)/lane_utilization.txt
ci:
	@mkdir -p $(CI)
	$(MAKE) -j 2 ci-function ci-flow
	python3 scripts/check_floorplan.py --level pmod --def tests/cases/floorplan/top_planned.def \
	  --utilization tests/cases/floorplan/top_utilization.txt --lef tests/cases/floorplan/macros.lef > $(CI)/floorplan-planned.log
	! python3 scripts/check_floorplan.py --level pmod --def tests/cases/floorplan/top_turned_am.def \
	  --utilization tests/cases/floorplan/top_utilization.txt --lef tests/cases/floorplan/macros.lef > $(CI)/floorplan-turned.log
	$(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_chained.def --chains $(FLOORPLAN_CASES)/lane_chains.tsv > $(CI)/floorplan-chained.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_broken_link.def --chains $(FLOORPLAN_CASES)/lane_chains.tsv > $(CI)/floorplan-broken-link.log && grep -q 'x\[6\]_reg SI: no connection' $(CI)/floorplan-broken-link.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_inverted_link.def --chains $(FLOORPLAN_CASES)/lane_chains.tsv > $(CI)/floorplan-inverted-link.log && grep -q 'passes 1 inverter' $(CI)/floorplan-inverted-link.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_sync_end.def --chains $(FLOORPLAN_CASES)/lane_sync_end_chains.tsv > $(CI)/floorplan-sync-end.log && grep -q 'ends on the synchronizer stage' $(CI)/floorplan-sync-end.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_mixed_clocks.def --chains $(FLOORPLAN_CASES)/lane_mixed_clocks_chains.tsv > $(CI)/floorplan-mixed-clocks.log && grep -q 'is listed on core_clk, lane_clk' $(CI)/floorplan-mixed-clocks.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_falling_edge.def --chains $(FLOORPLAN_CASES)/lane_falling_edge_chains.tsv > $(CI)/floorplan-falling-edge.log && grep -q 'falling-edge flop behind a rising-edge flop' $(CI)/floorplan-falling-edge.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_chained.def --chains $(FLOORPLAN_CASES)/lane_chains_garbled.tsv > $(CI)/floorplan-garbled.log && grep -q 'line 9: cannot parse' $(CI)/floorplan-garbled.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_chained.def --chains $(FLOORPLAN_CASES)/lane_chains_unknown.tsv > $(CI)/floorplan-unknown.log && grep -q 'not in the DEF' $(CI)/floorplan-unknown.log
	! $(LANE_CASE) --def $(FLOORPLAN_CASES)/lane_chained.def --chains $(CI)/missing_chains.tsv > $(CI)/floorplan-missing-chains.log && grep -q 'cannot read' $(CI)/floorplan-missing-chains.log
	$(MAKE) reset-xsim scan-sim-cases
	@echo "ci: 25 passed, 0 failed"

ci-function:
	signoff run signoff/pmod.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/pmod-function
	signoff run signoff/pmod_lane.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI)/pmod_lane-function
	$(MAKE) lane-bench
	$(MAKE) lane-bench BINS=96

ci-flow:
	$(MAKE) lane-check-floorplan
	signoff run signoff/pmod_lane.toml --early $(LANE)/3_place.odb -j 2 --out $(CI)/pmod_lane-early
	$(MAKE) top-synth
	signoff run signoff/pmod.toml --early $(TOP)/1_synth.v -j 2 --out $(CI)/pmod-early

# CLOCK TREE, ROUTING AND FINISH
# The same stages at both levels, each from the database of the one before.
# $(1) level, $(2) build folder, $(3) environment, $(4) SDC, $(5) clock tree script,
# $(6) macro LEFs and $(7) macro GDS for the stream-out
define later_stages
$(1)-cts: $(2)/4_cts.odb
$(1)-grt: $(2)/5_1_grt.odb
$(1)-route: $(2)/5_2_route.odb
$(1)-eco: $(2)/5_3_eco.odb
$(1)-final: $(2)/6_final.gds

$(2)/cts.hash: $(2)/3_place.odb FORCE
	$$(call hash_inputs,$$< $(4) flow/common.tcl flow/$(5) flow/clock_source.tcl flow/scan_reorder.tcl flow/clock_arrival.tcl flow/region_members.tcl flow/timing_repair.tcl flow/stage_report.tcl \
	  $$(wildcard $$(LANE_CLOCK_REPORT_$(1))) $$(LANE_TIMING_$(1)),\
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS_$(1)) $(SCAN_HOLD_MARGIN_PS)$$(if $$(INPUT_HOLD_MARGINS_$(1)), $$(INPUT_HOLD_MARGINS_$(1))))

$(2)/4_cts.odb: $(2)/cts.hash
	$$(call run_tool,$(1)-cts,$(2),$(3) $(STAGE_ENV) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS_$(1)) INPUT_HOLD_MARGINS="$$(INPUT_HOLD_MARGINS_$(1))" SDC_FILE=$(4) $(STAGE_OPENROAD) flow/$(5))

$(2)/grt.hash: $(2)/4_cts.odb FORCE
	$$(call hash_inputs,$$< flow/common.tcl flow/global_route.tcl flow/region_members.tcl flow/timing_repair.tcl flow/stage_report.tcl,\
	  $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS_$(1)) $(SCAN_HOLD_MARGIN_PS)$$(if $$(INPUT_HOLD_MARGINS_$(1)), $$(INPUT_HOLD_MARGINS_$(1))))

$(2)/5_1_grt.odb: $(2)/grt.hash
	$$(call run_tool,$(1)-grt,$(2),$(3) $(STAGE_ENV) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS_$(1)) INPUT_HOLD_MARGINS="$$(INPUT_HOLD_MARGINS_$(1))" SDC_FILE=$(4) $(STAGE_OPENROAD) flow/global_route.tcl)

$(2)/route.hash: $(2)/5_1_grt.odb FORCE
	$$(call hash_inputs,$$< flow/common.tcl flow/detail_route.tcl,)

$(2)/5_2_route.odb: $(2)/route.hash
	$$(call run_tool,$(1)-route,$(2),$(3) $(STAGE_ENV) SDC_FILE=$(4) $(STAGE_OPENROAD) flow/detail_route.tcl)

$(2)/eco.hash: $(2)/5_2_route.odb FORCE
	$$(call hash_inputs,$$< flow/common.tcl flow/eco.tcl flow/region_members.tcl $$(wildcard flow/reroute_$(1).txt),$(ECO_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS_$(1)))

$(2)/5_3_eco.odb: $(2)/eco.hash
	$$(call run_tool,$(1)-eco,$(2),$(3) $(STAGE_ENV) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS_$(1)) SDC_FILE=$(4) REROUTE_FILE=flow/reroute_$(1).txt $(STAGE_OPENROAD) flow/eco.tcl)

$(2)/final.hash: $(2)/5_3_eco.odb FORCE
	$$(call hash_inputs,$$< flow/common.tcl flow/final.tcl flow/clock_arrival.tcl flow/stage_report.tcl,)

$(2)/6_final.odb: $(2)/final.hash
	$$(call run_tool,$(1)-final,$(2),$(3) $(STAGE_ENV) SDC_FILE=$(4) $(STAGE_OPENROAD) flow/final.tcl)

$(2)/6_final.gds: $(2)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(6) --reference-dir $(2) > /dev/null
	$$(call run_tool,$(1)-gds,$(2),GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(notdir $(2)) \
	  -rd in_def=$(2)/6_final.def -rd in_files="$(CELL_GDS) $(7)" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
endef

# Both corners are loaded from the clock tree on, so hold is repaired at FF.
# These stages run on 8 threads, fixed so that their results repeat.
STAGE_ENV = CORNERS="ss ff" SETUP_MARGIN_PS=$(SETUP_MARGIN_PS) SCAN_HOLD_MARGIN_PS=$(SCAN_HOLD_MARGIN_PS) \
  ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS)

.PHONY: lane-cts lane-grt lane-route lane-eco lane-final top-cts top-grt top-route top-eco top-final
$(eval $(call later_stages,lane,$(LANE),$(LANE_ENV) MACRO_LIBS_FF="" SCAN_CHAINS="$$(LANE_SCAN_CHAINS)" MIN_LAYER=$(LANE_MIN_LAYER) MAX_LAYER=$(LANE_MAX_LAYER),$(LANE_SDC),lane_cts.tcl,,))
$(eval $(call later_stages,top,$(TOP),$(TOP_ENV) MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" SCAN_CHAINS="$$(TOP_SCAN_CHAINS)" LANE_CLOCK_REPORT=$(LANE)/reports/6_final_clock.txt MIN_LAYER=$(TOP_MIN_LAYER) MAX_LAYER=$(TOP_MAX_LAYER),$(TOP_SDC),top_cts.tcl,$(SRAM_LEFS) $(LANE)/views/pmod_lane.lef,$(LANE)/views/pmod_lane.gds))

# TOP CLOCK TARGET
# The routed top fails when its core_clk skew over top and lane registers,
# on the extracted parasitics, exceeds the design target of doc/plan.rst.
CORE_SKEW_TARGET_PS = 75
.PHONY: top-clock-target
top-final: top-clock-target
top-clock-target: $(TOP)/6_final.gds
	$(MAKE) lane-clock-report REPORT_STAGE=6_final
	$(call run_tool,top-clock-target,$(TOP),ODB_FILE=$(TOP)/6_final.odb SDC_FILE=$(TOP)/6_final.sdc \
	  SPEF_SS=$(TOP)/6_final.spef UTILIZATION=$(TOP_UTILIZATION) MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib" \
	  LANE_CLOCK_REPORT=$(LANE)/reports/clock_report.txt CORE_SKEW_TARGET_PS=$(CORE_SKEW_TARGET_PS) \
	  REPORT_FILE=$(TOP)/reports/6_final_clock_target.txt $(OPENROAD) scripts/clock_report.tcl)
	@grep -E "core_clk (skew|top registers)" $(TOP)/reports/6_final_clock_target.txt

# REPORTS
# The reports read the final databases. REPORT_STAGE=3_place runs them on
# the placed ones, with parasitics estimated from placement.
REPORT_STAGE ?= 6_final
FLAT_NETLIST ?= 6_final
FLAT_MODE ?= func
# The final stage writes one SPEF, which serves both corners.
final_spef = $(if $(filter 6_final,$(2)),$(1)_SS=$(3)/6_final.spef $(1)_FF=$(3)/6_final.spef)

.PHONY: reset-xsim scan-sim-cases lane-scan-sim top-scan-sim
.PHONY: reports lane-gray-report lane-clock-report top-clock-report top-phase-report flat-timing report-cases

reports: lane-gray-report top-clock-report top-phase-report flat-timing

lane-gray-report:
	@mkdir -p $(LANE)/reports
	$(call run_tool,lane-gray-report,$(LANE),ODB_FILE=$(LANE)/$(REPORT_STAGE).odb SDC_FILE=$(LANE)/$(REPORT_STAGE).sdc \
	  $(call final_spef,SPEF,$(REPORT_STAGE),$(LANE)) REPORT_FILE=$(LANE)/reports/gray_bus_report.txt \
	  $(OPENROAD) scripts/gray_bus_report.tcl)
	@cat $(LANE)/reports/gray_bus_report.txt

lane-clock-report:
	@mkdir -p $(LANE)/reports
	$(call run_tool,lane-clock-report,$(LANE),ODB_FILE=$(LANE)/$(REPORT_STAGE).odb SDC_FILE=$(LANE)/$(REPORT_STAGE).sdc \
	  $(if $(filter 6_final,$(REPORT_STAGE)),SPEF_SS=$(LANE)/6_final.spef) UTILIZATION=$(LANE_UTILIZATION) \
	  REPORT_FILE=$(LANE)/reports/clock_report.txt $(OPENROAD) scripts/clock_report.tcl)
	@cat $(LANE)/reports/clock_report.txt

top-clock-report: lane-clock-report
	@mkdir -p $(TOP)/reports
	$(call run_tool,top-clock-report,$(TOP),ODB_FILE=$(TOP)/$(REPORT_STAGE).odb SDC_FILE=$(TOP)/$(REPORT_STAGE).sdc \
	  $(if $(filter 6_final,$(REPORT_STAGE)),SPEF_SS=$(TOP)/6_final.spef) UTILIZATION=$(TOP_UTILIZATION) \
	  MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib" LANE_CLOCK_REPORT=$(LANE)/reports/clock_report.txt \
	  REPORT_FILE=$(TOP)/reports/clock_report.txt $(OPENROAD) scripts/clock_report.tcl)
	@cat $(TOP)/reports/clock_report.txt

# Phase detector line: the figures that the marker resolution rests on,
# measured on the routed and extracted top. It fails where an assumption of
# the plan's derivation does not hold.
top-phase-report:
	@mkdir -p $(TOP)/reports
	$(call run_tool,top-phase-report,$(TOP),ODB_FILE=$(TOP)/$(REPORT_STAGE).odb SDC_FILE=$(TOP)/$(REPORT_STAGE).sdc \
	  $(call final_spef,SPEF,$(REPORT_STAGE),$(TOP)) MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib" \
	  MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" REPORT_FILE=$(TOP)/reports/phase_line_report.txt \
	  $(OPENROAD) scripts/phase_line_report.tcl)

flat-timing: flat-timing-ss flat-timing-ff

# One corner a session, as sign-off times them
flat-timing-%:
	@mkdir -p $(TOP)/reports
	$(call run_tool,flat-timing-$(FLAT_MODE)-$*,$(TOP),CORNER=$* DESIGN=pmod MACRO_LIBS="$(SRAM_LIBS)" \
	  TOP_NETLIST=$(TOP)/$(FLAT_NETLIST).v LANE_NETLIST=$(LANE)/$(FLAT_NETLIST).v SDC_FILE="constraints/pmod.$(FLAT_MODE).sdc constraints/pmod.flat.sdc" \
	  $(if $(filter 6_final,$(FLAT_NETLIST)),TOP_SPEF=$(TOP)/6_final.spef LANE_SPEF=$(LANE)/6_final.spef) \
	  REPORT_FILE=$(TOP)/reports/flat_timing_$(FLAT_MODE)_$*.txt sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl)
	@cat $(TOP)/reports/flat_timing_$(FLAT_MODE)_$*.txt

# Each report must fail on its bad input, and for the stated reason.
report-cases:
	@mkdir -p $(CI)
	! ODB_FILE=$(LANE)/3_place.odb SDC_FILE=tests/cases/reports/gray_slow_bit.sdc REPORT_FILE=$(CI)/gray_slow_bit.rpt \
	  $(OPENROAD) scripts/gray_bus_report.tcl > $(CI)/gray_slow_bit.log 2>&1
	grep -q "spread .* exceeds 150 ps" $(CI)/gray_slow_bit.rpt
	! ODB_FILE=$(LANE)/3_place.odb SDC_FILE=tests/cases/reports/gray_one_clock.sdc REPORT_FILE=$(CI)/gray_one_clock.rpt \
	  $(OPENROAD) scripts/gray_bus_report.tcl > $(CI)/gray_one_clock.log 2>&1
	grep -q "no clock reaches the capture flop" $(CI)/gray_one_clock.rpt
	! ODB_FILE=$(TOP)/3_place.odb SDC_FILE=$(TOP)/3_place.sdc UTILIZATION=$(TOP_UTILIZATION) \
	  MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib" LANE_CLOCK_REPORT=tests/cases/reports/lane_clock_truncated.rpt \
	  REPORT_FILE=$(CI)/clock_truncated.rpt $(OPENROAD) scripts/clock_report.tcl > $(CI)/clock_truncated.log 2>&1
	grep -q "lane report: no figure 'lane_clk insertion (ps)'" $(CI)/clock_truncated.rpt
	! ODB_FILE=$(LANE)/6_final.odb SDC_FILE=$(LANE)/6_final.sdc UTILIZATION=$(LANE_UTILIZATION) CORE_SKEW_TARGET_PS=1 \
	  REPORT_FILE=$(CI)/clock_target.rpt $(OPENROAD) scripts/clock_report.tcl > $(CI)/clock_target.log 2>&1
	grep -q "core_clk skew against design target (ps): .* exceeds 1" $(CI)/clock_target.rpt
	! CORNER=ss DESIGN=pmod MACRO_LIBS="$(SRAM_LIBS)" TOP_NETLIST=$(TOP)/1_synth.v LANE_NETLIST=tests/cases/reports/flat_empty_lane.v \
	  SDC_FILE=constraints/pmod.func.sdc REPORT_FILE=$(CI)/flat_empty_lane.rpt \
	  sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl > $(CI)/flat_empty_lane.log 2>&1
	grep -q "ERROR: u_lane0 is empty" $(CI)/flat_empty_lane.log
	! CORNER=ss DESIGN=pmod MACRO_LIBS="$(SRAM_LIBS)" TOP_NETLIST=$(TOP)/1_synth.v LANE_NETLIST=tests/cases/reports/flat_probe_lane.v \
	  SDC_FILE=constraints/pmod.func.sdc REPORT_FILE=$(CI)/flat_unmatched.rpt \
	  TOP_SPEF=tests/cases/reports/flat_unmatched.spef LANE_SPEF=tests/cases/reports/flat_unmatched.spef \
	  sta -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl > $(CI)/flat_unmatched.log 2>&1
	grep -q "ERROR: top has .* drivers without parasitics" $(CI)/flat_unmatched.log
	! ODB_FILE=$(TOP)/6_final.odb SDC_FILE=$(TOP)/6_final.sdc SPEF_SS=$(TOP)/6_final.spef SPEF_FF=$(TOP)/6_final.spef \
	  MACRO_LIBS="$(SRAM_LIBS) $(LANE)/views/pmod_lane_slow.lib" MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" PERIOD_OFFSET=3 \
	  REPORT_FILE=$(CI)/phase_offset.rpt $(OPENROAD) scripts/phase_line_report.tcl > $(CI)/phase_offset.log 2>&1
	grep -q "outside the decoder's offset 3 less one to 3" $(CI)/phase_offset.rpt

# SIMULATION CHECKS
# The four-state reset run and the scan shift run, each with bad inputs that
# must fail. The top's shift run takes about half an hour, so it runs with
# sign-off only.
SIMS := $(BUILD)/sims

reset-xsim:
	@mkdir -p $(SIMS)
	python3 scripts/reset_xsim.py --out $(SIMS)/reset_x
	! python3 scripts/reset_xsim.py --replace tests/cases/sims/no_toggle_reset --out $(SIMS)/reset_x_no_toggle_reset > $(SIMS)/reset_x_no_toggle_reset.log
	grep -q 'unknown from .*u_deskew.load_toggle' $(SIMS)/reset_x_no_toggle_reset.log
	! python3 scripts/reset_xsim.py --replace tests/cases/sims/no_prdata_reset --out $(SIMS)/reset_x_no_prdata_reset > $(SIMS)/reset_x_no_prdata_reset.log
	grep -q 'unknown from .*apb_prdata' $(SIMS)/reset_x_no_prdata_reset.log
	! python3 scripts/reset_xsim.py --replace tests/cases/sims/hanging_slave --time-limit 20 --out $(SIMS)/reset_x_hanging_slave > $(SIMS)/reset_x_hanging_slave.log
	grep -q 'did not finish its window within 20 s' $(SIMS)/reset_x_hanging_slave.log
	rm -f $(SIMS)/reset_x_hanging_slave/reset_x.vcd

scan-sim-cases:
	@mkdir -p $(SIMS)
	python3 scripts/scan_shift_sim.py --netlist tests/cases/sims/scan_small.v --chains tests/cases/sims/scan_small_chains.tsv --out $(SIMS)/scan_small
	! python3 scripts/scan_shift_sim.py --netlist tests/cases/sims/scan_small_swapped.v --chains tests/cases/sims/scan_small_chains.tsv --out $(SIMS)/scan_small_swapped > $(SIMS)/scan_small_swapped.log
	! python3 scripts/scan_shift_sim.py --netlist tests/cases/sims/scan_small_falling_late.v --chains tests/cases/sims/scan_small_falling_late_chains.tsv --out $(SIMS)/scan_small_falling_late > $(SIMS)/scan_small_falling_late.log
	! python3 scripts/scan_shift_sim.py --netlist tests/cases/sims/scan_small_skipped.v --chains tests/cases/sims/scan_small_chains.tsv --out $(SIMS)/scan_small_skipped > $(SIMS)/scan_small_skipped.log

lane-scan-sim: $(LANE)/6_final.odb
	python3 scripts/scan_shift_sim.py --level pmod_lane --build $(BUILD) --chains $(LANE)/scan_chains_tree.tsv --out $(SIMS)/scan_pmod_lane

top-scan-sim: $(TOP)/6_final.odb $(LANE)/6_final.odb
	python3 scripts/scan_shift_sim.py --level pmod --build $(BUILD) --lane-chains $(LANE)/scan_chains_tree.tsv --out $(SIMS)/scan_pmod

# LANE BENCH
# The lane on its own, with the tests of tb/pmod_lane_tb.sv: bin readout and
# deskew loads at the lane's ports. BINS, when given, sets the bins of lane
# and bench through a copy of the sizes package, since the bench overrides no
# parameter. The clock gates use the ICG cell, which the kit models only as
# RVT, so the LVT name is made by renaming. The bench exits 0 either way, so
# each run's last line decides.
LANE_BENCH := $(BUILD)/lane_bench$(BINS)
LANE_BENCH_CELLS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LANE_BENCH_FILES := $(if $(BINS),$(patsubst rtl/pmod_sizes.sv,$(LANE_BENCH)/pmod_sizes.sv,$(LANE_FILES)),$(LANE_FILES))
LANE_BENCH_TESTS := bin_readout deskew_load

.PHONY: lane-bench
lane-bench:
	@mkdir -p $(LANE_BENCH)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(LANE_BENCH_CELLS) > $(LANE_BENCH)/cells.v
	$(if $(BINS),sed 's/BINS = [0-9]*;/BINS = $(BINS);/' rtl/pmod_sizes.sv > $(LANE_BENCH)/pmod_sizes.sv \
	  && grep -q 'BINS = $(BINS);' $(LANE_BENCH)/pmod_sizes.sv)
	$(call run_tool,lane-bench-build,$(LANE_BENCH),verilator --binary --timing -Wno-fatal -j $(NUM_THREADS) \
	  --top-module pmod_lane_tb --Mdir $(LANE_BENCH)/obj $(LANE_BENCH)/cells.v $(LANE_BENCH_FILES) \
	  tb/slice_model.sv tb/pmod_lane_tb.sv)
	for test in $(LANE_BENCH_TESTS); do \
	  $(LANE_BENCH)/obj/Vpmod_lane_tb +test=$$test | grep -v '^- ' | tee $(LANE_BENCH)/$$test.log; \
	  test "$$(tail -1 $(LANE_BENCH)/$$test.log)" = "BENCH PASS" || exit 1; \
	done

# HAND-OFF
# What chip integration takes, gathered in build/handoff from the final
# databases: each level's abstract, GDS, timing views, netlist, SPEF and
# constraints, the Gray bus, clock and marker reports, and a manifest.
HANDOFF := $(BUILD)/handoff
MANIFEST := $(HANDOFF)/MANIFEST.txt
HANDOFF_MODES := func shift
LANE_HANDOFF_CORNERS := ss:slow tt:typical ff:fast
TOP_HANDOFF_CORNERS := ss:slow ff:fast

# Top views, one session a corner as for the lane
TOP_VIEWS := $(TOP)/views/pmod_slow.lib $(TOP)/views/pmod_fast.lib $(TOP)/views/pmod.lef

$(TOP)/views/pmod_slow.lib: $(TOP)/6_final.odb flow/top_views.tcl
	$(call run_tool,top-views-slow,$(TOP),$(TOP_ENV) CORNERS=ss VIEW=slow $(OPENROAD) flow/top_views.tcl)

$(TOP)/views/pmod_fast.lib: $(TOP)/6_final.odb flow/top_views.tcl
	$(call run_tool,top-views-fast,$(TOP),$(TOP_ENV) MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" CORNERS=ff VIEW=fast \
	  $(OPENROAD) flow/top_views.tcl)

$(TOP)/views/pmod.lef: $(TOP)/views/pmod_slow.lib

# Mode constraints as write_sdc gives them, with each exception's reason and
# the latency of every reference pin at every corner beside them
LANE_SDC_RAW := $(foreach mode,$(HANDOFF_MODES),$(LANE)/handoff/pmod_lane_$(mode).raw.sdc)
TOP_SDC_RAW := $(foreach mode,$(HANDOFF_MODES),$(TOP)/handoff/pmod_$(mode).raw.sdc)

$(LANE)/handoff/pmod_lane_%.raw.sdc: $(LANE)/6_final.odb constraints/pmod_lane.%.sdc constraints/pmod_lane.shared.sdc scripts/handoff_sdc.tcl
	$(call run_tool,lane-handoff-sdc-$*,$(LANE),$(LANE_ENV) CORNERS="ss tt ff" MODE=$* SDC_FILE=constraints/pmod_lane.$*.sdc \
	  $(OPENROAD) scripts/handoff_sdc.tcl)

$(TOP)/handoff/pmod_%.raw.sdc: $(TOP)/6_final.odb $(LANE_VIEWS) constraints/pmod.%.sdc constraints/pmod.shared.sdc scripts/handoff_sdc.tcl
	$(call run_tool,top-handoff-sdc-$*,$(TOP),$(TOP_ENV) MACRO_LIBS_FF="$(TOP_MACRO_LIBS_FF)" CORNERS="ss ff" MODE=$* \
	  SDC_FILE=constraints/pmod.$*.sdc $(OPENROAD) scripts/handoff_sdc.tcl)

# Marker alignment: the testbench's drift_marker run, through the sign-off
# command's own bench build
HANDOFF_BENCH := $(BUILD)/handoff_bench

# Both runs, at the plan's SS and FF tap delays, must pass.
MARKER_RUNS := run.test=drift_marker run.test=drift_marker,tap_ps=8.45

$(HANDOFF_BENCH)/marker_alignment.txt: $(TOP_FILES) tb/pmod_tb.sv tb/slice_model.sv tb/tap_inverter.v designs/pmod.json
	@mkdir -p $(@D)
	signoff run signoff/pmod.toml --only bench -j $(SIGNOFF_JOBS) --out $(HANDOFF_BENCH)/signoff > $(HANDOFF_BENCH)/signoff.log
	{ echo "pmod_tb +test=drift_marker at 15.1 and 8.45 ps taps: four lane clocks at random drifting phases, markers at the slices"; \
	  for run in $(MARKER_RUNS); do grep -h '^drift_marker:\|^BENCH' "$(HANDOFF_BENCH)/signoff/bench/$$run.log" || exit 1; done; } > $@
	for run in $(MARKER_RUNS); do \
	  grep -q '^BENCH PASS' "$(HANDOFF_BENCH)/signoff/bench/$$run.log" || exit 1; \
	  ! grep -q 'BENCH FAIL' "$(HANDOFF_BENCH)/signoff/bench/$$run.log" || exit 1; \
	done
	test $$(grep -c '^drift_marker: largest spread above the smallest' $@) -eq 2

# Each file of the hand-off as path:level:run. A run's log is
# build/LEVEL/logs/RUN.log, and the bench's lies under build/handoff_bench.
# One set of extraction rules serves every corner, so each corner's SPEF is
# the final stage's.
HANDOFF_FILES := pmod_lane/pmod_lane.lef:pmod_lane:lane-views-slow pmod_lane/pmod_lane.gds:pmod_lane:lane-gds \
  pmod_lane/pmod_lane.v:pmod_lane:lane-final \
  $(foreach corner,$(LANE_HANDOFF_CORNERS),$(foreach view,$(word 2,$(subst :, ,$(corner))),\
    pmod_lane/pmod_lane_$(view).lib:pmod_lane:lane-views-$(view) pmod_lane/pmod_lane_$(view).spef:pmod_lane:lane-final \
    $(foreach mode,$(HANDOFF_MODES),pmod_lane/pmod_lane_$(mode)_$(view).sdc:pmod_lane:lane-handoff-sdc-$(mode)))) \
  pmod/pmod.lef:pmod:top-views-slow pmod/pmod.gds:pmod:top-gds pmod/pmod.v:pmod:top-final \
  $(foreach corner,$(TOP_HANDOFF_CORNERS),$(foreach view,$(word 2,$(subst :, ,$(corner))),\
    pmod/pmod_$(view).lib:pmod:top-views-$(view) pmod/pmod_$(view).spef:pmod:top-final \
    $(foreach mode,$(HANDOFF_MODES),pmod/pmod_$(mode)_$(view).sdc:pmod:top-handoff-sdc-$(mode)))) \
  reports/gray_bus_report.txt:pmod_lane:lane-gray-report reports/clock_report.txt:pmod:top-clock-report \
  reports/marker_alignment.txt:pmod:bench

.PHONY: handoff-manifest handoff-cases
handoff: lane-views top-final lane-gray-report top-clock-report $(TOP_VIEWS) $(LANE_SDC_RAW) $(TOP_SDC_RAW) \
  $(HANDOFF_BENCH)/marker_alignment.txt
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pmod_lane $(HANDOFF)/pmod $(HANDOFF)/reports
	cp $(LANE)/views/pmod_lane.lef $(LANE)/views/pmod_lane.gds $(LANE)/views/pmod_lane_*.lib $(HANDOFF)/pmod_lane/
	cp $(LANE)/6_final.v $(HANDOFF)/pmod_lane/pmod_lane.v
	cp $(TOP)/views/pmod.lef $(TOP)/views/pmod_slow.lib $(TOP)/views/pmod_fast.lib $(HANDOFF)/pmod/
	cp $(TOP)/6_final.gds $(HANDOFF)/pmod/pmod.gds
	cp $(TOP)/6_final.v $(HANDOFF)/pmod/pmod.v
	for corner in $(LANE_HANDOFF_CORNERS); do \
	  cp $(LANE)/6_final.spef $(HANDOFF)/pmod_lane/pmod_lane_$${corner#*:}.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh scripts/handoff_sdc_corner.tcl $${corner%:*} $(LANE)/handoff/pmod_lane_$$mode.raw.sdc \
	      $(LANE)/handoff/pmod_lane_$$mode.reasons $(LANE)/handoff/pmod_lane_$$mode.latencies \
	      $(HANDOFF)/pmod_lane/pmod_lane_$${mode}_$${corner#*:}.sdc || exit 1; \
	  done; \
	done
	for corner in $(TOP_HANDOFF_CORNERS); do \
	  cp $(TOP)/6_final.spef $(HANDOFF)/pmod/pmod_$${corner#*:}.spef || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh scripts/handoff_sdc_corner.tcl $${corner%:*} $(TOP)/handoff/pmod_$$mode.raw.sdc \
	      $(TOP)/handoff/pmod_$$mode.reasons $(TOP)/handoff/pmod_$$mode.latencies \
	      $(HANDOFF)/pmod/pmod_$${mode}_$${corner#*:}.sdc || exit 1; \
	  done; \
	done
	cp $(LANE)/reports/gray_bus_report.txt $(TOP)/reports/clock_report.txt $(HANDOFF_BENCH)/marker_alignment.txt $(HANDOFF)/reports/
	$(MAKE) --no-print-directory handoff-manifest

# The manifest lists every file with its size, sha256, level, run and commit,
# and the target fails when any file is missing or empty.
handoff-manifest:
	@mkdir -p $(dir $(MANIFEST))
	@commit=$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo -dirty); \
	{ echo "commit $$commit"; echo "bytes sha256 level run file"; \
	  for entry in $(HANDOFF_FILES); do \
	    file=$${entry%%:*}; run=$${entry#*:}; \
	    if [ -f $(HANDOFF)/$$file ]; then \
	      echo "$$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum < $(HANDOFF)/$$file | cut -d' ' -f1) $${run%%:*} $${run#*:} $$file"; \
	    else \
	      echo "missing - $${run%%:*} $${run#*:} $$file"; \
	    fi; \
	  done; } > $(MANIFEST)
	@status=0; \
	for entry in $(HANDOFF_FILES); do \
	  if [ ! -s $(HANDOFF)/$${entry%%:*} ]; then echo "handoff: $(HANDOFF)/$${entry%%:*} is missing or empty"; status=1; fi; \
	done; \
	exit $$status

# The corner pass must resolve and keep every reason on its case, fail on an
# exception without a reason and on a sourced file, and the manifest check
# must fail on an empty file.
HANDOFF_CASES := tests/cases/handoff
handoff-cases:
	@mkdir -p $(CI)/handoff/pmod_lane
	tclsh scripts/handoff_sdc_corner.tcl ss $(HANDOFF_CASES)/lane_func.raw.sdc $(HANDOFF_CASES)/lane_func.reasons \
	  $(HANDOFF_CASES)/lane_func.latencies $(CI)/handoff/pmod_lane/pmod_lane_func_slow.sdc
	grep -q '^set_input_delay 813.500 -clock \[get_clocks {core_clk}\] -max -add_delay \[get_ports {smp_data\[3\]}\]' \
	  $(CI)/handoff/pmod_lane/pmod_lane_func_slow.sdc
	grep -q '^set_output_delay -224.900 -clock \[get_clocks {core_clk}\] -min' $(CI)/handoff/pmod_lane/pmod_lane_func_slow.sdc
	grep -A 4 '^# RESET PINS' $(CI)/handoff/pmod_lane/pmod_lane_func_slow.sdc | grep -q '^set_false_path -hold'
	! tclsh scripts/handoff_sdc_corner.tcl ss $(HANDOFF_CASES)/lane_func.raw.sdc $(HANDOFF_CASES)/lane_func_unreasoned.reasons \
	  $(HANDOFF_CASES)/lane_func.latencies $(CI)/handoff/unreasoned.sdc 2> $(CI)/handoff/unreasoned.log
	grep -q 'no written reason for: set_false_path -hold -from \[get_clocks {lane_clk}\]' $(CI)/handoff/unreasoned.log
	! tclsh scripts/handoff_sdc_corner.tcl ss $(HANDOFF_CASES)/lane_func_sourced.raw.sdc $(HANDOFF_CASES)/lane_func.reasons \
	  $(HANDOFF_CASES)/lane_func.latencies $(CI)/handoff/sourced.sdc 2> $(CI)/handoff/sourced.log
	grep -q 'a file is read: source /opt/signoff/sdc.tcl' $(CI)/handoff/sourced.log
	tclsh scripts/handoff_sdc_corner.tcl ss $(HANDOFF_CASES)/top_func.raw.sdc $(HANDOFF_CASES)/top_func.reasons \
	  $(HANDOFF_CASES)/lane_func.latencies $(CI)/handoff/top_func.sdc
	grep -A 2 '^# PHASE LINE' $(CI)/handoff/top_func.sdc | grep -q 'tap_sync.q\[0\]_reg.*3100.000$$'
	grep -A 2 '^# APB BRIDGE CROSSINGS' $(CI)/handoff/top_func.sdc | grep -q '^set_false_path -hold -from \[list \[get_clocks {pclk}\]\]'
	! tclsh scripts/handoff_sdc_corner.tcl ss $(HANDOFF_CASES)/top_func_uncovered.raw.sdc $(HANDOFF_CASES)/top_func.reasons \
	  $(HANDOFF_CASES)/lane_func.latencies $(CI)/handoff/uncovered.sdc 2> $(CI)/handoff/uncovered.log
	grep -q 'no written reason for: set_max_delay .*tap_sync.q\[3\]_reg' $(CI)/handoff/uncovered.log
	$(MAKE) --no-print-directory handoff-manifest HANDOFF=$(CI)/handoff MANIFEST=$(CI)/handoff/MANIFEST.txt \
	  HANDOFF_FILES="pmod_lane/pmod_lane_func_slow.sdc:pmod_lane:case"
	cp $(HANDOFF_CASES)/empty.sdc $(CI)/handoff/pmod_lane/pmod_lane_shift_slow.sdc
	! $(MAKE) --no-print-directory handoff-manifest HANDOFF=$(CI)/handoff MANIFEST=$(CI)/handoff/MANIFEST.txt \
	  HANDOFF_FILES="pmod_lane/pmod_lane_func_slow.sdc:pmod_lane:case pmod_lane/pmod_lane_shift_slow.sdc:pmod_lane:case" \
	  > $(CI)/handoff/empty.log
	grep -q 'pmod_lane_shift_slow.sdc is missing or empty' $(CI)/handoff/empty.log

# SIGN-OFF
# Both levels from a clean checkout to GDS, the sign-off command at each
# level, then the project's own reports and simulations. The lane's sign-off
# runs while the top is built, and the top's after both, since its levels
# check reads the lane's report. Every step runs even when one before it
# fails, and the target fails at the end if any did.
OWN_CHECKS := reports report-cases lane-check-floorplan top-check-floorplan reset-xsim scan-sim-cases lane-scan-sim \
  top-scan-sim

.PHONY: signoff-lane
signoff-lane:
	signoff run signoff/pmod_lane.toml -j $(SIGNOFF_JOBS)

signoff:
	$(MAKE) lane-views
	status=0; \
	$(MAKE) -k -j 2 signoff-lane top-final || status=1; \
	signoff run signoff/pmod.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k -j 3 $(OWN_CHECKS) FLAT_MODE=func || status=1; \
	$(MAKE) flat-timing FLAT_MODE=shift || status=1; \
	exit $$status

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:
