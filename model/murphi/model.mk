MODEL_DIR := model/murphi
MODEL_BUILD ?= $(or $(BUILD),build)/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -std=c11 -O2 -mcx16

# runs: model, constants changed from the file, and either pass or the
# message that the run must stop on

MODEL_RUNS :=

MODEL_RUNS += protocol
protocol.model := memory_protocol
protocol.expect := pass

MODEL_RUNS += protocol_progress
protocol_progress.model := memory_protocol
protocol_progress.set := REQUESTS=3 CORE_RESETS=0 FAB_RESETS=0
protocol_progress.expect := pass

MODEL_RUNS += protocol_progress_core_reset
protocol_progress_core_reset.model := memory_protocol
protocol_progress_core_reset.set := REQUESTS=3 FAB_RESETS=0
protocol_progress_core_reset.expect := pass

MODEL_RUNS += protocol_progress_fab_reset
protocol_progress_fab_reset.model := memory_protocol
protocol_progress_fab_reset.set := REQUESTS=3 CORE_RESETS=0
protocol_progress_fab_reset.expect := pass

MODEL_RUNS += protocol_no_space_check
protocol_no_space_check.model := memory_protocol
protocol_no_space_check.set := MUTANT=1
protocol_no_space_check.expect := R beat into a full return region

MODEL_RUNS += protocol_early_read
protocol_early_read.model := memory_protocol
protocol_early_read.set := MUTANT=2
protocol_early_read.expect := read data differs from the last completed write

MODEL_RUNS += protocol_no_response_drop
protocol_no_response_drop.model := memory_protocol
protocol_no_response_drop.set := MUTANT=3
protocol_no_response_drop.expect := invariant "return space covers the return region" failed

MODEL_RUNS += protocol_no_w_completion
protocol_no_w_completion.model := memory_protocol
protocol_no_w_completion.set := MUTANT=4 REQUESTS=3 FAB_RESETS=0
protocol_no_w_completion.expect := deadlock

MODEL_RUNS += protocol_drop_held_address
protocol_drop_held_address.model := memory_protocol
protocol_drop_held_address.set := MUTANT=5 REQUESTS=3 FAB_RESETS=0
protocol_drop_held_address.expect := deadlock

MODEL_RUNS += protocol_flush_keeps_queues
protocol_flush_keeps_queues.model := memory_protocol
protocol_flush_keeps_queues.set := MUTANT=6
protocol_flush_keeps_queues.expect := invariant "return space covers the return region" failed

MODEL_RUNS += protocol_no_mdone_clear
protocol_no_mdone_clear.model := memory_protocol
protocol_no_mdone_clear.set := MUTANT=7
protocol_no_mdone_clear.expect := mdone with no write outstanding

MODEL_RUNS += protocol_return_misroute
protocol_return_misroute.model := memory_protocol
protocol_return_misroute.set := MUTANT=8
protocol_return_misroute.expect := return beat with no read outstanding

MODEL_RUNS += pipeline
pipeline.model := request_pipeline
pipeline.expect := pass

MODEL_RUNS += pipeline_progress
pipeline_progress.model := request_pipeline
pipeline_progress.set := FLUSHES=0
pipeline_progress.expect := pass

MODEL_RUNS += pipeline_deep_write_bus
pipeline_deep_write_bus.model := request_pipeline
pipeline_deep_write_bus.set := WRITE_STAGES=2
pipeline_deep_write_bus.expect := pass

# the protocol as the interface reference states it, with no hold-off
# after an accept and no shortest mflush
MODEL_RUNS += pipeline_no_request_hold
pipeline_no_request_hold.model := request_pipeline
pipeline_no_request_hold.set := REQUEST_HOLD=0
pipeline_no_request_hold.expect := invariant "return space is conserved" failed

MODEL_RUNS += pipeline_short_request_hold
pipeline_short_request_hold.model := request_pipeline
pipeline_short_request_hold.set := REQUEST_HOLD=2
pipeline_short_request_hold.expect := request accepted that the lane no longer holds

MODEL_RUNS += pipeline_no_beat_hold
pipeline_no_beat_hold.model := request_pipeline
pipeline_no_beat_hold.set := BEAT_HOLD=0
pipeline_no_beat_hold.expect := write beat taken twice

MODEL_RUNS += pipeline_short_beat_hold
pipeline_short_beat_hold.model := request_pipeline
pipeline_short_beat_hold.set := BEAT_HOLD=2
pipeline_short_beat_hold.expect := mwr_ready with no beat

MODEL_RUNS += pipeline_short_flush
pipeline_short_flush.model := request_pipeline
pipeline_short_flush.set := FLUSH_CYCLES=3
pipeline_short_flush.expect := request accepted that the lane no longer holds

MODEL_RUNS += pipeline_no_space_check
pipeline_no_space_check.model := request_pipeline
pipeline_no_space_check.set := MUTANT=1
pipeline_no_space_check.expect := write of out-of-range value into lane[l].space

MODEL_RUNS += pipeline_credit_overwrite
pipeline_credit_overwrite.model := request_pipeline
pipeline_credit_overwrite.set := MUTANT=2
pipeline_credit_overwrite.expect := invariant "return space is conserved" failed

MODEL_RUNS += pipeline_no_beat_check
pipeline_no_beat_check.model := request_pipeline
pipeline_no_beat_check.set := MUTANT=3 WRITE_STAGES=2
pipeline_no_beat_check.expect := write accepted before all its beats are in

MODEL_RUNS += pipeline_no_inflight_count
pipeline_no_inflight_count.model := request_pipeline
pipeline_no_inflight_count.set := MUTANT=4 WRITE_STAGES=2
pipeline_no_inflight_count.expect := write beat into a full write region
pipeline_no_inflight_count.threads := $(MODEL_THREADS)

MODEL_RUNS += pipeline_beat_check_off_by_one
pipeline_beat_check_off_by_one.model := request_pipeline
pipeline_beat_check_off_by_one.set := MUTANT=5 FLUSHES=0
pipeline_beat_check_off_by_one.expect := liveness property "every request completes" violated
pipeline_beat_check_off_by_one.threads := $(MODEL_THREADS)

MODEL_RESULTS := $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).result)

model_sed = -e '' $(foreach setting,$(1),-e 's/^  $(firstword $(subst =, ,$(setting))): [0-9]*;/  $(subst =,: ,$(setting));/')

# runs go one after another, each on MODEL_THREADS threads. A run that must
# stop on a message uses one thread unless it sets its own count, because
# with more threads the first error found can change from run to run.
model_threads = $(or $($(1).threads),$(if $(filter pass,$($(1).expect)),$(MODEL_THREADS),1))

define model_rule
$(MODEL_BUILD)/$(1).result: $(MODEL_DIR)/$($(1).model).m $(MODEL_DIR)/model.mk | $(2)
	@mkdir -p $(MODEL_BUILD)
	@rm -f $$@
	@sed $(call model_sed,$($(1).set)) $$< > $(MODEL_BUILD)/$(1).m
	@for setting in $($(1).set); do \
	  grep -q "^  $$$${setting%%=*}: $$$${setting#*=};" $(MODEL_BUILD)/$(1).m \
	    || { echo "FAIL $(1): no constant for $$$$setting"; echo fail > $$@; exit 0; }; \
	done
	@if [ ! -e $$@ ]; then \
	  status=0; \
	  $(RUMUR) --quiet --deadlock-detection stuck --threads $(call model_threads,$(1)) \
	    --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m \
	  && $(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
	  || status=2; \
	  if [ $$$$status -eq 0 ]; then \
	    timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	  fi; \
	  states=$$$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log 2>/dev/null | tail -n 1); \
	  if [ $$$$status -eq 124 ]; then \
	    echo "FAIL $(1): time-out after $(MODEL_TIMEOUT) s"; echo fail > $$@; \
	  elif [ $$$$status -eq 2 ]; then \
	    echo "FAIL $(1): model did not build"; echo fail > $$@; \
	  elif [ '$($(1).expect)' = pass ]; then \
	    if [ $$$$status -eq 0 ] && [ "$$$${states:-0}" -gt 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then \
	      echo "PASS $(1): no error in $$$$states states"; echo pass > $$@; \
	    else \
	      echo "FAIL $(1): see $(MODEL_BUILD)/$(1).log"; echo fail > $$@; \
	    fi; \
	  else \
	    if [ $$$$status -eq 1 ] && grep -qF '$($(1).expect)' $(MODEL_BUILD)/$(1).log; then \
	      echo 'PASS $(1): stops on: $($(1).expect)'; echo pass > $$@; \
	    else \
	      echo 'FAIL $(1): expected: $($(1).expect), see $(MODEL_BUILD)/$(1).log'; echo fail > $$@; \
	    fi; \
	  fi; \
	fi
endef

$(foreach index,$(shell seq 1 $(words $(MODEL_RUNS))),$(eval $(call model_rule,$(word $(index),$(MODEL_RUNS)),$(if $(filter 1,$(index)),,$(MODEL_BUILD)/$(word $(shell expr $(index) - 1),$(MODEL_RUNS)).result))))

.PHONY: model model-clean
model: $(MODEL_RESULTS)
	@passed=$$(grep -l '^pass$$' $(MODEL_RESULTS) | wc -l); \
	failed=$$(grep -l '^fail$$' $(MODEL_RESULTS) | wc -l); \
	grep -l '^fail$$' $(MODEL_RESULTS) | xargs -r rm -f; \
	echo "model: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

model-clean:
	rm -rf $(MODEL_BUILD)
