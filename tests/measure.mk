# measurements of the routed levels beside sign-off: flat timing across the lane boundary, hold
# buffers by cause, the threshold-voltage mix and the floorplan figures

MEASURE_DIR       ?= $(BUILD)/measure
MEASURE_FLAT_JOBS ?= 4

# The top is measured on its routed stage once that has an extraction, and on its global route
# before; its nets then get the parasitics that the global routes give.
MEASURE_LANE_STAGE ?= detail_route
MEASURE_TOP_STAGE  ?= $(if $(wildcard $(TOP_DIR)/detail_route.spef),detail_route,global_route)
MEASURE_TOP_SPEF   ?= $(if $(wildcard $(TOP_DIR)/$(MEASURE_TOP_STAGE).spef),$(TOP_DIR)/$(MEASURE_TOP_STAGE).spef,$(MEASURE_DIR)/ids_top.global_route_estimate.spef)

MEASURE_LANE_DEF = $(LANE_DIR)/$(MEASURE_LANE_STAGE).def
MEASURE_TOP_DEF  = $(TOP_DIR)/$(MEASURE_TOP_STAGE).def

OPENROAD_SCRIPT = openroad -exit -no_init -no_splash -threads 1
FLAT_RUN        = $(PNR_TOOL) -exit -no_splash -threads 1 scripts/flat_timing.tcl

# one level's checks: hold buffers, cell mix, floorplan; every check runs, and any miss fails the target
define measure_level
	@mkdir -p $(MEASURE_DIR)/$(2)
	@status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_LEVEL=$(1) HOLD_DEF=$(3) HOLD_LEFS="$(4)" HOLD_REPORT=$(MEASURE_DIR)/$(2)/hold_buffers.rpt \
	    $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl > $(MEASURE_DIR)/$(2)/hold_buffers.log 2>&1 || status=1; \
	grep -E "^(hold buffers on|of them|HOLD)" $(MEASURE_DIR)/$(2)/hold_buffers.log || { echo "HOLD FAIL no result, see $(MEASURE_DIR)/$(2)/hold_buffers.log"; status=1; }; \
	PLATFORM_DIR=$(PLATFORM_DIR) MIX_DEF=$(3) MIX_LEFS="$(4)" MIX_REPORT=$(MEASURE_DIR)/$(2)/cell_mix.rpt \
	    $(OPENROAD_SCRIPT) scripts/cell_mix.tcl > $(MEASURE_DIR)/$(2)/cell_mix.log 2>&1 || status=1; \
	grep -E "^(RVT|LVT|SLVT|fill|MIX)" $(MEASURE_DIR)/$(2)/cell_mix.log || { echo "MIX FAIL no result, see $(MEASURE_DIR)/$(2)/cell_mix.log"; status=1; }; \
	PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(1) CHECK_DEF=$(3) CHECK_LEFS="$(4)" \
	    $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > $(MEASURE_DIR)/$(2)/floorplan.log 2>&1 || status=1; \
	grep -E "^(utilization|channel|FLOORPLAN)" $(MEASURE_DIR)/$(2)/floorplan.log || { echo "FLOORPLAN FAIL no result, see $(MEASURE_DIR)/$(2)/floorplan.log"; status=1; }; \
	exit $$status
endef

.PHONY: measure-lane measure-top measure-flat measure-selftest

measure-lane:
	@echo "measure: ids_lane on $(MEASURE_LANE_DEF)"
	$(call measure_level,lane,ids_lane,$(MEASURE_LANE_DEF),$(LANE_LEFS))

measure-top:
	@echo "measure: ids_top on $(MEASURE_TOP_DEF)"
	$(call measure_level,top,ids_top,$(MEASURE_TOP_DEF),$(TOP_LEFS))

# flat timing: one session for each corner and mode, since several corners in one session mix
# their clock latencies
FLAT_CORNERS  = ss tt ff
FLAT_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(corner)_$(mode)))
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_LANE_NETLIST=$(LANE_DIR)/$(MEASURE_LANE_STAGE).v \
    FLAT_LANE_SPEF=$(LANE_DIR)/$(MEASURE_LANE_STAGE).spef FLAT_TOP_NETLIST=$(TOP_DIR)/$(MEASURE_TOP_STAGE).v \
    FLAT_TOP_SPEF=$(MEASURE_TOP_SPEF)

# Flat timing reads each level's parasitics from its sign-off run, as sign-off extracted them, once
# that run is shown to have judged the present DEF. The routed stages' own extraction read a long
# path of top-route-33 16.1 ps better than sign-off's (runs/top-route-31.rst).
# MEASURE_FLAT_PARASITICS=flow reads the routed stages' extraction instead, before sign-off has run.
MEASURE_FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_DIR = $(BUILD)/signoff
ifeq ($(MEASURE_FLAT_PARASITICS),signoff)
FLAT_SESSION_SPEF = FLAT_LANE_SPEF=$(FLAT_SIGNOFF_DIR)/ids_lane/parasitics/$$corner.spef \
    FLAT_TOP_SPEF=$(FLAT_SIGNOFF_DIR)/ids_top/parasitics/$$corner.spef
else
FLAT_SESSION_SPEF =
endif

# sessions for one corner and mode each, such as measure-flat-ss-func
.PHONY: $(FLAT_SESSIONS:%=measure-flat-%)
$(FLAT_SESSIONS:%=measure-flat-%): measure-flat-%:
	@mkdir -p $(MEASURE_DIR)/flat
	@rm -f $(MEASURE_DIR)/flat/$*.rpt
	@session=$*; corner=$$(echo $${session%_*} | tr a-z A-Z); \
	$(FLAT_ENV) $(FLAT_SESSION_SPEF) FLAT_CORNER=$${session%_*} FLAT_MODE=$${session#*_} FLAT_REPORT=$(MEASURE_DIR)/flat/$*.rpt \
	    $(FLAT_RUN) > $(MEASURE_DIR)/flat/$*.log 2>&1

# The estimate is remade on every run rather than tracked, so that no flow stage is rebuilt for it.
MEASURE_ESTIMATE = $(MEASURE_DIR)/ids_top.global_route_estimate.spef

measure-flat:
	@mkdir -p $(MEASURE_DIR)/flat
	@if [ "$(MEASURE_TOP_SPEF)" = "$(MEASURE_ESTIMATE)" ]; then \
	    echo "measure: parasitics of the top from $(TOP_DIR)/global_route.odb"; \
	    PLATFORM_DIR=$(PLATFORM_DIR) FLAT_ESTIMATE_DB=$(TOP_DIR)/global_route.odb FLAT_TOP_SPEF=$(MEASURE_ESTIMATE) \
	        FLAT_LIBS="$(TOP_LIBS) $(LANE_DIR)/ids_lane_ss.lib" $(FLAT_RUN) \
	        > $(basename $(MEASURE_ESTIMATE)).log 2>&1 || { rm -f $(MEASURE_ESTIMATE); tail -5 $(basename $(MEASURE_ESTIMATE)).log; exit 1; }; \
	fi
	@if [ "$(MEASURE_FLAT_PARASITICS)" = signoff ]; then \
	    $(PYTHON_EXE) scripts/same_layout.py $(FLAT_SIGNOFF_DIR)/ids_lane/report.json $(MEASURE_LANE_DEF) && \
	    $(PYTHON_EXE) scripts/same_layout.py $(FLAT_SIGNOFF_DIR)/ids_top/report.json $(MEASURE_TOP_DEF) || exit 1; \
	    echo "measure: flat timing of $(TOP_DIR)/$(MEASURE_TOP_STAGE).v with the sign-off runs' parasitics in $(FLAT_SIGNOFF_DIR)"; \
	else \
	    echo "measure: flat timing of $(TOP_DIR)/$(MEASURE_TOP_STAGE).v with $(MEASURE_TOP_SPEF)"; \
	fi
	@status=0; $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k -j $(MEASURE_FLAT_JOBS) $(FLAT_SESSIONS:%=measure-flat-%) || status=1; \
	for session in $(FLAT_SESSIONS); do \
	    if grep -q -E "^FLAT (PASS|FAIL)" $(MEASURE_DIR)/flat/$$session.rpt 2>/dev/null; then \
	        grep -E "^FLAT (PASS|FAIL)" $(MEASURE_DIR)/flat/$$session.rpt | sed "s/^/$$session: /"; \
	    else \
	        echo "$$session: FLAT FAIL no result, see $(MEASURE_DIR)/flat/$$session.log"; status=1; \
	    fi; \
	done; \
	exit $$status

# Each script on a bad input: a case passes only when the script fails on it, with the line
# that names the miss. The bad inputs are small hand-written DEFs and copies of the flow's files
# changed by tests/measure/bad_inputs.py.
SELFTEST_DIR = $(MEASURE_DIR)/selftest

define expect_failure
	@mkdir -p $(SELFTEST_DIR)
	@if $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	    echo "selftest $(1): FAIL, the script passed a bad input"; exit 1; \
	elif grep -q -E '$(3)' $(SELFTEST_DIR)/$(1).log; then \
	    echo "selftest $(1): PASS, $$(grep -m1 -E '$(3)' $(SELFTEST_DIR)/$(1).log)"; \
	else \
	    echo "selftest $(1): FAIL, the script failed without the line '$(3)'"; exit 1; \
	fi
endef

SELFTEST_CASES = hold hold-empty mix mix-empty flat-lanes flat-parasitics same-layout drc-macros
.PHONY: $(SELFTEST_CASES:%=measure-selftest-%)

measure-selftest: $(SELFTEST_CASES:%=measure-selftest-%)

# two hold buffers between a lane input and its register, in a lane of five cells
measure-selftest-hold:
	$(call expect_failure,hold,PLATFORM_DIR=$(PLATFORM_DIR) HOLD_LEVEL=lane HOLD_DEF=tests/measure/hold_on_lane_pin.def HOLD_LEFS= \
	    HOLD_REPORT=$(SELFTEST_DIR)/hold.rpt $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl,HOLD FAIL hold buffers 2 cells)
	@grep -q -E "lane boundary: +2 cells" $(SELFTEST_DIR)/hold.log || { echo "selftest hold: FAIL, the buffers are not counted at the lane boundary"; exit 1; }

measure-selftest-hold-empty:
	$(call expect_failure,hold-empty,PLATFORM_DIR=$(PLATFORM_DIR) HOLD_LEVEL=lane HOLD_DEF=tests/measure/empty.def HOLD_LEFS= \
	    HOLD_REPORT=$(SELFTEST_DIR)/hold-empty.rpt $(OPENROAD_SCRIPT) scripts/hold_buffers.tcl,HOLD FAIL no standard cell)

# two SLVT cells of four, beside fill and a tap that would dilute the share if they were counted
measure-selftest-mix:
	$(call expect_failure,mix,PLATFORM_DIR=$(PLATFORM_DIR) MIX_DEF=tests/measure/slvt_cells.def MIX_LEFS= \
	    MIX_REPORT=$(SELFTEST_DIR)/mix.rpt $(OPENROAD_SCRIPT) scripts/cell_mix.tcl,MIX FAIL SLVT 2 of 4 cells)

measure-selftest-mix-empty:
	$(call expect_failure,mix-empty,PLATFORM_DIR=$(PLATFORM_DIR) MIX_DEF=tests/measure/empty.def MIX_LEFS= \
	    MIX_REPORT=$(SELFTEST_DIR)/mix-empty.rpt $(OPENROAD_SCRIPT) scripts/cell_mix.tcl,MIX FAIL no standard cell)

# the top's netlist without lane 7
measure-selftest-flat-lanes:
	@mkdir -p $(SELFTEST_DIR)
	python3 tests/measure/bad_inputs.py drop-lane $(TOP_DIR)/$(MEASURE_TOP_STAGE).v $(SELFTEST_DIR)/seven_lanes.v --lane 7
	$(call expect_failure,flat-lanes,$(FLAT_ENV) FLAT_TOP_NETLIST=$(SELFTEST_DIR)/seven_lanes.v FLAT_CORNER=ss FLAT_MODE=func \
	    FLAT_REPORT=$(SELFTEST_DIR)/flat-lanes.rpt $(FLAT_RUN),FLAT FAIL 7 lane instances)

# every lane wire at four times its extracted capacitance, at the slow corner in func
measure-selftest-flat-parasitics:
	@mkdir -p $(SELFTEST_DIR)
	python3 tests/measure/bad_inputs.py scale-spef $(LANE_DIR)/$(MEASURE_LANE_STAGE).spef $(SELFTEST_DIR)/heavy_lane.spef --factor 4
	$(call expect_failure,flat-parasitics,$(FLAT_ENV) FLAT_LANE_SPEF=$(SELFTEST_DIR)/heavy_lane.spef FLAT_CORNER=ss FLAT_MODE=func \
	    FLAT_REPORT=$(SELFTEST_DIR)/flat-parasitics.rpt $(FLAT_RUN),FLAT FAIL clk_core skew over the block)

# a sign-off report that judged another lane DEF than the present one: flat timing must not read
# its parasitics
measure-selftest-same-layout:
	@mkdir -p $(SELFTEST_DIR)
	printf '{"inputs": {"%s": "%064d"}}\n' $(MEASURE_LANE_DEF) 0 > $(SELFTEST_DIR)/other_layout.json
	$(call expect_failure,same-layout,$(PYTHON_EXE) scripts/same_layout.py $(SELFTEST_DIR)/other_layout.json \
	    $(MEASURE_LANE_DEF),LAYOUT FAIL .* judged another)

# The top's drc markers against the kit's SRAM footprints inside the lanes, the stand-in for
# ids_top:drc in signoff/pending (see scripts/drc_kit_macros.py). It reads the top's last
# sign-off run in $(DRC_RUN).
DRC_RUN ?= $(BUILD)/signoff/ids_top
DRC_LEFS = $(LANE_LEFS) $(LANE_DIR)/ids_lane.lef
.PHONY: measure-drc-macros
measure-drc-macros:
	@mkdir -p $(MEASURE_DIR)
	python3 scripts/drc_kit_macros.py $(DRC_RUN)/report.json $(DRC_RUN)/drc/violations.txt $(MEASURE_TOP_DEF) $(MEASURE_LANE_DEF) \
	    --lef $(DRC_LEFS) --report $(MEASURE_DIR)/drc_macros.rpt

# one marker inside lane 0's input FIFO macro and one in the strip, under a failing rule
measure-selftest-drc-macros:
	$(call expect_failure,drc-macros,python3 scripts/drc_kit_macros.py tests/measure/drc_report.json tests/measure/drc_outside.txt \
	    $(MEASURE_TOP_DEF) $(MEASURE_LANE_DEF) --lef $(DRC_LEFS),DRC FAIL 1 markers outside)
