# Hand-off views of the top

HANDOFF_VIEWS := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_VIEWS)/work
HANDOFF_REPORTS := $(HANDOFF_VIEWS)/reports
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LANE_VIEWS ?= $(BUILD)/pss_lane/abstract
HANDOFF_TOP := $(BUILD)/pss_top
HANDOFF_LANE := $(BUILD)/pss_lane
HANDOFF_SCRIPTS := flow/handoff/common.tcl flow/handoff/open.tcl

# Stop a session that hangs, since each takes well under a minute
HANDOFF_TIMEOUT ?= 900

# Tolerances of the checks, in ps
# A model's port slack may differ from the netlist's by table interpolation alone. A written constraint file
# carries every value to 0.1 fs, so its slacks must match the original's to rounding.
HANDOFF_MODEL_TOLERANCE ?= 2.0
HANDOFF_SDC_TOLERANCE ?= 0.01

# Corners: sign-off parasitics, cell libraries and the lane's view
handoff_slow_SPEF := SS
handoff_typical_SPEF := TT
handoff_fast_SPEF := FF
handoff_slow_LIBS = $(SLOW_LIBS)
handoff_typical_LIBS = $(TYPICAL_LIBS)
handoff_fast_LIBS = $(FAST_LIBS)

# Levels: final database and the libraries beside the cells'
handoff_pss_top_DB := $(HANDOFF_TOP)/finish/pss_top.odb
handoff_pss_lane_DB := $(HANDOFF_LANE)/finish/pss_lane.odb
handoff_pss_top_SDC = $(top_SDC)
handoff_pss_lane_SDC = $(lane_SDC)
handoff_pss_top_EXTRA = $(HANDOFF_LANE_VIEWS)/pss_lane_$(1).lib
handoff_pss_lane_EXTRA = $(MACRO_LIBS)

# Every session runs on a few threads, whatever the layout stages take
$(HANDOFF_VIEWS)/%.stamp: override THREADS = $(HANDOFF_THREADS)

# One timing session: $(1) level, $(2) corner, $(3) mode, $(4) constraints, $(5) output prefix, $(6) script,
# $(7) further settings
handoff_session = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_SDC=$(4) HANDOFF_OUT=$(5) \
  HANDOFF_DB=$(handoff_$(1)_DB) HANDOFF_LIBS="$(handoff_$(2)_LIBS) $(call handoff_$(1)_EXTRA,$(2))" \
  HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_$(2)_SPEF).spef $(7) \
  timeout $(HANDOFF_TIMEOUT) $(call route,flow/handoff/$(6).tcl,$(5).$(6).log)

.PHONY: handoff-views handoff-abstract handoff-models handoff-constraints handoff-scan handoff-tap test-handoff

# Abstract of the top, with the chip's return bus tracks left open
HANDOFF_ABSTRACT := $(HANDOFF_WORK)/abstract/pss_top
handoff-abstract: $(HANDOFF_VIEWS)/abstract.stamp
$(HANDOFF_VIEWS)/abstract.stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/abstract $(HANDOFF_REPORTS)
	@$(STAMP) $@ --inputs $(handoff_pss_top_DB) $(HANDOFF_TOP)/finish/pss_top.def $(TECH_LEF) \
	  flow/handoff/abstract.tcl flow/handoff/common.tcl scripts/handoff_lef.py \
	  --vars "$(ROUTER_VERSION)" --outputs $(HANDOFF_VIEWS)/pss_top.lef \
	  -- 'HANDOFF_DB=$(handoff_pss_top_DB) HANDOFF_OUT=$(HANDOFF_ABSTRACT) HANDOFF_RESERVED_LAYER=M7 \
	     timeout $(HANDOFF_TIMEOUT) $(call route,flow/handoff/abstract.tcl,$(HANDOFF_ABSTRACT).log) && \
	     $(PYTHON) scripts/handoff_lef.py obstruct --lef $(HANDOFF_ABSTRACT).raw.lef \
	       --facts $(HANDOFF_ABSTRACT).facts.tsv --out $(HANDOFF_VIEWS)/pss_top.lef && \
	     $(PYTHON) scripts/handoff_lef.py check --lef $(HANDOFF_VIEWS)/pss_top.lef \
	       --def $(HANDOFF_TOP)/finish/pss_top.def --tech-lef $(TECH_LEF) --design pss_top \
	       --reserved-layer M7 --supply-layer M9 --metals 9 \
	       --side "west=pix_*" --side "east=beam*" --side "south=*" | tee $(HANDOFF_REPORTS)/abstract.txt'

# Timing model of the top at one corner, held to the netlist at every port: $(1) corner
define handoff_model_rules
$(HANDOFF_VIEWS)/model_$(1).stamp: MODEL = $(HANDOFF_WORK)/model/$(1)
$(HANDOFF_VIEWS)/model_$(1).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/model $(HANDOFF_REPORTS)
	@$$(STAMP) $$@ --inputs $(handoff_pss_top_DB) $$(handoff_$(1)_LIBS) $(HANDOFF_LANE_VIEWS)/pss_lane_$(1).lib \
	  $(HANDOFF_SIGNOFF)/pss_top/parasitics/$(handoff_$(1)_SPEF).spef $$(top_SDC) $(HANDOFF_SCRIPTS) \
	  flow/handoff/model.tcl flow/handoff/ports.tcl scripts/handoff_model.py scripts/handoff_sdc.py \
	  --vars "$$(ROUTER_VERSION) $$(HANDOFF_MODEL_TOLERANCE)" --outputs $(HANDOFF_VIEWS)/pss_top_$(1).lib \
	  -- 'grep -v "^ *set_driving_cell" $$(top_SDC) > $$(MODEL).views.sdc && \
	     $$(call handoff_session,pss_top,$(1),func,$$(MODEL).views.sdc,$$(MODEL),model,HANDOFF_TREE=1) && \
	     cp $$(MODEL).lib $(HANDOFF_VIEWS)/pss_top_$(1).lib && \
	     $$(PYTHON) scripts/handoff_model.py wrapper --lib $$(MODEL).lib --design pss_top --out $$(MODEL).v && \
	     $$(call handoff_session,pss_top,$(1),func,$$(MODEL).views.sdc,$$(MODEL),ports,HANDOFF_TREE=0 \
	       HANDOFF_ROLE=netlist) && \
	     $$(PYTHON) scripts/handoff_model.py constraints --sdc $$(MODEL).ports.sdc --out $$(MODEL).model_ports.sdc && \
	     HANDOFF_DESIGN=pss_top HANDOFF_OUT=$$(MODEL) HANDOFF_ROLE=model HANDOFF_MODEL=$$(MODEL).lib \
	       HANDOFF_WRAPPER=$$(MODEL).v HANDOFF_PORT_SDC=$$(MODEL).model_ports.sdc \
	       timeout $$(HANDOFF_TIMEOUT) $$(call route,flow/handoff/ports.tcl,$$(MODEL).model_ports.log) && \
	     $$(PYTHON) scripts/handoff_model.py compare --netlist $$(MODEL).netlist.tsv --model $$(MODEL).model.tsv \
	       --sdc $$(MODEL).model_ports.sdc --tolerance $$(HANDOFF_MODEL_TOLERANCE) --label "pss_top $(1)" \
	       --summary $(HANDOFF_REPORTS)/model_$(1).txt'
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model_rules,$(corner))))
handoff-models: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/model_$(corner).stamp)

# Plain constraints of every mode at one corner, each read back in a fresh session: $(1) level, $(2) corner
define handoff_constraint_rules
$(HANDOFF_VIEWS)/constraints_$(1)_$(2).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/constraints $(HANDOFF_REPORTS)
	@$$(STAMP) $$@ --inputs $(handoff_$(1)_DB) $$(handoff_$(2)_LIBS) $$(call handoff_$(1)_EXTRA,$(2)) \
	  $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(handoff_$(2)_SPEF).spef $$(handoff_$(1)_SDC) $(HANDOFF_SCRIPTS) \
	  flow/handoff/constraints.tcl flow/handoff/constraints_check.tcl scripts/handoff_sdc.py \
	  --vars "$$(ROUTER_VERSION) $$(HANDOFF_SDC_TOLERANCE) $(HANDOFF_MODES)" \
	  --outputs $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/$(1)_$(mode)_$(2).sdc) \
	  -- 'for mode in $(HANDOFF_MODES); do \
	       name=$(1)_$$$${mode}_$(2); \
	       work=$(HANDOFF_WORK)/constraints/$$$$name; \
	       plain=$(HANDOFF_VIEWS)/$$$$name.sdc; \
	       $$(call handoff_session,$(1),$(2),$$$$mode,$$(handoff_$(1)_SDC),$$$$work,constraints,HANDOFF_TREE=1) && \
	       $$(PYTHON) scripts/handoff_sdc.py write --raw $$$$work.raw.sdc --facts $$$$work.facts.tsv \
	         --out $$$$plain --design $(1) --mode $$$$mode --corner $(2) --source $$(handoff_$(1)_SDC) && \
	       $$(call handoff_session,$(1),$(2),$$$$mode,$$$$plain,$$$$work,constraints_check,HANDOFF_TREE=1 \
	         HANDOFF_STANDALONE=1) && \
	       $$(PYTHON) scripts/handoff_sdc.py check --sdc $$$$plain --facts $$$$work.facts.tsv \
	         --check $$$$work.check.tsv --original-log $$$$work.constraints.log \
	         --log $$$$work.constraints_check.log --tolerance $$(HANDOFF_SDC_TOLERANCE) \
	         --label "$(1) $$$$mode $(2)" --summary $(HANDOFF_REPORTS)/constraints_$$$$name.txt || exit 1; \
	     done'
endef
$(foreach level,pss_top pss_lane,$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_constraint_rules,$(level),$(corner)))))
handoff-constraints: $(foreach level,pss_top pss_lane,$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_VIEWS)/constraints_$(level)_$(corner).stamp))

# Scan chains of the top and of the lane, from the top's trace, with the test modes' settings
HANDOFF_TRACE ?= $(HANDOFF_TOP)/handoff/pss_top_scan_chains.txt
handoff-scan: $(HANDOFF_VIEWS)/scan.stamp
$(HANDOFF_VIEWS)/scan.stamp: $(HANDOFF_VIEWS)/constraints_pss_top_slow.stamp FORCE
	@$(STAMP) $@ --inputs $(HANDOFF_TRACE) $(top_PACKAGE) $(HANDOFF_TOP)/finish/pss_top.def \
	  $(HANDOFF_LANE)/finish/pss_lane.def $(HANDOFF_LANE)/finish/pss_lane.v scripts/handoff_scan.py \
	  $(HANDOFF_VIEWS)/pss_top_shift_slow.sdc $(HANDOFF_VIEWS)/pss_top_capture_slow.sdc \
	  --outputs $(HANDOFF_VIEWS)/pss_top_scan.def $(HANDOFF_VIEWS)/pss_lane_scan.def \
	    $(HANDOFF_VIEWS)/pss_top_scan_chains.csv \
	  -- '$(PYTHON) scripts/handoff_scan.py --trace $(HANDOFF_TRACE) --package $(top_PACKAGE) \
	       --top-def $(HANDOFF_TOP)/finish/pss_top.def --lane-def $(HANDOFF_LANE)/finish/pss_lane.def \
	       --lane-netlist $(HANDOFF_LANE)/finish/pss_lane.v --shift-sdc $(HANDOFF_VIEWS)/pss_top_shift_slow.sdc \
	       --capture-sdc $(HANDOFF_VIEWS)/pss_top_capture_slow.sdc --chain-max 480 --lane-spread 8 \
	       --top-out $(HANDOFF_VIEWS)/pss_top_scan.def --lane-out $(HANDOFF_VIEWS)/pss_lane_scan.def \
	       --table $(HANDOFF_VIEWS)/pss_top_scan_chains.csv | tee $(HANDOFF_REPORTS)/scan.txt'

# TAP instructions from the RTL, held to the interface description
handoff-tap: $(HANDOFF_VIEWS)/tap.stamp
$(HANDOFF_VIEWS)/tap.stamp: FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	@$(STAMP) $@ --inputs rtl/pss_pkg.sv rtl/pss_tap.sv doc/interface.rst scripts/handoff_tap.py \
	  --outputs $(HANDOFF_VIEWS)/pss_top_tap.csv \
	  -- '$(PYTHON) scripts/handoff_tap.py --package rtl/pss_pkg.sv --tap rtl/pss_tap.sv \
	       --document doc/interface.rst --out $(HANDOFF_VIEWS)/pss_top_tap.csv | tee $(HANDOFF_REPORTS)/tap.txt'

# Every view, then the checks' figures
handoff-views: handoff-abstract handoff-models handoff-constraints handoff-scan handoff-tap
	@cat $(HANDOFF_REPORTS)/abstract.txt $(HANDOFF_REPORTS)/model_*.txt $(HANDOFF_REPORTS)/constraints_*.txt \
	  $(HANDOFF_REPORTS)/scan.txt $(HANDOFF_REPORTS)/tap.txt
	@echo "handoff: views in $(HANDOFF_VIEWS)"

# Show that each hand-off check fails on a bad input
test-handoff: THREADS = $(HANDOFF_THREADS)
test-handoff:
	ROUTER='$(call route,%SCRIPT%,%LOG%)' TECH_LEF=$(TECH_LEF) HANDOFF_TEST_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	  bash tests/test_handoff.sh
