# Hand-off views of the top

HANDOFF_VIEWS := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_VIEWS)/work
HANDOFF_REPORTS := $(HANDOFF_VIEWS)/reports
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture mbist
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LANE_VIEWS ?= $(BUILD)/pss_lane/abstract
HANDOFF_LANE := $(BUILD)/pss_lane
HANDOFF_SCRIPTS := flow/handoff/common.tcl flow/handoff/open.tcl

# Level of the top: layout folder, sign-off run, RTL of the package and TAP, and the stamps that build it
# Release 1.1 is the ECO of the signed-off top. Release 1.0 takes HANDOFF_TOP=$(BUILD)/pss_top,
# HANDOFF_TOP_SIGNOFF=pss_top, HANDOFF_RTL=rtl and HANDOFF_TOP_DEPS=top, and its TAP table is held to the
# interface description of that release, given as HANDOFF_INTERFACE.
HANDOFF_TOP ?= $(BUILD)/pss_top_eco
HANDOFF_TOP_SIGNOFF ?= pss_top_eco
HANDOFF_RTL ?= $(BUILD)/eco/src/rtl
HANDOFF_TOP_DEPS ?= top-eco
HANDOFF_INTERFACE ?= doc/interface.rst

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

# Levels: final layout, sign-off run and the libraries beside the cells'
handoff_pss_top_DB = $(HANDOFF_TOP)/finish/pss_top.odb
handoff_pss_lane_DB = $(HANDOFF_LANE)/finish/pss_lane.odb
handoff_pss_top_DEF = $(HANDOFF_TOP)/finish/pss_top.def
handoff_pss_lane_DEF = $(HANDOFF_LANE)/finish/pss_lane.def
handoff_pss_top_RUN = $(HANDOFF_SIGNOFF)/$(HANDOFF_TOP_SIGNOFF)
handoff_pss_lane_RUN = $(HANDOFF_SIGNOFF)/pss_lane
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
  HANDOFF_SPEF=$(handoff_$(1)_RUN)/parasitics/$(handoff_$(2)_SPEF).spef $(7) \
  timeout $(HANDOFF_TIMEOUT) $(call route,flow/handoff/$(6).tcl,$(5).$(6).log)

.PHONY: handoff-views handoff-copies handoff-lane handoff-abstract handoff-models handoff-area handoff-constraints \
  handoff-scan handoff-tap test-handoff

# Layouts, netlists, parasitics and the scan trace, as built and signed off
HANDOFF_TRACE ?= $(HANDOFF_TOP)/handoff/pss_top_scan_chains.txt
HANDOFF_COPIES = $(HANDOFF_LANE)/finish/pss_lane.gds=pss_lane.gds $(HANDOFF_LANE_VIEWS)/pss_lane.lef=pss_lane.lef \
  $(HANDOFF_LANE)/finish/pss_lane.v=pss_lane.v $(HANDOFF_TOP)/gds/pss_top.gds=pss_top.gds \
  $(HANDOFF_TOP)/finish/pss_top.v=pss_top.v $(HANDOFF_TRACE)=pss_top_scan_chains.txt \
  $(foreach level,pss_top pss_lane,$(foreach corner,$(HANDOFF_CORNERS), \
    $(handoff_$(level)_RUN)/parasitics/$(handoff_$(corner)_SPEF).spef=$(level)_$(handoff_$(corner)_SPEF).spef))
handoff-copies: $(HANDOFF_VIEWS)/copies.stamp
$(HANDOFF_VIEWS)/copies.stamp: FORCE
	@mkdir -p $(HANDOFF_VIEWS)
	@$(STAMP) $@ --inputs $(foreach pair,$(HANDOFF_COPIES),$(firstword $(subst =, ,$(pair)))) \
	  --outputs $(foreach pair,$(HANDOFF_COPIES),$(HANDOFF_VIEWS)/$(lastword $(subst =, ,$(pair)))) \
	  -- 'for pair in $(HANDOFF_COPIES); do \
	       cp $${pair%%=*} $(HANDOFF_VIEWS)/$${pair#*=}; \
	     done; \
	     echo "handoff: copied $(words $(HANDOFF_COPIES)) files from $(HANDOFF_TOP), $(HANDOFF_LANE) and $(HANDOFF_SIGNOFF)"'

# Timing views of the lane, with its outline as their area
# The lane's own views keep the cells' area, because the frozen top was built on them.
handoff-lane: $(HANDOFF_VIEWS)/lane.stamp
$(HANDOFF_VIEWS)/lane.stamp: FORCE
	@mkdir -p $(HANDOFF_VIEWS)
	@$(STAMP) $@ --inputs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LANE_VIEWS)/pss_lane_$(corner).lib) \
	  $(handoff_pss_lane_DEF) scripts/handoff_model.py \
	  --outputs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/pss_lane_$(corner).lib) \
	  -- 'for corner in $(HANDOFF_CORNERS); do \
	       $(PYTHON) scripts/handoff_model.py outline --lib $(HANDOFF_LANE_VIEWS)/pss_lane_$$corner.lib \
	         --def $(handoff_pss_lane_DEF) --out $(HANDOFF_VIEWS)/pss_lane_$$corner.lib || exit 1; \
	     done'

# Abstract of the top, with the chip's return bus tracks left open
HANDOFF_ABSTRACT := $(HANDOFF_WORK)/abstract/pss_top
handoff-abstract: $(HANDOFF_VIEWS)/abstract.stamp
$(HANDOFF_VIEWS)/abstract.stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/abstract $(HANDOFF_REPORTS)
	@$(STAMP) $@ --inputs $(handoff_pss_top_DB) $(handoff_pss_top_DEF) $(TECH_LEF) \
	  flow/handoff/abstract.tcl flow/handoff/common.tcl scripts/handoff_lef.py \
	  --vars "$(ROUTER_VERSION)" --outputs $(HANDOFF_VIEWS)/pss_top.lef \
	  -- 'HANDOFF_DB=$(handoff_pss_top_DB) HANDOFF_OUT=$(HANDOFF_ABSTRACT) HANDOFF_RESERVED_LAYER=M7 \
	     timeout $(HANDOFF_TIMEOUT) $(call route,flow/handoff/abstract.tcl,$(HANDOFF_ABSTRACT).log) && \
	     $(PYTHON) scripts/handoff_lef.py obstruct --lef $(HANDOFF_ABSTRACT).raw.lef \
	       --facts $(HANDOFF_ABSTRACT).facts.tsv --out $(HANDOFF_VIEWS)/pss_top.lef && \
	     $(PYTHON) scripts/handoff_lef.py check --lef $(HANDOFF_VIEWS)/pss_top.lef \
	       --def $(handoff_pss_top_DEF) --tech-lef $(TECH_LEF) --design pss_top \
	       --reserved-layer M7 --supply-layer M9 --metals 9 \
	       --side "west=pix_*" --side "east=beam*" --side "south=*" | tee $(HANDOFF_REPORTS)/abstract.txt'

# Timing model of the top in one mode at one corner, held to the netlist at every port: $(1) mode, $(2) corner
# Each model has a session of its own, since a session with several corners' libraries gives the fast view slow
# delays. The handed-off copy carries the die outline as its area and is the one that the check times.
define handoff_model_rules
$(HANDOFF_VIEWS)/model_$(1)_$(2).stamp: MODEL = $(HANDOFF_WORK)/model/$(1)_$(2)
$(HANDOFF_VIEWS)/model_$(1)_$(2).stamp: LIBERTY = $(HANDOFF_VIEWS)/pss_top_$(1)_$(2).lib
$(HANDOFF_VIEWS)/model_$(1)_$(2).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/model $(HANDOFF_REPORTS)
	@$$(STAMP) $$@ --inputs $(handoff_pss_top_DB) $(handoff_pss_top_DEF) $$(handoff_$(2)_LIBS) \
	  $(HANDOFF_LANE_VIEWS)/pss_lane_$(2).lib $(handoff_pss_top_RUN)/parasitics/$(handoff_$(2)_SPEF).spef \
	  $$(top_SDC) $(HANDOFF_SCRIPTS) flow/handoff/model.tcl flow/handoff/ports.tcl scripts/handoff_model.py \
	  scripts/handoff_sdc.py --vars "$$(ROUTER_VERSION) $$(HANDOFF_MODEL_TOLERANCE) $(1)" --outputs $$(LIBERTY) \
	  -- 'grep -v "^ *set_driving_cell" $$(top_SDC) > $$(MODEL).views.sdc && \
	     $$(call handoff_session,pss_top,$(2),$(1),$$(MODEL).views.sdc,$$(MODEL),model,HANDOFF_TREE=1) && \
	     $$(PYTHON) scripts/handoff_model.py outline --lib $$(MODEL).lib --def $(handoff_pss_top_DEF) \
	       --out $$(LIBERTY) && \
	     $$(PYTHON) scripts/handoff_model.py wrapper --lib $$(LIBERTY) --design pss_top --out $$(MODEL).v && \
	     $$(call handoff_session,pss_top,$(2),$(1),$$(MODEL).views.sdc,$$(MODEL),ports,HANDOFF_TREE=0 \
	       HANDOFF_ROLE=netlist) && \
	     $$(PYTHON) scripts/handoff_model.py constraints --sdc $$(MODEL).ports.sdc --out $$(MODEL).model_ports.sdc && \
	     HANDOFF_DESIGN=pss_top HANDOFF_OUT=$$(MODEL) HANDOFF_ROLE=model HANDOFF_MODEL=$$(LIBERTY) \
	       HANDOFF_WRAPPER=$$(MODEL).v HANDOFF_PORT_SDC=$$(MODEL).model_ports.sdc \
	       timeout $$(HANDOFF_TIMEOUT) $$(call route,flow/handoff/ports.tcl,$$(MODEL).model_ports.log) && \
	     $$(PYTHON) scripts/handoff_model.py compare --netlist $$(MODEL).netlist.tsv --model $$(MODEL).model.tsv \
	       --sdc $$(MODEL).model_ports.sdc --tolerance $$(HANDOFF_MODEL_TOLERANCE) --label "pss_top $(1) $(2)" \
	       --summary $(HANDOFF_REPORTS)/model_$(1)_$(2).txt'
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_model_rules,$(mode),$(corner)))))
handoff-models: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_VIEWS)/model_$(mode)_$(corner).stamp))

# Area of every Liberty file of the hand-off against the outline of its abstract
HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_VIEWS)/pss_top_$(mode)_$(corner).lib)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/pss_lane_$(corner).lib)
handoff-area: $(HANDOFF_VIEWS)/area.stamp
$(HANDOFF_VIEWS)/area.stamp: handoff-models $(HANDOFF_VIEWS)/lane.stamp $(HANDOFF_VIEWS)/abstract.stamp \
    $(HANDOFF_VIEWS)/copies.stamp FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	@$(STAMP) $@ --inputs $(HANDOFF_LIBERTY) $(HANDOFF_VIEWS)/pss_top.lef $(HANDOFF_VIEWS)/pss_lane.lef \
	  scripts/handoff_model.py --vars "$(wildcard $(HANDOFF_VIEWS)/*.lib)" \
	  -- '$(PYTHON) scripts/handoff_model.py area --lib $(HANDOFF_LIBERTY) --folder $(HANDOFF_VIEWS) \
	       --lef $(HANDOFF_VIEWS)/pss_top.lef $(HANDOFF_VIEWS)/pss_lane.lef | tee $(HANDOFF_REPORTS)/area.txt'

# Plain constraints of every mode at one corner, each read back in a fresh session: $(1) level, $(2) corner
define handoff_constraint_rules
$(HANDOFF_VIEWS)/constraints_$(1)_$(2).stamp: FORCE
	@mkdir -p $(HANDOFF_WORK)/constraints $(HANDOFF_REPORTS)
	@$$(STAMP) $$@ --inputs $(handoff_$(1)_DB) $$(handoff_$(2)_LIBS) $$(call handoff_$(1)_EXTRA,$(2)) \
	  $(handoff_$(1)_RUN)/parasitics/$(handoff_$(2)_SPEF).spef $$(handoff_$(1)_SDC) $(HANDOFF_SCRIPTS) \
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
HANDOFF_PACKAGE = $(HANDOFF_RTL)/pss_pkg.sv
handoff-scan: $(HANDOFF_VIEWS)/scan.stamp
$(HANDOFF_VIEWS)/scan.stamp: $(HANDOFF_VIEWS)/constraints_pss_top_slow.stamp FORCE
	@$(STAMP) $@ --inputs $(HANDOFF_TRACE) $(HANDOFF_PACKAGE) $(handoff_pss_top_DEF) \
	  $(handoff_pss_lane_DEF) $(HANDOFF_LANE)/finish/pss_lane.v scripts/handoff_scan.py \
	  $(HANDOFF_VIEWS)/pss_top_shift_slow.sdc $(HANDOFF_VIEWS)/pss_top_capture_slow.sdc \
	  --outputs $(HANDOFF_VIEWS)/pss_top_scan.def $(HANDOFF_VIEWS)/pss_lane_scan.def \
	    $(HANDOFF_VIEWS)/pss_top_scan_chains.csv \
	  -- '$(PYTHON) scripts/handoff_scan.py --trace $(HANDOFF_TRACE) --package $(HANDOFF_PACKAGE) \
	       --top-def $(handoff_pss_top_DEF) --lane-def $(handoff_pss_lane_DEF) \
	       --lane-netlist $(HANDOFF_LANE)/finish/pss_lane.v --shift-sdc $(HANDOFF_VIEWS)/pss_top_shift_slow.sdc \
	       --capture-sdc $(HANDOFF_VIEWS)/pss_top_capture_slow.sdc --chain-max 480 --lane-spread 8 \
	       --top-out $(HANDOFF_VIEWS)/pss_top_scan.def --lane-out $(HANDOFF_VIEWS)/pss_lane_scan.def \
	       --table $(HANDOFF_VIEWS)/pss_top_scan_chains.csv | tee $(HANDOFF_REPORTS)/scan.txt'

# TAP instructions from the RTL, held to the interface description
handoff-tap: $(HANDOFF_VIEWS)/tap.stamp
$(HANDOFF_VIEWS)/tap.stamp: FORCE
	@mkdir -p $(HANDOFF_REPORTS)
	@$(STAMP) $@ --inputs $(HANDOFF_PACKAGE) $(HANDOFF_RTL)/pss_tap.sv $(HANDOFF_INTERFACE) scripts/handoff_tap.py \
	  --outputs $(HANDOFF_VIEWS)/pss_top_tap.csv \
	  -- '$(PYTHON) scripts/handoff_tap.py --package $(HANDOFF_PACKAGE) --tap $(HANDOFF_RTL)/pss_tap.sv \
	       --document $(HANDOFF_INTERFACE) --out $(HANDOFF_VIEWS)/pss_top_tap.csv | tee $(HANDOFF_REPORTS)/tap.txt'

# Every view, then the checks' figures
handoff-views: handoff-copies handoff-lane handoff-abstract handoff-models handoff-area handoff-constraints \
    handoff-scan handoff-tap
	@cat $(HANDOFF_REPORTS)/abstract.txt $(HANDOFF_REPORTS)/model_*.txt $(HANDOFF_REPORTS)/area.txt \
	  $(HANDOFF_REPORTS)/constraints_*.txt $(HANDOFF_REPORTS)/scan.txt $(HANDOFF_REPORTS)/tap.txt
	@echo "handoff: views of $(HANDOFF_TOP) in $(HANDOFF_VIEWS)"

# Show that each hand-off check fails on a bad input
test-handoff: THREADS = $(HANDOFF_THREADS)
test-handoff:
	ROUTER='$(call route,%SCRIPT%,%LOG%)' TECH_LEF=$(TECH_LEF) HANDOFF_TEST_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	  HANDOFF_VIEWS=$(HANDOFF_VIEWS) HANDOFF_TOP=$(HANDOFF_TOP) HANDOFF_TOP_RUN=$(handoff_pss_top_RUN) \
	  HANDOFF_LANE=$(HANDOFF_LANE) HANDOFF_LANE_VIEWS=$(HANDOFF_LANE_VIEWS) HANDOFF_LANE_RUN=$(handoff_pss_lane_RUN) \
	  HANDOFF_TRACE=$(HANDOFF_TRACE) HANDOFF_RTL=$(HANDOFF_RTL) HANDOFF_INTERFACE=$(HANDOFF_INTERFACE) \
	  bash tests/test_handoff.sh
