# own checks beside sign-off: the four-state reset check

CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
MACRO_MODELS = $(sort $(wildcard sim/macros/*.v))

.PHONY: xcheck

# no control output of either level is unknown once every reset has ended
xcheck:
	@mkdir -p $(BUILD)/xcheck
	@printf '%s\n' $(TOP_RTL) $(MACRO_MODELS) $(CELL_MODELS) tests/xcheck/ids_top_xcheck_tb.sv > $(BUILD)/xcheck/files.f
	$(call SIM_RUN,$(BUILD)/xcheck/files.f,ids_top_xcheck_tb) > $(BUILD)/xcheck/sim.log 2>&1 || { tail -5 $(BUILD)/xcheck/sim.log; exit 1; }
	@grep "XCHECK PASS" $(BUILD)/xcheck/sim.log

# floorplan and scan targets of the placed levels: utilization, macros, keep-outs, pins, scan flops, layers
.PHONY: check-floorplan-lane check-floorplan-top
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" CHECK_STAGE=placed \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_$(1).log 2>&1; \
    status=$$?; grep -E "^(utilization|flops|channel|FLOORPLAN)" $(BUILD)/check_floorplan_$(1).log; exit $$status

check-floorplan-lane: $(LANE_DIR)/place.odb
	@$(call CHECK_FLOORPLAN,lane,$(LANE_DIR)/place.def,$(LANE_LEFS))

check-floorplan-top: $(TOP_DIR)/place.odb
	@$(call CHECK_FLOORPLAN,top,$(TOP_DIR)/place.def,$(TOP_LEFS))

# the reference model's own tests, and the mutant and coverage checks of both benches
.PHONY: model-test mutants-lane mutants-top coverage-lane coverage-top
model-test:
	python3 model/test_model.py

# The sign-off command writes a short start script for each bench run and starts the runs side
# by side from threads. A start can meet another thread's still-open handle on a new script, and
# the kernel then refuses it ("Text file busy") before any mutant is judged: in CI this once
# ended the lane's check with an error, 143 s in. That refusal, and nothing else, starts the
# check once more; its first log stays beside the second, and any other result stands as it is.
MUTANTS_RUN = mkdir -p $(BUILD)/signoff; \
    for attempt in 1 2; do \
        signoff run signoff/$(1).toml --only mutants --out $(BUILD)/signoff/$(1).mutants \
            > $(BUILD)/signoff/$(1).mutants.$$attempt.log 2>&1; status=$$?; \
        cat $(BUILD)/signoff/$(1).mutants.$$attempt.log; \
        if [ $$status -ne 0 ] && [ $$attempt -eq 1 ] && \
            grep -q "^ERROR mutants" $(BUILD)/signoff/$(1).mutants.1.log && \
            grep -q "the bench did not start: .*Text file busy" $(BUILD)/signoff/$(1).mutants.1.log; then \
            echo "mutants $(1): the command could not start a bench run (Text file busy); the check runs once more"; \
            continue; \
        fi; \
        exit $$status; \
    done

mutants-lane:
	@$(call MUTANTS_RUN,ids_lane)

mutants-top:
	@$(call MUTANTS_RUN,ids_top)

coverage-lane:
	signoff run signoff/ids_lane.toml --only coverage --out $(BUILD)/signoff/ids_lane.coverage

coverage-top:
	signoff run signoff/ids_top.toml --only coverage --out $(BUILD)/signoff/ids_top.coverage

# the top's routing: a failed stage passes only with its misses listed in signoff/pending
.PHONY: route-top-listed
route-top-listed:
	@$(MAKE) --no-print-directory route-top || python3 scripts/pending_gate.py ids_top routing slack
