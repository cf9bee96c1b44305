# Top level build

top_DESIGN := pss_top
top_RTL ?= rtl/pss_pkg.sv $(filter-out rtl/pss_pkg.sv rtl/pss_lane% rtl/pss_sram_%,$(sort $(wildcard rtl/pss_*.sv)))
top_SDC := constraints/pss_top.sdc
top_FLOW := flow/top
top_RESET := rst_n presetn trst_n
TOP := $(BUILD)/pss_top

# The TAP and the reset synchronizers keep their asynchronous resets, so the top may use those flops
top_DONT_USE := $(filter-out DFFASR*,$(DONT_USE))

# Lane views: its abstract and its slow-corner timing view
TOP_LANE_LEF ?= $(BUILD)/pss_lane/abstract/pss_lane.lef
TOP_LANE_LIB ?= $(BUILD)/pss_lane/abstract/pss_lane_slow.lib
TOP_LEFS := $(TECH_LEF) $(CELL_LEFS) $(TOP_LANE_LEF)
TOP_LIBS := $(SLOW_LIBS) $(TOP_LANE_LIB)
TOP_ROUTER_INPUTS = $(FLOW_COMMON) $(ROUTER_HOOK) $(TOP_LEFS) $(TOP_LIBS) $(top_FLOW)/settings.tcl

.PHONY: top top-synth top-ir-trial clean-top
top: top-place top-ir-trial

# Synthesis with the lanes as hardened blocks
top-synth: $(TOP)/synth.stamp
$(TOP)/synth.stamp: FORCE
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
	     FLOW_SDC=$(top_SDC) FLOW_SETTINGS=$(top_FLOW)/settings.tcl FLOW_HOOK=$(ROUTER_HOOK) \
	     FLOW_DONT_USE="$(top_DONT_USE)" FLOW_REPORTS=$(TOP)/$(1) FLOW_OUT=$(TOP)/$(1)/pss_top \
	     $$(if $$(filter %.odb,$(3)),FLOW_IN=$(3),FLOW_NETLIST=$(3)) \
	     $$(call route,$(top_FLOW)/$(1).tcl,$(TOP)/$(1)/$(1).log)'
endef

$(eval $(call top_stage_rules,floorplan,$(TOP)/synth.stamp,$(TOP)/synth/pss_top.v,))
$(eval $(call top_stage_rules,pdn,$(TOP)/floorplan.stamp,$(TOP)/floorplan/pss_top.odb,$(top_FLOW)/bumps.tcl))
$(eval $(call top_stage_rules,gplace,$(TOP)/pdn.stamp,$(TOP)/pdn/pss_top.odb,))
$(eval $(call top_stage_rules,place,$(TOP)/gplace.stamp,$(TOP)/gplace/pss_top.odb,))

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

clean-top:
	rm -rf $(TOP)/*.stamp $(TOP)/synth $(TOP)/floorplan $(TOP)/pdn $(TOP)/gplace $(TOP)/place $(IR_TRIAL)
