# Honiara-pss build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

THREADS ?= 8
BUILD := build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
PYTHON ?= python3
STAMP := $(PYTHON) scripts/stamp.py

include tools/tools.mk

# Kit views
KIT := $(BUILD)/kit
MACROS := fakeram_256x64 fakeregfile_64x64
KIT_MACRO_LIBS := $(foreach macro,$(MACROS),$(sort $(wildcard $(KIT_LIB_DIR)/$(macro)*.lib)))
MACRO_LIBS := $(patsubst $(KIT_LIB_DIR)/%,$(KIT)/%,$(KIT_MACRO_LIBS))
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Slow corner cells: LVT for flops and clock cells, SLVT for critical paths
SLOW_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
FAST_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
TYPICAL_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL* DFFHQN*_SL

# Level: lane
lane_DESIGN := pss_lane
lane_RTL ?= rtl/pss_pkg.sv $(sort $(wildcard rtl/pss_lane*.sv rtl/pss_sram_*.sv)) \
  rtl/pss_clock_gate.sv rtl/pss_reg_slice.sv rtl/pss_sync.sv
lane_RESET := rst_n
lane_PACKAGE := rtl/pss_pkg.sv
lane_SDC := constraints/pss_lane.sdc
lane_FLOW := flow/lane
lane_floorplan_SCRIPTS := flow/scan/swap.tcl
lane_gplace_SCRIPTS := flow/scan/stitch.tcl
lane_gplace_VARS := $(DONT_USE)
lane_place_SCRIPTS :=
lane_place_VARS := $(DONT_USE)
lane_EQUIV_DROP := scan_out
lane_EQUIV_CONSTANTS := scan_en=0

.PHONY: all kit test ci clean-lane
all: lane top lane-equiv check-floorplan

# Copy the macro Liberty files without their power groups
kit: $(KIT)/macro_libs.stamp
$(KIT)/macro_libs.stamp: FORCE
	@$(STAMP) $@ --inputs scripts/macro_libs.py $(KIT_MACRO_LIBS) --outputs $(MACRO_LIBS) \
	  -- $(PYTHON) scripts/macro_libs.py $(KIT) $(KIT_MACRO_LIBS)

FLOW_COMMON := flow/common/open.tcl flow/common/save.tcl
ROUTER_INPUTS = $(FLOW_COMMON) $(ROUTER_HOOK) $(LEFS) $(SLOW_LIBS) $(MACRO_LIBS)

# Synthesize one level: $(1) level
define synth_rules
.PHONY: $(1)-synth
$(1)-synth: $(BUILD)/$$($(1)_DESIGN)/synth.stamp
$(BUILD)/$$($(1)_DESIGN)/synth.stamp: $(KIT)/macro_libs.stamp FORCE
	@mkdir -p $(BUILD)/$$($(1)_DESIGN)/synth
	@$$(STAMP) $$@ --inputs $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $(SLOW_LIBS) $(MACRO_LIBS) \
	  --vars "$(THREADS) $(DONT_USE) $$($(1)_RESET) $(SYNTH_VERSION)" \
	  --outputs $(BUILD)/$$($(1)_DESIGN)/synth/$$($(1)_DESIGN).v \
	  -- 'SYNTH_TOP=$$($(1)_DESIGN) SYNTH_RTL="$$($(1)_RTL)" SYNTH_LIBS="$(SLOW_LIBS)" \
	     SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RESET=$$($(1)_RESET) \
	     SYNTH_SDC=$$($(1)_SDC) \
	     SYNTH_OUT=$(BUILD)/$$($(1)_DESIGN)/synth THREADS=$(THREADS) \
	     $$(call synthesize,$(BUILD)/$$($(1)_DESIGN)/synth)'
endef

# Run one layout stage: $(1) level, $(2) stage, $(3) previous stage's stamp, $(4) its database or netlist
define stage_rules
.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$$($(1)_DESIGN)/$(2).stamp
$(BUILD)/$$($(1)_DESIGN)/$(2).stamp: $(3) FORCE
	@mkdir -p $(BUILD)/$$($(1)_DESIGN)/$(2)
	@$$(STAMP) $$@ --inputs $(4) $$($(1)_SDC) $$($(1)_FLOW)/settings.tcl $$($(1)_FLOW)/$(2).tcl \
	  $$($(1)_$(2)_SCRIPTS) $$(ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION)" $$(if $$($(1)_$(2)_VARS),"$$($(1)_$(2)_VARS)") \
	  --outputs $(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN).odb $(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN).def \
	    $(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN).v \
	  -- 'FLOW_DESIGN=$$($(1)_DESIGN) FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LEFS="$(LEFS)" \
	     FLOW_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_MACRO_LIBS="$(MACRO_LIBS)" \
	     FLOW_DONT_USE="$(DONT_USE)" FLOW_SDC=$$($(1)_SDC) FLOW_SETTINGS=$$($(1)_FLOW)/settings.tcl \
	     FLOW_HOOK=$(ROUTER_HOOK) FLOW_REPORTS=$(BUILD)/$$($(1)_DESIGN)/$(2) \
	     FLOW_OUT=$(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN) \
	     $$(if $$(filter %.odb,$(4)),FLOW_IN=$(4),FLOW_NETLIST=$(4)) \
	     $$(call route,$$($(1)_FLOW)/$(2).tcl,$(BUILD)/$$($(1)_DESIGN)/$(2)/$(2).log)'
endef

# Prove a stage's netlist equal to the RTL: $(1) level, $(2) stage
define equiv_rules
.PHONY: $(1)-equiv-$(2)
$(1)-equiv-$(2): $(BUILD)/$$($(1)_DESIGN)/equiv-$(2).stamp
$(BUILD)/$$($(1)_DESIGN)/equiv-$(2).stamp: $(BUILD)/$$($(1)_DESIGN)/$(2).stamp FORCE
	@$$(STAMP) $$@ --inputs $(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN).v $$($(1)_RTL) \
	  $(BUILD)/$$($(1)_DESIGN)/synth/stages/ladder.txt tools/equiv_prepare.py $(SLOW_LIBS) $(MACRO_LIBS) \
	  --vars "$(THREADS) $(SYNTH_VERSION) $(EQUIV_VERSION) $$($(1)_EQUIV_DROP) $$($(1)_EQUIV_CONSTANTS)" \
	  -- 'rm -rf $(BUILD)/$$($(1)_DESIGN)/equiv-$(2) && \
	     $(PYTHON) tools/equiv_prepare.py --work $(BUILD)/$$($(1)_DESIGN)/equiv-$(2) --top $$($(1)_DESIGN) \
	       --netlist $(BUILD)/$$($(1)_DESIGN)/$(2)/$$($(1)_DESIGN).v --hints $(BUILD)/$$($(1)_DESIGN)/synth/stages \
	       --libs $(SLOW_LIBS) $(MACRO_LIBS) --clock clk --drop $$($(1)_EQUIV_DROP) --constant $$($(1)_EQUIV_CONSTANTS) \
	       $$(if $$(filter-out floorplan,$(2)),--lockups) \
	       --threads $(THREADS) && \
	     $$(call equiv_reference,$$($(1)_DESIGN),$(BUILD)/$$($(1)_DESIGN)/equiv-$(2)/ref/$$($(1)_DESIGN).v,$$($(1)_RTL),$$($(1)_EQUIV_DROP),$(SLOW_LIBS) $(MACRO_LIBS)) && \
	     $$(call equiv_check,$(BUILD)/$$($(1)_DESIGN)/equiv-$(2))'
endef

$(eval $(call synth_rules,lane))
$(eval $(call stage_rules,lane,floorplan,$(BUILD)/pss_lane/synth.stamp,$(BUILD)/pss_lane/synth/pss_lane.v))
$(eval $(call stage_rules,lane,gplace,$(BUILD)/pss_lane/floorplan.stamp,$(BUILD)/pss_lane/floorplan/pss_lane.odb))
$(eval $(call stage_rules,lane,place,$(BUILD)/pss_lane/gplace.stamp,$(BUILD)/pss_lane/gplace/pss_lane.odb))

# From the clock tree on, stages time both modes at both corners and keep to the don't-use list
LANE_TIMING := flow/lane/scenes.tcl flow/lane/report.tcl $(FAST_LIBS)
lane_cts_SCRIPTS := $(LANE_TIMING)
lane_cts_VARS := $(DONT_USE)
$(eval $(call stage_rules,lane,cts,$(BUILD)/pss_lane/place.stamp,$(BUILD)/pss_lane/place/pss_lane.odb))
lane_groute_SCRIPTS := $(LANE_TIMING)
lane_groute_VARS := $(DONT_USE)
$(eval $(call stage_rules,lane,groute,$(BUILD)/pss_lane/cts.stamp,$(BUILD)/pss_lane/cts/pss_lane.odb))
lane_route_SCRIPTS := $(LANE_TIMING)
$(eval $(call stage_rules,lane,route,$(BUILD)/pss_lane/groute.stamp,$(BUILD)/pss_lane/groute/pss_lane.odb))
lane_eco_SCRIPTS := $(LANE_TIMING)
lane_eco_VARS := $(DONT_USE)
$(eval $(call stage_rules,lane,eco,$(BUILD)/pss_lane/route.stamp,$(BUILD)/pss_lane/route/pss_lane.odb))
lane_finish_SCRIPTS := $(LANE_TIMING)
$(eval $(call stage_rules,lane,finish,$(BUILD)/pss_lane/eco.stamp,$(BUILD)/pss_lane/eco/pss_lane.odb))

# Merge the final layout with the kit's cell layouts, leaving the macros without a layout
LANE := $(BUILD)/pss_lane
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: lane-gds
lane-gds: $(LANE)/gds.stamp
$(LANE)/gds.stamp: $(LANE)/finish.stamp FORCE
	@$(STAMP) $@ --inputs $(LANE)/finish/pss_lane.def scripts/gds_merge.py $(LEFS) $(CELL_GDS) $(LAYER_MAP) \
	  --outputs $(LANE)/finish/pss_lane.gds \
	  -- '$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $(LANE)/finish/pss_lane.def --top pss_lane \
	     --tech $(LAYER_MAP) --lef $(LEFS) --gds $(CELL_GDS) --allow-empty "fake.*" \
	     --out $(LANE)/finish/pss_lane.gds'

# Write the abstract and one timing view per corner, each in a session of its own
# The views' constraints leave out the ports' driving cell, which the top gives from its own cells.
# Views of an unrouted stage (LANE_VIEWS_STAGE=place) estimate the wires; continuous integration
# uses them to synthesize the top and hold its constraints to sign-off early.
LANE_VIEWS_STAGE ?= finish
LANE_VIEWS_SUFFIX := $(if $(filter finish,$(LANE_VIEWS_STAGE)),,-$(LANE_VIEWS_STAGE))
LANE_VIEWS := $(LANE)/abstract$(LANE_VIEWS_SUFFIX)
view_session = FLOW_DESIGN=pss_lane FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LEFS="$(LEFS)" \
  FLOW_LIBS="$(2) $(MACRO_LIBS)" FLOW_SDC=$(LANE_VIEWS)/pss_lane_views.sdc FLOW_SETTINGS=flow/lane/settings.tcl \
  FLOW_HOOK=$(ROUTER_HOOK) FLOW_REPORTS=$(LANE_VIEWS) FLOW_IN=$(LANE)/$(LANE_VIEWS_STAGE)/pss_lane.odb \
  FLOW_VIEW_ROUTED=$(if $(LANE_VIEWS_SUFFIX),0,1) \
  FLOW_VIEW_CORNER=$(1) FLOW_VIEWS=$(LANE_VIEWS) $(call route,flow/lane/views.tcl,$(LANE_VIEWS)/views_$(1).log)
.PHONY: lane-views
lane-views: $(LANE)/views$(LANE_VIEWS_SUFFIX).stamp
$(LANE)/views$(LANE_VIEWS_SUFFIX).stamp: $(LANE)/$(LANE_VIEWS_STAGE).stamp FORCE
	@mkdir -p $(LANE_VIEWS)
	@$(STAMP) $@ --inputs $(LANE)/$(LANE_VIEWS_STAGE)/pss_lane.odb $(lane_SDC) flow/lane/views.tcl flow/lane/settings.tcl \
	  $(ROUTER_INPUTS) $(FAST_LIBS) $(TYPICAL_LIBS) \
	  --vars "$(THREADS) $(ROUTER_VERSION)" \
	  --outputs $(LANE_VIEWS)/pss_lane.lef $(foreach corner,slow fast typical,$(LANE_VIEWS)/pss_lane_$(corner).lib) \
	  -- 'grep -v "^ *set_driving_cell" $(lane_SDC) > $(LANE_VIEWS)/pss_lane_views.sdc && \
	     $(call view_session,slow,$(SLOW_LIBS)) && \
	     $(call view_session,fast,$(FAST_LIBS)) && \
	     $(call view_session,typical,$(TYPICAL_LIBS))'

# Build the lane to its hand-off views and judge it
.PHONY: lane lane-signoff
lane: lane-gds lane-views
lane-signoff: lane-synth lane-gds
	signoff run signoff/pss_lane.toml

$(eval $(call equiv_rules,lane,gplace))
$(eval $(call equiv_rules,lane,place))

.PHONY: lane-equiv
lane-equiv: lane-equiv-place

# Check the floorplan and scan chains of a placed lane
FLOOR_CHECK = FLOOR_LEFS="$(LEFS)" FLOOR_SETTINGS=flow/lane/settings.tcl FLOOR_PACKAGE=$(lane_PACKAGE) \
  FLOOR_LIMITS=signoff/pss_lane.limits.toml openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
define check_rules
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/pss_lane/$(1).stamp
	FLOOR_DEF=$(BUILD)/pss_lane/floorplan/pss_lane.def FLOOR_SCOPE=floorplan $$(FLOOR_CHECK)
	FLOOR_DEF=$(BUILD)/pss_lane/$(1)/pss_lane.def FLOOR_SCOPE=placed $$(FLOOR_CHECK)
endef
$(eval $(call check_rules,gplace))
$(eval $(call check_rules,place))

.PHONY: check-floorplan
check-floorplan: check-floorplan-place


# Hold the placed lane's constraints and taps to sign-off early
.PHONY: lane-early
lane-early: lane-gplace
	signoff run signoff/pss_lane.toml --early $(BUILD)/pss_lane/gplace/pss_lane.def

# Test the project's own scripts
test: kit lane-gplace tool-check
	$(PYTHON) tests/test_macro_libs.py --kit $(KIT_LIB_DIR) $(MACRO_LIBS)
	bash tests/test_stamp.sh
	bash tests/test_check_floorplan.sh
	bash tests/test_eco_route.sh

clean-lane:
	rm -rf $(BUILD)/pss_lane

# The top level adds its own rules here
-include flow/top/top.mk
-include flow/handoff/handoff.mk
-include flow/eco/eco.mk

# Project checks beside sign-off, and the protocol models
include scripts/checks.mk
include scripts/mbist.mk
-include model/murphi/model.mk

# Continuous integration: the tests of the project's scripts, the bench with its coverage, mutants and faults,
# the lane through global placement with its equivalence and floorplan checks, and both levels' constraints
# held to sign-off early (the top's on a netlist synthesized against views of the placed lane)
# Release 1.1 runs the same on its patched copy, which make writes first.
CI_OUT := $(BUILD)/signoff/ci
.PHONY: ci ci-bench ci-bench-eco ci-lane ci-early ci-early-eco
ci: test ci-bench ci-bench-eco ci-lane ci-early ci-early-eco
ci-bench:
	signoff run signoff/pss_top.toml --only lock,design,bench,coverage,mutants,faults -j $(THREADS) --out $(CI_OUT)-bench
ci-bench-eco: eco-patch
	signoff run signoff/pss_top_eco.toml --only lock,design,bench,coverage,mutants,faults -j $(THREADS) \
	  --out $(CI_OUT)-bench-eco
ci-lane: lane-gplace lane-equiv-gplace check-floorplan-gplace
ci-early: lane-gplace
	signoff run signoff/pss_lane.toml --early $(BUILD)/pss_lane/gplace/pss_lane.def --out $(CI_OUT)-lane-early
	$(MAKE) lane-views LANE_VIEWS_STAGE=place
	$(MAKE) top-synth TOP_LANE_LIB=$(LANE)/abstract-place/pss_lane_slow.lib TOP_LANE_VIEWS_STAMP=$(LANE)/views-place.stamp
	signoff run signoff/pss_top.toml --early $(TOP)/synth/pss_top.v --out $(CI_OUT)-top-early \
	  -D lane_lef=$(LANE)/abstract-place/pss_lane.lef -D lane_slow=$(LANE)/abstract-place/pss_lane_slow.lib \
	  -D lane_fast=$(LANE)/abstract-place/pss_lane_fast.lib -D lane_typical=$(LANE)/abstract-place/pss_lane_typical.lib
ci-early-eco: ci-early eco-patch
	$(MAKE) top-eco-synth TOP_LANE_LIB=$(LANE)/abstract-place/pss_lane_slow.lib TOP_LANE_VIEWS_STAMP=$(LANE)/views-place.stamp
	signoff run signoff/pss_top_eco.toml --early $(TOP_ECO)/synth/pss_top.v --out $(CI_OUT)-top-eco-early \
	  -D lane_lef=$(LANE)/abstract-place/pss_lane.lef -D lane_slow=$(LANE)/abstract-place/pss_lane_slow.lib \
	  -D lane_fast=$(LANE)/abstract-place/pss_lane_fast.lib -D lane_typical=$(LANE)/abstract-place/pss_lane_typical.lib

# Sign-off of every level from a clean checkout: the lane, the 1.0 top and its 1.1 ECO to GDS, the command on
# each of them, and the project's checks on the ECO
# With make -j 2, the lane's run goes beside the top's layout, which needs only the lane's views. The 1.0 top's
# run comes last, after the checks of release 1.1.
SIGNOFF_LANE_JOBS ?= 6
SIGNOFF_JOBS ?= 12
SIGNOFF_CHECKS := check-scan-shift check-reset-x check-mbist-netlist check-targets check-flat-timing test-checks \
  test-sim-mbist
.PHONY: signoff signoff-1.0 signoff-lane signoff-top signoff-top-eco handoff
signoff: top-power-sources-check signoff-top-eco top
	$(MAKE) $(SIGNOFF_CHECKS) CHECK_LANE_STAGE=finish CHECK_TOP_STAGE=finish CHECK_LEVEL=eco
	signoff run signoff/pss_top.toml -j $(SIGNOFF_JOBS)
signoff-lane: lane lane-equiv check-floorplan test
	signoff run signoff/pss_lane.toml -j $(SIGNOFF_LANE_JOBS)
signoff-top-eco: top-eco signoff-lane
	signoff run signoff/pss_top_eco.toml -j $(SIGNOFF_JOBS)

# Release 1.0, the frozen top that the ECO starts from
signoff-1.0: signoff-top
	$(MAKE) $(SIGNOFF_CHECKS) CHECK_LANE_STAGE=finish CHECK_TOP_STAGE=finish
signoff-top: top top-power-sources-check signoff-lane
	signoff run signoff/pss_top.toml -j $(SIGNOFF_JOBS)

# Hand-off views: GDS, abstracts, timing models, netlists, parasitics, plain constraints, scan chains and the TAP
# instruction table, from the signed-off layouts and the parasitics of their sign-off runs
# The top is the level that flow/handoff/handoff.mk selects. The views are written after the layouts, because
# their stamps do not name the layout stages.
handoff: lane $(HANDOFF_TOP_DEPS)
	$(MAKE) handoff-views
	$(MAKE) test-handoff

.PHONY: FORCE
FORCE:
