# Memory BIST on the block netlists

MBIST_PACKAGES := rtl/pss_pkg.sv model/pss_ref_pkg.sv

.PHONY: check-mbist-netlist test-sim-mbist

# Run every macro's BIST through the TAP, clean and with one stuck cell
check-mbist-netlist: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_mbist.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) \
	  $(addprefix --package ,$(MBIST_PACKAGES)) $(CHECK_MODEL_ARGS) --threads $(CHECK_THREADS) \
	  --work $(CHECKS)/mbist-netlist

# Show that the check fails on a bad input
test-sim-mbist: $(CHECK_CELLS)/cells.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) CHECK_THREADS=$(CHECK_THREADS) \
	  CHECK_LANE_STAGE=$(CHECK_LANE_STAGE) CHECK_TOP_STAGE=$(CHECK_TOP_STAGE) MBIST_TEST_WORK=$(CHECKS)/test-sim-mbist \
	  bash tests/test_sim_mbist.sh
