# lane bench runs kept out of the sign-off's run list, which holds twelve at most. A run must
# pass, unless signoff/pending lists it as a miss, and then it must fail.

PENDING        ?= signoff/pending
MISSES_DIR      = $(BUILD)/misses
MISSES_SECONDS ?= 40

BENCH_EXTRA = lane_read_latency
lane_read_latency_PLUSARGS ?= +test=latency +case=tie +read_latency=1500

# The bench's own watchdog also prints BENCH FAIL. It is taken as a hang, not as a listed
# failure, so a run that stops making progress never passes as still failing.
bench_extra = { \
    log=$(MISSES_DIR)/$(1).log; \
    timeout --kill-after=10 $(MISSES_SECONDS) $(call SIM_RUN,$(MISSES_DIR)/lane.f,ids_lane_tb) $(2) > $$log 2>&1; \
    code=$$?; \
    if grep -q "^$(1) " $(PENDING); then listed=1; else listed=0; fi; \
    if [ $$code -eq 124 ]; then echo "misses: $(1) timed out after $(MISSES_SECONDS) s"; false; \
    elif [ $$code -ne 0 ]; then tail -n 5 $$log; echo "misses: $(1) ended with status $$code"; false; \
    elif grep -q "^BENCH FAIL watchdog" $$log; then grep "^BENCH FAIL watchdog" $$log; echo "misses: $(1) hung"; false; \
    elif grep -q "^BENCH PASS" $$log; then \
        if [ $$listed -eq 1 ]; then echo "misses: $(1) passes, so its row in $(PENDING) must go"; false; \
        else echo "misses: $(1) passes"; fi; \
    elif ! grep -q "^BENCH FAIL" $$log; then tail -n 5 $$log; echo "misses: $(1) printed neither BENCH PASS nor BENCH FAIL"; false; \
    else grep "^BENCH FAIL" $$log | grep -v " beat 0x" | sed 's/^/$(1): /'; \
        if [ $$listed -eq 1 ]; then echo "misses: $(1) fails as listed"; \
        else echo "misses: $(1) fails with no row in $(PENDING)"; false; fi; \
    fi; }

.PHONY: bench-misses

bench-misses:
	@test -f $(PENDING) || { echo "misses: $(PENDING) is missing"; exit 1; }
	@mkdir -p $(MISSES_DIR)
	@printf '%s\n' $(CELL_MODELS) > $(MISSES_DIR)/lane.f
	@python3 -c 'import json, sys; lane = json.load(open(sys.argv[1])); \
	    print("\n".join(lane["files"] + [macro["model"] for macro in lane["macros"]] + lane["bench"]["files"]))' \
	    designs/ids_lane.json >> $(MISSES_DIR)/lane.f
	@status=0; \
	$(foreach run,$(BENCH_EXTRA),$(call bench_extra,$(run),$($(run)_PLUSARGS)) || status=1;) \
	exit $$status
