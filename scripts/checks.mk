# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4

# Release under check: frozen for 1.0, eco for its 1.1 ECO of the top
# Both releases hold the same lane. The ECO writes only a final layout, so it reads the final stages by default.
CHECK_LEVEL ?= frozen
ifeq ($(CHECK_LEVEL),frozen)
CHECK_TOP_DIR := $(BUILD)/pss_top
CHECK_TOP_SIGNOFF := $(BUILD)/signoff/pss_top
CHECK_TOP_RTL = $(top_RTL)
CHECK_PACKAGES := rtl/pss_pkg.sv model/pss_ref_pkg.sv
CHECK_SOURCE_STAMP :=
CHECK_WORK := $(CHECKS)
else ifeq ($(CHECK_LEVEL),eco)
CHECK_TOP_DIR := $(BUILD)/pss_top_eco
CHECK_TOP_SIGNOFF := $(BUILD)/signoff/pss_top_eco
CHECK_TOP_RTL = $(top_eco_RTL)
CHECK_PACKAGES = $(ECO_SOURCE)/rtl/pss_pkg.sv $(ECO_SOURCE)/model/pss_ref_pkg.sv
CHECK_SOURCE_STAMP = $(ECO)/patch.stamp
CHECK_WORK := $(CHECKS)/eco
CHECK_LANE_STAGE ?= finish
CHECK_TOP_STAGE ?= finish
else
$(error CHECK_LEVEL must be frozen or eco, not '$(CHECK_LEVEL)')
endif

# Layout stages that the checks read, the final ones once both levels are routed
CHECK_LANE_STAGE ?= place
CHECK_TOP_STAGE ?= place
CHECK_LANE = $(BUILD)/pss_lane/$(CHECK_LANE_STAGE)/pss_lane
CHECK_TOP = $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE)/pss_top
CHECK_ROUTED = $(if $(filter floorplan pdn gplace place cts groute,$(CHECK_LANE_STAGE) $(CHECK_TOP_STAGE)),,--routed)

# Cells from Liberty and macros from the testbench
CHECK_CELLS := $(CHECKS)/cells
CHECK_MODELS := tb/pss_fault_pkg.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
CHECK_MODEL_ARGS := $(addprefix --model ,$(CHECK_MODELS))
CHECK_SIMULATOR = $(call simulate,%FILES%,%TOP%,%SEED%)
CHECK_TIMER = $(call route,%SCRIPT%,%LOG%)

# Flat timing reads each level as sign-off left it
FLAT_LANE ?= $(BUILD)/signoff/pss_lane
FLAT_TOP ?= $(CHECK_TOP_SIGNOFF)

# Top RTL of the release after the package and the lane's RTL
# The lane's own copies of the shared modules are kept, and the release's package takes the place of the lane's.
CHECK_TOP_PACKAGE = $(firstword $(CHECK_TOP_RTL))
CHECK_RESET_RTL = $(CHECK_TOP_PACKAGE) $(filter-out %/pss_pkg.sv,$(lane_RTL)) \
  $(filter-out $(addprefix %/,$(notdir $(lane_RTL))),$(CHECK_TOP_RTL))

.PHONY: check-cells check-scan-shift check-scan-shift-lane check-scan-shift-top check-reset-x \
  check-reset-x-lane check-reset-x-top check-flat-timing check-targets test-checks

# Write the cell models
check-cells: $(CHECK_CELLS)/cells.stamp
$(CHECK_CELLS)/cells.stamp: FORCE
	@mkdir -p $(CHECK_CELLS)
	@$(STAMP) $@ --inputs scripts/sim_cells.py $(SLOW_LIBS) \
	  --outputs $(CHECK_CELLS)/cells.v $(CHECK_CELLS)/cells.json \
	  -- $(PYTHON) scripts/sim_cells.py --out $(CHECK_CELLS)/cells.v --summary $(CHECK_CELLS)/cells.json $(SLOW_LIBS)

# Shift through every scan chain
check-scan-shift: check-scan-shift-lane check-scan-shift-top
check-scan-shift-lane: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_scan_shift.py --top pss_lane \
	  --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECK_WORK)/scan-shift-lane
check-scan-shift-top: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_scan_shift.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) \
	  --work $(CHECK_WORK)/scan-shift-top

# Check that reset leaves no control output unknown, on the RTL and the netlists
check-reset-x: check-reset-x-lane check-reset-x-top
check-reset-x-lane: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_lane --rtl $(lane_RTL) \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECK_WORK)/reset-lane-rtl
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_lane --netlist $(CHECK_LANE).v \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECK_WORK)/reset-lane-netlist
check-reset-x-top: $(CHECK_CELLS)/cells.stamp $(CHECK_SOURCE_STAMP)
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_top --rtl $(CHECK_RESET_RTL) \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECK_WORK)/reset-top-rtl
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECK_WORK)/reset-top-netlist

# Time the top with its lanes flat, from each level's final netlist and parasitics
check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing: $(KIT)/macro_libs.stamp
	@mkdir -p $(CHECK_WORK)/flat
	@printf '%s\n' $(SLOW_LIBS) $(MACRO_LIBS) > $(CHECK_WORK)/flat/slow.libs
	@printf '%s\n' $(FAST_LIBS) $(MACRO_LIBS) > $(CHECK_WORK)/flat/fast.libs
	TIMER='$(CHECK_TIMER)' $(PYTHON) scripts/flat_timing.py --sdc $(top_SDC) \
	  --netlist $(FLAT_TOP)/layout/final.v --netlist $(FLAT_LANE)/layout/final.v \
	  --corner slow $(FLAT_TOP)/parasitics/SS.spef $(FLAT_LANE)/parasitics/SS.spef $(CHECK_WORK)/flat/slow.libs \
	  --corner fast $(FLAT_TOP)/parasitics/FF.spef $(FLAT_LANE)/parasitics/FF.spef $(CHECK_WORK)/flat/fast.libs \
	  --work $(CHECK_WORK)/flat

# Measure the layout targets that sign-off leaves out, and on routed levels the sum of their supply drops
CHECK_REPORTS = $(if $(CHECK_ROUTED),--lane-report $(FLAT_LANE)/report.json --top-report $(FLAT_TOP)/report.json)
check-targets:
	$(PYTHON) scripts/check_targets.py --lef $(LEFS) $(TOP_LANE_LEF) \
	  --lane-floorplan $(BUILD)/pss_lane/floorplan/pss_lane.def --lane $(CHECK_LANE).def --top $(CHECK_TOP).def \
	  $(CHECK_ROUTED) $(CHECK_REPORTS)

# Show that each check fails on a bad input
# The scan, reset and flat timing tests plant their faults in the 1.0 layouts at either release. The layout
# target test plants its own in the top of the release under check and takes that top's sign-off report, since
# a run of release 1.1 writes no report of the 1.0 top.
test-checks: THREADS = $(CHECK_THREADS)
test-checks: $(CHECK_CELLS)/cells.stamp $(KIT)/macro_libs.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) bash tests/test_sim_scan_shift.sh
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) bash tests/test_sim_reset.sh
	TIMER='$(CHECK_TIMER)' ESTIMATOR='$(call route,tests/cases/flat_estimate.tcl,%LOG%)' \
	  FLAT_SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' bash tests/test_flat_timing.sh
	TARGETS_LEFS='$(LEFS) $(TOP_LANE_LEF)' TARGETS_LANE_REPORT=$(FLAT_LANE)/report.json \
	  TARGETS_TOP=$(CHECK_TOP).def TARGETS_TOP_REPORT=$(CHECK_TOP_SIGNOFF)/report.json bash tests/test_check_targets.sh
