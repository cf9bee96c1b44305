# Tool command lines

# Hash the versions into every stamp, so that a new tool reruns its stages
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# Synthesis: $(1) result folder; settings come from SYNTH_* in the environment
synthesize = gatesyn --run-record $(1)/synth_run.json tools/synth.tcl 2>&1 | tee $(1)/synth.log

# Synthesis of a small combinational module by flags, for area with no clock: $(1) module file, $(2) its top,
# $(3) netlist written, $(4) libraries, $(5) cells not to use
# Each cell keeps its polarity as the block's synthesis does; the run record and log lie beside the netlist.
synthesize_logic = rm -f $(3) && gatesyn --run-record $(basename $(3))_run.json --top $(2) \
  $(foreach lib,$(4),--lib $(lib)) $(foreach cell,$(5),--dont-use "$(cell)") --same-polarity --goal area \
  --effort high -o $(3) $(1) 2>&1 | tee $(basename $(3)).log && test -s $(3)

# Equivalence reference from the RTL: $(1) top, $(2) output, $(3) sources, $(4) ports left out, $(5) libraries
equiv_reference = gatesyn ref --top $(1) $(foreach lib,$(5),--lib $(lib)) $(foreach port,$(4),--remove-port $(port)) \
  -o $(2) $(3)

# Router: $(1) stage script, $(2) log
ROUTER_HOOK := tools/hooks/router.tcl
route = laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1)

# Router message that names a pin shut in by fixed wires, the pin as its group
ROUTER_SHUT_PIN := No access point for (\S+/\S+) \(

# Equivalence check: $(1) work folder that holds the job
equiv_check = cd $(1) && eqcheck --config job.yaml 2>&1 | tee check.log

# Simulator: $(1) file list, $(2) top, $(3) seed
# Without a cap it starts a thread for every core, beside the layout and sign-off runs.
SIM_THREADS ?= 4
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# Fail at once when a tool of this layer is missing
.PHONY: tool-check
tool-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "tool-check: $$tool is not installed"; exit 1; }; \
	done
	@echo "tool-check: synthesis, router, simulator and equivalence tools found"
