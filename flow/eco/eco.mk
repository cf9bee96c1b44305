# Release 1.1: the patched copy and the ECO of the routed top

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/pss_top_1_1.patch
ECO_DESIGN := $(ECO)/design.json

# Copy the frozen sources and apply the patch
# The copy is rebuilt whenever the patch or a frozen source changes, so that it never mixes two releases, and
# it replaces the old copy only once the patch has applied.
.PHONY: eco-patch
eco-patch: $(ECO)/patch.stamp
$(ECO)/patch.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ --inputs $(ECO_PATCH) scripts/eco_design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.sv)) \
	  --outputs $(ECO_DESIGN) \
	  -- 'rm -rf $(ECO_SOURCE).new && mkdir -p $(ECO_SOURCE).new && cp -r rtl tb model design.json $(ECO_SOURCE).new/ && \
	     patch -s -p1 -d $(ECO_SOURCE).new --no-backup-if-mismatch < $(ECO_PATCH) && \
	     rm -rf $(ECO_SOURCE) && mv $(ECO_SOURCE).new $(ECO_SOURCE) && \
	     $(PYTHON) scripts/eco_design.py --copy $(ECO_SOURCE) --out $(ECO_DESIGN)'

# Synthesize the patched top against the same lane view as the frozen top
TOP_ECO := $(BUILD)/pss_top_eco
top_eco_RTL = $(ECO_SOURCE)/rtl/pss_pkg.sv $(filter-out %/pss_pkg.sv %/pss_lane% %/pss_sram_%,$(sort $(wildcard $(ECO_SOURCE)/rtl/pss_*.sv)))
.PHONY: top-eco-synth
top-eco-synth: $(TOP_ECO)/synth.stamp
$(TOP_ECO)/synth.stamp: $(ECO)/patch.stamp $(TOP_LANE_VIEWS_STAMP) FORCE
	@mkdir -p $(TOP_ECO)/synth
	@$(STAMP) $@ --inputs $(top_eco_RTL) $(top_SDC) tools/synth.tcl $(SLOW_LIBS) $(TOP_LANE_LIB) \
	  --vars "$(THREADS) $(top_DONT_USE) $(top_RESET) $(SYNTH_VERSION)" \
	  --outputs $(TOP_ECO)/synth/pss_top.v \
	  -- 'SYNTH_TOP=pss_top SYNTH_RTL="$(top_eco_RTL)" SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_MACRO_LIBS="$(TOP_LANE_LIB)" \
	     SYNTH_DONT_USE="$(top_DONT_USE)" SYNTH_RESET="$(top_RESET)" SYNTH_SDC=$(top_SDC) \
	     SYNTH_OUT=$(TOP_ECO)/synth THREADS=$(THREADS) \
	     $(call synthesize,$(TOP_ECO)/synth)'

# Registers whose fan-in cone differs from the frozen top's, and the edits that bring the change in
# An added register comes with a copy of its cone. A changed register keeps its old cone and is patched as
# D = old D XOR delta: eco_patch.py writes old D XOR new D over the cones' leaves as a module, synthesis makes it
# small, and eco_patch.py checks the patch by random simulation and writes the edits.
ECO_LIBS = $(SLOW_LIBS) $(TOP_LANE_LIB)
ECO_CLOCKS := clk pclk tck
ECO_DELTA := $(TOP_ECO)/delta
eco_patch_args = --netlist $(TOP_ECO)/synth/pss_top.v --old $(TOP)/synth/pss_top.v --top pss_top \
  --cones $(TOP_ECO)/cones.tsv $(foreach lib,$(ECO_LIBS),--lib $(lib)) $(foreach clock,$(ECO_CLOCKS),--clock $(clock)) \
  --delta-module $(ECO_DELTA)/eco_delta.v --start-def $(TOP)/finish/pss_top.def --start-netlist $(TOP)/finish/pss_top.v
.PHONY: top-eco-edits
top-eco-edits: $(TOP_ECO)/edits.stamp
$(TOP_ECO)/edits.stamp: $(TOP_ECO)/synth.stamp $(TOP)/synth.stamp $(TOP)/finish.stamp FORCE
	@mkdir -p $(ECO_DELTA)
	@$(STAMP) $@ --inputs $(TOP)/synth/pss_top.v $(TOP_ECO)/synth/pss_top.v $(TOP)/finish/pss_top.def $(TOP)/finish/pss_top.v \
	  scripts/eco_cones.py scripts/eco_patch.py \
	  $(ECO_LIBS) --vars "$(ECO_CLOCKS) $(top_DONT_USE) $(SYNTH_VERSION)" \
	  --outputs $(TOP_ECO)/cones.tsv $(TOP_ECO)/edits.tsv $(ECO_DELTA)/eco_delta_gates.v \
	  -- 'rm -f $(TOP_ECO)/edits.tsv && \
	     $(PYTHON) scripts/eco_cones.py --old $(TOP)/synth/pss_top.v --new $(TOP_ECO)/synth/pss_top.v --top pss_top \
	       $(foreach lib,$(ECO_LIBS),--lib $(lib)) --out $(TOP_ECO)/cones.tsv | tee $(TOP_ECO)/cones.log && \
	     $(PYTHON) scripts/eco_patch.py $(eco_patch_args) --write-delta | tee -a $(TOP_ECO)/cones.log && \
	     $(call synthesize_logic,$(ECO_DELTA)/eco_delta.v,eco_delta,$(ECO_DELTA)/eco_delta_gates.v,$(SLOW_LIBS),$(top_DONT_USE)) && \
	     $(PYTHON) scripts/eco_patch.py $(eco_patch_args) --delta-netlist $(ECO_DELTA)/eco_delta_gates.v \
	       --out $(TOP_ECO)/edits.tsv | tee -a $(TOP_ECO)/cones.log'

# Apply the edits to the routed 1.0 top, place and route the new cells
ECO_FLOW_ENV = FLOW_DESIGN=pss_top FLOW_PLATFORM=$(PLATFORM_DIR) FLOW_LEFS="$(TOP_LEFS)" FLOW_LIBS="$(TOP_LIBS)" \
  FLOW_FAST_LIBS="$(TOP_FAST_LIBS)" FLOW_SDC=$(top_SDC) FLOW_SETTINGS=$(top_FLOW)/settings.tcl \
  FLOW_HOOK=$(TOP_ROUTER_HOOK) FLOW_DONT_USE="$(top_DONT_USE)"
.PHONY: top-eco-layout
top-eco-layout: $(TOP_ECO)/finish.stamp
$(TOP_ECO)/eco.stamp: $(TOP_ECO)/edits.stamp $(TOP)/finish.stamp FORCE
	@mkdir -p $(TOP_ECO)/eco
	@$(STAMP) $@ --inputs $(TOP)/finish/pss_top.odb $(TOP_ECO)/edits.tsv flow/eco/eco.tcl flow/eco/slacks.tcl \
	  $(TOP_TIMING_SCRIPTS) $(top_SDC) $(TOP_ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION) $(top_DONT_USE)" \
	  --outputs $(TOP_ECO)/eco/pss_top.odb $(TOP_ECO)/eco/pss_top.def $(TOP_ECO)/eco/pss_top.v \
	  -- '$(ECO_FLOW_ENV) FLOW_REPORTS=$(TOP_ECO)/eco FLOW_OUT=$(TOP_ECO)/eco/pss_top FLOW_IN=$(TOP)/finish/pss_top.odb \
	     ECO_EDITS=$(TOP_ECO)/edits.tsv $(call route,flow/eco/eco.tcl,$(TOP_ECO)/eco/eco.log)'

# Route the nets that the ECO changed, every other wire held: $(1) the design as DEF, $(2) the folder, $(3) the
# list of added cells
# Every routed net is held as special wiring at first, but for those within 0.05 um of an added cell's M2
# shapes. Each round that fails adds to the free list the pins that the held wires shut in and the violations
# left, and the next round leaves the nets over those pins and near those violations to the router; a pin or
# violation named again is freed wider. Freeing every net over the added cells instead let the router move 634
# start nets. The routed nets' wiring is spliced into the design's DEF, and the database is read from that.
# Held trunks lose their double spacing to the router; keeping it by blockages (--keepout-layer) left 4,515
# violations in a trial, so it is not used.
ECO_ROUTE_SCRIPTS := flow/eco/route.tcl flow/eco/load.tcl scripts/eco_route.py
ECO_ROUTE_ROUNDS := 12
eco_route_step = rm -f $(2)/free.txt $(2)/route_*.log && touch $(2)/free.txt && \
  for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
    echo "eco_route: round $$round" && \
    $(PYTHON) scripts/eco_route.py hold --def $(1) --tech-lef $(TECH_LEF) --out $(2)/held.def --nets $(2)/nets.txt \
      --free-cells $(3) --free $(2)/free.txt $(foreach lef,$(TOP_LEFS),--cell-lef $(lef)) || exit 1; \
    rm -f $(2)/route_drc.rpt; \
    if FLOW_LEFS="$(TOP_LEFS)" FLOW_SETTINGS=$(top_FLOW)/settings.tcl FLOW_HOOK=$(TOP_ROUTER_HOOK) FLOW_REPORTS=$(2) \
        ECO_ROUTE_DEF=$(2)/held.def ECO_ROUTED_DEF=$(2)/routed.def \
        $(call route,flow/eco/route.tcl,$(2)/route_$$round.log); then \
      cp $(2)/route_$$round.log $(2)/route.log && break; \
    fi; \
    [ $$round -lt $(ECO_ROUTE_ROUNDS) ] || { echo "eco_route: FAIL no clean route in $(ECO_ROUTE_ROUNDS) rounds"; exit 1; }; \
    $(PYTHON) scripts/eco_route.py loosen --log $(2)/route_$$round.log --pattern "$(ROUTER_SHUT_PIN)" \
      --drc $(2)/route_drc.rpt --list $(2)/free.txt || exit 1; \
  done && \
  $(PYTHON) scripts/eco_route.py splice --def $(1) --routed $(2)/routed.def --nets $(2)/nets.txt \
    --out $(2)/pss_top.def --report $(2)/rerouted.txt && \
  FLOW_LEFS="$(TOP_LEFS)" ECO_SPLICED_DEF=$(2)/pss_top.def ECO_LOADED_DB=$(2)/pss_top.odb \
    $(call route,flow/eco/load.tcl,$(2)/load.log) && \
  rm -f $(2)/held.def $(2)/routed.def
$(TOP_ECO)/route.stamp: $(TOP_ECO)/eco.stamp FORCE
	@mkdir -p $(TOP_ECO)/route
	@$(STAMP) $@ --inputs $(TOP_ECO)/eco/pss_top.def $(TOP_ECO)/eco/cells_added.txt $(ECO_ROUTE_SCRIPTS) \
	  $(TOP_ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION) $(ROUTER_SHUT_PIN) $(ECO_ROUTE_ROUNDS)" \
	  --outputs $(TOP_ECO)/route/pss_top.odb $(TOP_ECO)/route/pss_top.def \
	  -- '$(call eco_route_step,$(TOP_ECO)/eco/pss_top.def,$(TOP_ECO)/route,$(TOP_ECO)/eco/cells_added.txt)'

# Time the routed ECO, repair its new cells if they miss and route again, then fill
# Each pass that repairs writes the design for another route step; the last pass may not repair.
ECO_FINISH_PASSES := 5
$(TOP_ECO)/finish.stamp: $(TOP_ECO)/route.stamp FORCE
	@mkdir -p $(TOP_ECO)/finish
	@$(STAMP) $@ --inputs $(TOP_ECO)/route/pss_top.odb $(TOP_ECO)/eco/cells_added.txt flow/eco/finish.tcl \
	  flow/eco/slacks.tcl $(ECO_ROUTE_SCRIPTS) $(TOP_TIMING_SCRIPTS) $(top_SDC) $(TOP_ROUTER_INPUTS) \
	  --vars "$(THREADS) $(ROUTER_VERSION) $(top_DONT_USE) $(ECO_FINISH_PASSES) $(ROUTER_SHUT_PIN) $(ECO_ROUTE_ROUNDS)" \
	  --outputs $(TOP_ECO)/finish/pss_top.odb $(TOP_ECO)/finish/pss_top.def $(TOP_ECO)/finish/pss_top.v \
	  -- 'rm -rf $(TOP_ECO)/finish/* $(TOP_ECO)/reroute_* && \
	     cp $(TOP_ECO)/eco/cells_added.txt $(TOP_ECO)/finish/cells_added.txt && \
	     cp $(TOP_ECO)/route/rerouted.txt $(TOP_ECO)/finish/rerouted.txt && \
	     db=$(TOP_ECO)/route/pss_top.odb && \
	     for pass in $$(seq 1 $(ECO_FINISH_PASSES)); do \
	       rm -f $(TOP_ECO)/finish/repaired.def && \
	       $(ECO_FLOW_ENV) FLOW_REPORTS=$(TOP_ECO)/finish FLOW_OUT=$(TOP_ECO)/finish/pss_top FLOW_IN=$$db \
	         ECO_PASS=$$pass ECO_LAST_PASS=$(ECO_FINISH_PASSES) ECO_ADDED=$(TOP_ECO)/finish/cells_added.txt \
	         $(call route,flow/eco/finish.tcl,$(TOP_ECO)/finish/finish_$$pass.log) || exit 1; \
	       [ -f $(TOP_ECO)/finish/repaired.def ] || break; \
	       mkdir -p $(TOP_ECO)/reroute_$$pass && \
	       $(call eco_route_step,$(TOP_ECO)/finish/repaired.def,$(TOP_ECO)/reroute_$$pass,$(TOP_ECO)/finish/cells_repaired.txt) && \
	       cat $(TOP_ECO)/reroute_$$pass/rerouted.txt >> $(TOP_ECO)/finish/rerouted.txt && \
	       db=$(TOP_ECO)/reroute_$$pass/pss_top.odb || exit 1; \
	     done && test -f $(TOP_ECO)/finish/pss_top.odb'

# Merge the ECO's GDS, as the frozen top's
.PHONY: top-eco-gds
top-eco-gds: $(TOP_ECO)/gds.stamp
$(TOP_ECO)/gds.stamp: $(TOP_ECO)/finish.stamp $(TOP_LANE_GDS_STAMP) FORCE
	@mkdir -p $(TOP_ECO)/gds
	@$(STAMP) $@ --inputs $(TOP_ECO)/finish/pss_top.def $(top_FLOW)/gds.py $(TOP_LEFS) $(TOP_CELL_GDS) $(TOP_LANE_GDS) \
	  --vars "$(TOP_GDS_ALLOW_EMPTY)" --outputs $(TOP_ECO)/gds/pss_top.gds \
	  -- '$(TOP_GDS_PYTHON) $(top_FLOW)/gds.py --def $(TOP_ECO)/finish/pss_top.def --top pss_top \
	     --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(abspath $(TOP_LEFS)) --cells $(TOP_CELL_GDS) \
	     $(if $(TOP_LANE_GDS),--block pss_lane=$(TOP_LANE_GDS)) --allow-empty "$(TOP_GDS_ALLOW_EMPTY)" \
	     --out $(TOP_ECO)/gds/pss_top.gds 2>&1 | tee $(TOP_ECO)/gds/gds.log'

# Trace the ECO's scan chains, with the new flops in them
.PHONY: top-eco-scan-chains
top-eco-scan-chains: $(TOP_ECO)/scan_chains.stamp
$(TOP_ECO)/scan_chains.stamp: $(TOP_ECO)/finish.stamp FORCE
	@mkdir -p $(TOP_ECO)/handoff
	@$(STAMP) $@ --inputs $(TOP_ECO)/finish/pss_top.odb $(top_FLOW)/scan_chains.tcl $(top_FLOW)/settings.tcl \
	  $(top_PACKAGE) $(TOP_LANE_SCAN) --vars "$(ROUTER_VERSION)" --outputs $(TOP_ECO)/handoff/pss_top_scan_chains.txt \
	  -- 'SCAN_DB=$(TOP_ECO)/finish/pss_top.odb SCAN_OUT=$(TOP_ECO)/handoff/pss_top_scan_chains.txt \
	     SCAN_LANE_REPORT=$(TOP_LANE_SCAN) FLOW_SETTINGS=$(top_FLOW)/settings.tcl \
	     $(call route,$(top_FLOW)/scan_chains.tcl,$(TOP_ECO)/handoff/scan_chains.log)'

# The whole ECO: patched sources, layout, GDS and scan chains
.PHONY: top-eco
top-eco: top-eco-gds top-eco-scan-chains
