# Memory BIST on the block netlists

MBIST_PACKAGES = $(CHECK_PACKAGES)

# Packages of the other release, whose IDCODE the test expects the check to refuse
ifeq ($(CHECK_LEVEL),eco)
MBIST_OTHER_PACKAGES := rtl/pss_pkg.sv model/pss_ref_pkg.sv
else
MBIST_OTHER_PACKAGES = $(ECO_SOURCE)/rtl/pss_pkg.sv $(ECO_SOURCE)/model/pss_ref_pkg.sv
endif

.PHONY: check-mbist-netlist test-sim-mbist

# Run every macro's BIST through the TAP, clean and with one stuck cell
check-mbist-netlist: $(CHECK_CELLS)/cells.stamp $(CHECK_SOURCE_STAMP)
	SIMULATOR='$(CHECK_SIMULATOR)' $(PYTHON) scripts/sim_mbist.py --top pss_top \
	  --netlist $(CHECK_TOP).v --netlist $(CHECK_LANE).v --cells $(CHECK_CELLS) \
	  $(addprefix --package ,$(MBIST_PACKAGES)) $(CHECK_MODEL_ARGS) --threads $(CHECK_THREADS) \
	  --work $(CHECK_WORK)/mbist-netlist

# Show that the check fails on a bad input
test-sim-mbist: $(CHECK_CELLS)/cells.stamp $(ECO)/patch.stamp
	SIMULATOR='$(CHECK_SIMULATOR)' CHECK_CELLS=$(CHECK_CELLS) CHECK_THREADS=$(CHECK_THREADS) \
	  MBIST_TEST_TOP=$(CHECK_TOP).v MBIST_TEST_LANE=$(CHECK_LANE).v MBIST_TEST_PACKAGES='$(MBIST_PACKAGES)' \
	  MBIST_TEST_OTHER_PACKAGES='$(MBIST_OTHER_PACKAGES)' MBIST_TEST_WORK=$(CHECK_WORK)/test-sim-mbist \
	  bash tests/test_sim_mbist.sh
