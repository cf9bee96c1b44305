# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CHECK_THREADS := 4

# Layout stages that the checks read, the final ones once both levels are routed
CHECK_LANE_STAGE ?= place
CHECK_TOP_STAGE ?= place
CHECK_LANE = $(BUILD)/pss_lane/$(CHECK_LANE_STAGE)/pss_lane
CHECK_TOP = $(BUILD)/pss_top/$(CHECK_TOP_STAGE)/pss_top
CHECK_ROUTED = $(if $(filter floorplan pdn gplace place cts groute,$(CHECK_LANE_STAGE) $(CHECK_TOP_STAGE)),,--routed)

# Cells from Liberty and macros from the testbench
CHECK_CELLS := $(CHECKS)/cells
CHECK_MODELS := tb/pss_fault_pkg.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
CHECK_MODEL_ARGS := $(addprefix --model ,$(CHECK_MODELS))
CHECK_SIMULATOR = $(call simulate,%FILES%,%TOP%,%SEED%)
CHECK_TIMER = $(call route,%SCRIPT%,%LOG%)

# Flat timing reads each level as sign-off left it
FLAT_LANE ?= $(BUILD)/signoff/pss_lane
FLAT_TOP ?= $(BUILD)/signoff/pss_top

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
	  --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECKS)/scan-shift-lane
check-scan-shift-top: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_scan_shift.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) \
	  --work $(CHECKS)/scan-shift-top

# Check that reset leaves no control output unknown, on the RTL and the netlists
check-reset-x: check-reset-x-lane check-reset-x-top
check-reset-x-lane: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_lane --rtl $(lane_RTL) \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECKS)/reset-lane-rtl
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_lane --netlist $(CHECK_LANE).v \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECKS)/reset-lane-netlist
check-reset-x-top: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_top \
	  --rtl $(lane_RTL) $(filter-out $(lane_RTL),$(top_RTL)) \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECKS)/reset-top-rtl
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_reset.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v \
	  --cells $(CHECK_CELLS) $(CHECK_MODEL_ARGS) --work $(CHECKS)/reset-top-netlist

# Time the top with its lanes flat, from each level's final netlist and parasitics
check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing: $(KIT)/macro_libs.stamp
	@mkdir -p $(CHECKS)/flat
	@printf '%s\n' $(SLOW_LIBS) $(MACRO_LIBS) > $(CHECKS)/flat/slow.libs
	@printf '%s\n' $(FAST_LIBS) $(MACRO_LIBS) > $(CHECKS)/flat/fast.libs
	TIMER='$(CHECK_TIMER)' $(PYTHON) scripts/flat_timing.py --sdc $(top_SDC) \
	  --netlist $(FLAT_TOP)/layout/final.v --netlist $(FLAT_LANE)/layout/final.v \
	  --corner slow $(FLAT_TOP)/parasitics/SS.spef $(FLAT_LANE)/parasitics/SS.spef $(CHECKS)/flat/slow.libs \
	  --corner fast $(FLAT_TOP)/parasitics/FF.spef $(FLAT_LANE)/parasitics/FF.spef $(CHECKS)/flat/fast.libs \
	  --work $(CHECKS)/flat

# Measure the layout targets that sign-off leaves out, and on routed levels the sum of their supply drops
CHECK_REPORTS = $(if $(CHECK_ROUTED),--lane-report $(FLAT_LANE)/report.json --top-report $(FLAT_TOP)/report.json)
check-targets:
	$(PYTHON) scripts/check_targets.py --lef $(LEFS) $(TOP_LANE_LEF) \
	  --lane-floorplan $(BUILD)/pss_lane/floorplan/pss_lane.def --lane $(CHECK_LANE).def --top $(CHECK_TOP).def \
	  $(CHECK_ROUTED) $(CHECK_REPORTS)

# Show that each check fails on a bad input
test-checks: THREADS = $(CHECK_THREADS)
test-checks: $(CHECK_CELLS)/cells.stamp $(KIT)/macro_libs.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) bash tests/test_sim_scan_shift.sh
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) bash tests/test_sim_reset.sh
	TIMER='$(CHECK_TIMER)' ESTIMATOR='$(call route,tests/cases/flat_estimate.tcl,%LOG%)' \
	  FLAT_SLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' bash tests/test_flat_timing.sh
	TARGETS_LEFS='$(LEFS) $(TOP_LANE_LEF)' TARGETS_LANE_REPORT=$(FLAT_LANE)/report.json \
	  TARGETS_TOP_REPORT=$(FLAT_TOP)/report.json bash tests/test_check_targets.sh
