# Top level build

top_DESIGN := pss_top
top_RTL ?= rtl/pss_pkg.sv $(filter-out rtl/pss_pkg.sv rtl/pss_lane% rtl/pss_sram_%,$(sort $(wildcard rtl/pss_*.sv)))
top_SDC := constraints/pss_top.sdc
top_FLOW := flow/top
top_RESET := rst_n presetn trst_n
top_PACKAGE := rtl/pss_pkg.sv
TOP := $(BUILD)/pss_top

# The TAP and the reset synchronizers keep their asynchronous resets, so the top may use those flops
top_DONT_USE := $(filter-out DFFASR*,$(DONT_USE))

# Lane views: its abstract, its timing views at the slow and fast corners, and its layout
TOP_LANE_LEF ?= $(BUILD)/pss_lane/abstract/pss_lane.lef
TOP_LANE_LIB ?= $(BUILD)/pss_lane/abstract/pss_lane_slow.lib
TOP_LANE_FAST_LIB ?= $(BUILD)/pss_lane/abstract/pss_lane_fast.lib
TOP_LANE_GDS ?= $(BUILD)/pss_lane/finish/pss_lane.gds
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_LANE_LEF)
TOP_LIBS := $(SLOW_LIBS) $(TOP_LANE_LIB)
TOP_FAST_CELL_LIBS := $(foreach vt,LVT SLVT,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2*.lib*)))
TOP_FAST_LIBS := $(TOP_FAST_CELL_LIBS) $(TOP_LANE_FAST_LIB)
TOP_ROUTER_HOOK := tools/hooks/top.tcl
TOP_ROUTER_INPUTS = $(FLOW_COMMON) $(ROUTER_HOOK) $(TOP_ROUTER_HOOK) $(TOP_LEFS) $(TOP_LIBS) $(TOP_FAST_LIBS) $(top_FLOW)/settings.tcl

.PHONY: top top-synth top-ir-trial clean-top
top: top-gds top-scan-chains top-ir-trial

# Synthesis with the lanes as hardened blocks
# The views' stamp orders a parallel make; a run on other views names their stamp.
TOP_LANE_VIEWS_STAMP ?= $(LANE)/views.stamp
top-synth: $(TOP)/synth.stamp
$(TOP)/synth.stamp: $(TOP_LANE_VIEWS_STAMP) FORCE
	@mkdir -p $(TOP)/synth
	@$(STAMP) $@ --inputs $(top_RTL) $(top_SDC) tools/synth.tcl $(SLOW_LIBS) $(TOP_LANE_LIB) \
	  --vars "$(THREADS) $(top_DONT_USE) $(top_RESET) $(SYNTH_VERSION)" \
	  --outputs $(TOP)/synth/pss_top.v \
	  -- 'SYNTH_TOP=pss_top SYNTH_RTL="$(top_RTL)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_LANE_LIB)" \
	     SYNTH_DONT_USE="$(top_DONT_USE)" SYNTH_RESET="$(top_RESET)" SYNTH_SDC=$(top_SDC) \
	     SYNTH_OUT=$(TOP)/synth THREADS=$(THREADS) \
	     $(call synthesize,$(TOP)/synth)'

# One layout stage: $(1) stage, $(2) previous stage's stamp, $(3) previous database or netlist, $(4) scripts
define top_stage_rules
.PHONY: top-$(1)
top-$(1): $(TOP)/$(1).stamp
$(TOP)/$(1).stamp: $(2) FORCE
	@mkdir -p $(TOP)/$(1)
	@$$(STAMP) $$@ --inputs $(3) $(top_SDC) $(top_FLOW)/$(1).tcl $(4) $$(TOP_ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION) $(top_DONT_USE)" \
	  --outputs $(TOP)/$(1)/pss_top.odb $(TOP)/$(1)/pss_top.def $(TOP)/$(1)/pss_top.v \
	  -- 'FLOW_DESIGN=pss_top FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
	     FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" FLOW_SDC=$(top_SDC) FLOW_SETTINGS=$(top_FLOW)/settings.tcl \
	     FLOW_HOOK=$(TOP_ROUTER_HOOK) FLOW_DONT_USE="$(top_DONT_USE)" FLOW_REPORTS=$(TOP)/$(1) FLOW_OUT=$(TOP)/$(1)/pss_top \
	     $$(if $$(filter %.odb,$(3)),FLOW_IN=$(3),FLOW_NETLIST=$(3)) \
	     $$(call route,$(top_FLOW)/$(1).tcl,$(TOP)/$(1)/$(1).log)'
endef

$(eval $(call top_stage_rules,floorplan,$(TOP)/synth.stamp,$(TOP)/synth/pss_top.v,flow/scan/top_swap.tcl \
  $(top_FLOW)/reset_bypass.tcl))
$(eval $(call top_stage_rules,pdn,$(TOP)/floorplan.stamp,$(TOP)/floorplan/pss_top.odb,$(top_FLOW)/bumps.tcl))
$(eval $(call top_stage_rules,gplace,$(TOP)/pdn.stamp,$(TOP)/pdn/pss_top.odb,flow/scan/top_stitch.tcl $(top_PACKAGE)))
$(eval $(call top_stage_rules,place,$(TOP)/gplace.stamp,$(TOP)/gplace/pss_top.odb,))
TOP_TIMING_SCRIPTS := $(top_FLOW)/scenes.tcl $(top_FLOW)/figures.tcl $(top_FLOW)/detail_route.tcl
$(eval $(call top_stage_rules,cts,$(TOP)/place.stamp,$(TOP)/place/pss_top.odb,$(TOP_TIMING_SCRIPTS)))
$(eval $(call top_stage_rules,route,$(TOP)/cts.stamp,$(TOP)/cts/pss_top.odb,$(TOP_TIMING_SCRIPTS)))
$(eval $(call top_stage_rules,eco,$(TOP)/route.stamp,$(TOP)/route/pss_top.odb,$(TOP_TIMING_SCRIPTS)))
$(eval $(call top_stage_rules,finish,$(TOP)/eco.stamp,$(TOP)/eco/pss_top.odb,$(TOP_TIMING_SCRIPTS)))

# Merge the GDS from the finished DEF, the kit's cells and the lane's layout
TOP_GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
TOP_GDS_ALLOW_EMPTY ?= fake.*
.PHONY: top-gds
top-gds: $(TOP)/gds.stamp
TOP_LANE_GDS_STAMP ?= $(LANE)/gds.stamp
$(TOP)/gds.stamp: $(TOP)/finish.stamp $(TOP_LANE_GDS_STAMP) FORCE
	@mkdir -p $(TOP)/gds
	@$(STAMP) $@ --inputs $(TOP)/finish/pss_top.def $(top_FLOW)/gds.py $(TOP_LEFS) $(TOP_CELL_GDS) $(TOP_LANE_GDS) \
	  --vars "$(TOP_GDS_ALLOW_EMPTY)" --outputs $(TOP)/gds/pss_top.gds \
	  -- '$(TOP_GDS_PYTHON) $(top_FLOW)/gds.py --def $(TOP)/finish/pss_top.def --top pss_top \
	     --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(abspath $(TOP_LEFS)) --cells $(TOP_CELL_GDS) \
	     $(if $(TOP_LANE_GDS),--block pss_lane=$(TOP_LANE_GDS)) --allow-empty "$(TOP_GDS_ALLOW_EMPTY)" \
	     --out $(TOP)/gds/pss_top.gds 2>&1 | tee $(TOP)/gds/gds.log'

# Trace the scan chains of the whole block for the hand-off, with the lanes' chains from the lane's report
TOP_LANE_SCAN ?= $(BUILD)/pss_lane/gplace/scan_chains.txt
.PHONY: top-scan-chains
top-scan-chains: $(TOP)/scan_chains.stamp
$(TOP)/scan_chains.stamp: $(TOP)/finish.stamp FORCE
	@mkdir -p $(TOP)/handoff
	@$(STAMP) $@ --inputs $(TOP)/finish/pss_top.odb $(top_FLOW)/scan_chains.tcl $(top_FLOW)/settings.tcl $(top_PACKAGE) \
	  $(TOP_LANE_SCAN) --vars "$(ROUTER_VERSION)" --outputs $(TOP)/handoff/pss_top_scan_chains.txt \
	  -- 'SCAN_DB=$(TOP)/finish/pss_top.odb SCAN_OUT=$(TOP)/handoff/pss_top_scan_chains.txt \
	     SCAN_LANE_REPORT=$(TOP_LANE_SCAN) FLOW_SETTINGS=$(top_FLOW)/settings.tcl \
	     $(call route,$(top_FLOW)/scan_chains.tcl,$(TOP)/handoff/scan_chains.log)'

# Copy the bump feed points that the power grid stage wrote for sign-off, and hold the copy to them
.PHONY: top-power-sources top-power-sources-check
top-power-sources: $(TOP)/pdn.stamp
	cp $(TOP)/pdn/power_sources.toml signoff/pss_top.power.toml
top-power-sources-check: $(TOP)/pdn.stamp
	@diff -q $(TOP)/pdn/power_sources.toml signoff/pss_top.power.toml || \
	  { echo "signoff/pss_top.power.toml differs from the power grid's bumps: make top-power-sources"; exit 1; }

# Grid-only IR trial on the power grid stage
IR_TRIAL := $(BUILD)/ir_trial
top-ir-trial: $(IR_TRIAL)/ir_trial.stamp
$(IR_TRIAL)/ir_trial.stamp: $(TOP)/pdn.stamp FORCE
	@mkdir -p $(IR_TRIAL)
	@$(STAMP) $@ --inputs $(TOP)/pdn/pss_top.odb $(TOP)/pdn/sources_VDD.vsrc $(TOP)/pdn/sources_VSS.vsrc \
	  scripts/ir_trial.tcl signoff/pss_top.limits.toml $(TOP_ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION)" \
	  --outputs $(IR_TRIAL)/ir_trial.txt \
	  -- 'FLOW_DESIGN=pss_top FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
	     FLOW_SDC=$(top_SDC) FLOW_SETTINGS=$(top_FLOW)/settings.tcl FLOW_HOOK=$(ROUTER_HOOK) \
	     FLOW_REPORTS=$(IR_TRIAL) FLOW_IN=$(TOP)/pdn/pss_top.odb IR_SOURCES=$(TOP)/pdn \
	     IR_LIMITS=signoff/pss_top.limits.toml \
	     $(call route,scripts/ir_trial.tcl,$(IR_TRIAL)/ir_trial.log)'

# Hold the placed top's constraints and taps to sign-off early, and sign the finished top off
.PHONY: top-early top-signoff
top-early: $(TOP)/place.stamp
	signoff run signoff/pss_top.toml --early $(TOP)/place/pss_top.def
top-signoff: $(TOP)/gds.stamp $(TOP)/scan_chains.stamp top-power-sources-check
	signoff run signoff/pss_top.toml

clean-top:
	rm -rf $(TOP)/*.stamp $(TOP)/synth $(TOP)/floorplan $(TOP)/pdn $(TOP)/gplace $(TOP)/place $(TOP)/cts $(TOP)/route \
	  $(TOP)/eco $(TOP)/finish $(TOP)/gds $(TOP)/handoff $(IR_TRIAL)
