# Protocol models

# Keep the including makefile's default goal
MODEL_DEFAULT_GOAL := $(.DEFAULT_GOAL)

MODEL_DIR          := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
MODEL_BUILD        ?= build/murphi
MODEL_THREADS      ?= 4
MODEL_SECONDS      ?= 300

MODELS := pss_replay pss_pipeline

# Weaker rules, each with the model and settings that select it and the error it must give
# (an extended regular expression)
MODEL_WEAK := replay_idle_rasterizer replay_single_resume replay_frame_end_lanes \
              replay_resume_one_cycle replay_early_accept pipeline_transport_two \
              pipeline_late_stall pipeline_early_accept pipeline_resume_one_cycle

WEAK_replay_idle_rasterizer    := pss_replay RESUME_RULE=1 LINK_HOLD=0
FAIL_replay_idle_rasterizer    := message: (beat arrived while the lane owes or runs a replay|in_hold from a lane that owes no replay)
WEAK_replay_single_resume      := pss_replay PAUSE_RULE=1
FAIL_replay_single_resume      := deadlock: stream held|frame end: frame completed while a beat is still in the block
WEAK_replay_frame_end_lanes    := pss_replay FRAME_END_RULE=1
FAIL_replay_frame_end_lanes    := frame end: frame completed while a beat is still in the block
WEAK_replay_resume_one_cycle   := pss_replay RESUME_CYCLES=1
FAIL_replay_resume_one_cycle   := frame end: frame completed while a beat is still in the block
WEAK_replay_early_accept       := pss_replay READY_WINDOW=1
FAIL_replay_early_accept       := latency: clean beat held past the fixed latency
WEAK_pipeline_transport_two    := pss_pipeline TRANSPORT_ENTRIES=2
FAIL_pipeline_transport_two    := data: beat lost at the transport slice
WEAK_pipeline_late_stall       := pss_pipeline RUN_RULE=1
FAIL_pipeline_late_stall       := data: beat lost at the lane output slice
WEAK_pipeline_early_accept     := pss_pipeline READY_WINDOW=2
FAIL_pipeline_early_accept     := latency: clean beat held past the fixed latency
WEAK_pipeline_resume_one_cycle := pss_pipeline RESUME_CYCLES=1
FAIL_pipeline_resume_one_cycle := frame end: frame completed while a beat is still in the block

MODEL_RUNS := $(MODELS:%=model-run-%) $(MODEL_WEAK:%=model-weak-%)

.PHONY: model model-all $(MODEL_RUNS)
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/weak/%.m $(MODEL_BUILD)/weak/%.c

# Run one checker at a time, since each takes MODEL_THREADS threads
model:
	@$(MAKE) --no-print-directory -j1 -f $(MODEL_TOP_MAKEFILE) model-all

model-all: $(MODEL_RUNS)
	@echo "model: every model passed and every weaker rule was caught"

# Generate and compile a checker
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model $*: generating the checker"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/weak/%.c: $(MODEL_BUILD)/weak/%.m
	@echo "model $*: generating the checker"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	@echo "model $(notdir $*): compiling the checker"
	cc -O2 -mcx16 -o $@ $< -lpthread

# Copy a model with its rule constants changed, and fail on a constant it lacks
$(MODEL_BUILD)/weak/%.m: $(MODELS:%=$(MODEL_DIR)/%.m) $(MODEL_DIR)/model.mk
	@mkdir -p $(@D)
	@test -n "$(WEAK_$*)" || { echo "model $*: no such weaker rule"; exit 1; }
	cp $(MODEL_DIR)/$(word 1,$(WEAK_$*)).m $@.tmp
	@for setting in $(wordlist 2,9,$(WEAK_$*)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name *: *\)[0-9]*;/\1$$value;/" $@.tmp; \
	  grep -q "^  $$name *: *$$value;" $@.tmp || { echo "model $*: constant $$name not found"; exit 1; }; \
	  echo "model $*: $$name = $$value"; \
	done
	mv $@.tmp $@

# Check a model, which must find no error within the time limit
$(MODELS:%=model-run-%): model-run-%: $(MODEL_BUILD)/%.checker
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'cover|states,' $(MODEL_BUILD)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: PASS"

# Check a weaker rule, which must give its own counterexample
$(MODEL_WEAK:%=model-weak-%): model-weak-%: $(MODEL_BUILD)/weak/%.checker
	@echo "model $*: checking a weaker rule, which must fail with: $(FAIL_$*)"
	@status=0; \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/weak/$*.log 2>&1 || status=$$?; \
	grep -A3 'error trace for' $(MODEL_BUILD)/weak/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -eq 1 ] && grep -qE -- '$(FAIL_$*)' $(MODEL_BUILD)/weak/$*.log; then \
	  echo "model $*: PASS, counterexample in $(MODEL_BUILD)/weak/$*.log"; \
	else \
	  echo "model $*: FAIL, the weaker rule did not give the expected error"; exit 1; \
	fi

.DEFAULT_GOAL := $(MODEL_DEFAULT_GOAL)
