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

# each level's layout: a failed stage passes only where signoff/pending lists every check that
# its run records show failing (setup and hold as slack, routing and antennas as routing, untimed
# ends as layout:LEVEL:timed); the stages from the clock tree on already go on so (Makefile)
LAYOUT_STAGES = floorplan place cts global_route detail_route
layout_records = $$(for record in $(LAYOUT_STAGES:%=$(1)/%.run.json); do test -f $$record && echo $$record; done)

.PHONY: lane-listed route-top-listed
lane-listed:
	@$(MAKE) --no-print-directory lane || python3 scripts/pending_gate.py ids_lane $(call layout_records,$(LANE_DIR))

route-top-listed:
	@$(MAKE) --no-print-directory route-top || python3 scripts/pending_gate.py ids_top $(call layout_records,$(TOP_DIR))

# the pending gate on real run records: two registers timed at a period they meet and at one
# they miss by far, judged with an empty pending list and with one that lists the slack; then
# the same registers with an input left without a delay, judged with a row that lists fewer
# untimed ends than the run finds and with one that lists as many
GATE_DIR = $(BUILD)/gate
GATE_RUN = PLATFORM_DIR=$(PLATFORM_DIR) GATE_INVBUF_LIB=$(GATE_DIR)/invbuf.lib GATE_PERIOD_PS=$(2) GATE_UNTIMED=$(3) \
    $(call PNR_RUN,$(GATE_DIR)/$(1),tests/gate/two_flops.tcl,timed setup hold) > /dev/null

.PHONY: gate-selftest
gate-selftest:
	@mkdir -p $(GATE_DIR)
	@zcat $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz > $(GATE_DIR)/invbuf.lib
	@$(call GATE_RUN,met,1000) || { echo "gate selftest: FAIL, the run at 1000 ps did not pass"; exit 1; }
	@if $(call GATE_RUN,missed,10); then echo "gate selftest: FAIL, the run at 10 ps passed"; exit 1; fi
	@printf '' > $(GATE_DIR)/pending.empty
	@printf 'ids_gate:slack  two registers at 10 ps, for this self-test\n' > $(GATE_DIR)/pending.listed
	@if python3 scripts/pending_gate.py ids_gate $(GATE_DIR)/missed.run.json --pending $(GATE_DIR)/pending.empty \
	    > $(GATE_DIR)/unlisted.log; then echo "gate selftest: FAIL, an unlisted setup miss passed"; exit 1; fi
	@grep -q "setup fails with no row" $(GATE_DIR)/unlisted.log || { cat $(GATE_DIR)/unlisted.log; echo "gate selftest: FAIL, no line names the setup miss"; exit 1; }
	@python3 scripts/pending_gate.py ids_gate $(GATE_DIR)/missed.run.json --pending $(GATE_DIR)/pending.listed \
	    > $(GATE_DIR)/listed.log || { cat $(GATE_DIR)/listed.log; echo "gate selftest: FAIL, a listed miss did not pass"; exit 1; }
	@if $(call GATE_RUN,untimed,1000,1); then echo "gate selftest: FAIL, the run with an untimed input passed"; exit 1; fi
	@found=$$(python3 -c "import json; print([c['found'] for c in json.load(open('$(GATE_DIR)/untimed.run.json'))['checks'] if c['name'] == 'timed'][0])") && \
	    printf 'layout:ids_gate:timed  %s ends, one fewer than the run finds, for this self-test\n' $$((found - 1)) > $(GATE_DIR)/pending.fewer && \
	    printf 'layout:ids_gate:timed  %s ends, for this self-test\n' $$found > $(GATE_DIR)/pending.timed
	@if python3 scripts/pending_gate.py ids_gate $(GATE_DIR)/untimed.run.json --pending $(GATE_DIR)/pending.fewer \
	    > $(GATE_DIR)/fewer.log; then echo "gate selftest: FAIL, more untimed ends than listed passed"; exit 1; fi
	@grep -q "timed finds" $(GATE_DIR)/fewer.log || { cat $(GATE_DIR)/fewer.log; echo "gate selftest: FAIL, no line names the count"; exit 1; }
	@python3 scripts/pending_gate.py ids_gate $(GATE_DIR)/untimed.run.json --pending $(GATE_DIR)/pending.timed \
	    > $(GATE_DIR)/timed.log || { cat $(GATE_DIR)/timed.log; echo "gate selftest: FAIL, listed untimed ends did not pass"; exit 1; }
	@echo "gate selftest: PASS, $$(grep -m1 'setup fails' $(GATE_DIR)/unlisted.log); $$(grep -m1 'timed finds' $(GATE_DIR)/fewer.log)"
