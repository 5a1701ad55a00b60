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
CHECK_FLOORPLAN = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LEFS="$(3)" \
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

mutants-lane:
	signoff run signoff/ids_lane.toml --only mutants --out $(BUILD)/signoff/ids_lane.mutants

mutants-top:
	signoff run signoff/ids_top.toml --only mutants --out $(BUILD)/signoff/ids_top.mutants

coverage-lane:
	signoff run signoff/ids_lane.toml --only coverage --out $(BUILD)/signoff/ids_lane.coverage

coverage-top:
	signoff run signoff/ids_top.toml --only coverage --out $(BUILD)/signoff/ids_top.coverage

# the top's routing: a failed stage passes only with its misses listed in signoff/pending
.PHONY: route-top-listed
route-top-listed:
	@$(MAKE) --no-print-directory route-top || python3 scripts/pending_gate.py ids_top routing slack
