# scan shift simulation of the stitched netlists, kit cells without timing

SCAN_DIR          = $(BUILD)/scan
SCAN_RVT_MODELS   = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)) \
                    $(PLATFORM_DIR)/verilog/stdcell/empty.v
SCAN_MACRO_MODELS = $(sort $(wildcard sim/macros/*.v))
SCAN_BENCH        = tests/scan/scan_flush.sv

# the kit has behavioural models for RVT alone; LVT and SLVT cells behave alike under other names
SCAN_VT_MODELS = $(foreach vt,L SL,$(patsubst $(PLATFORM_DIR)/verilog/stdcell/%,$(SCAN_DIR)/cells/$(vt)/%,$(SCAN_RVT_MODELS)))
SCAN_CELL_MODELS = $(SCAN_RVT_MODELS) $(SCAN_VT_MODELS)

$(SCAN_DIR)/cells/L/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCAN_DIR)/cells/SL/%.v: $(PLATFORM_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# the stitched databases of the flow; either can be pointed at another stage or a copy
SCAN_LANE_DB      ?= $(LANE_DIR)/place.odb
SCAN_LANE_NETLIST ?= $(basename $(SCAN_LANE_DB)).v
SCAN_LANE_CHAINS  ?= $(dir $(SCAN_LANE_DB))scan_chains.txt
SCAN_TOP_DB       ?= $(TOP_DIR)/place.odb
SCAN_TOP_NETLIST  ?= $(basename $(SCAN_TOP_DB)).v
SCAN_TOP_CHAINS   ?= $(dir $(SCAN_TOP_DB))scan_chains.txt

# the chain cut in the fault run
SCAN_CUT_CHAIN ?= 3

# file list and chain table of one run: directory, bench, netlists, table options
define scan_prepare
	@mkdir -p $(1)
	python3 tests/scan/scan_chains.py table $(4) --out $(1)/scan_chains.svh
	@printf '%s\n' +incdir+$(1) $(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) $(3) $(SCAN_BENCH) tests/scan/$(2).sv > $(1)/files.f
endef

.PHONY: scan scan-lane scan-lane-cut scan-top

scan: scan-lane scan-lane-cut scan-top

scan-lane: $(SCAN_LANE_DB) $(SCAN_CELL_MODELS)
	$(call scan_prepare,$(SCAN_DIR)/lane_run,ids_lane_scan_tb,$(SCAN_LANE_NETLIST),--chains $(SCAN_LANE_CHAINS) --netlist $(SCAN_LANE_NETLIST))
	$(call SIM_RUN,$(SCAN_DIR)/lane_run/files.f,ids_lane_scan_tb) > $(SCAN_DIR)/lane_run/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/lane_run/sim.log; exit 1; }
	@grep -E "^(chain|scan:)" $(SCAN_DIR)/lane_run/sim.log
	@grep -q "SCAN FLUSH PASS" $(SCAN_DIR)/lane_run/sim.log

# One chain of the lane cut in its middle: the bench must fail on exactly that chain.
scan-lane-cut: $(SCAN_LANE_DB) $(SCAN_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/lane_cut
	python3 tests/scan/scan_chains.py cut --chains $(SCAN_LANE_CHAINS) --netlist $(SCAN_LANE_NETLIST) \
	    --chain $(SCAN_CUT_CHAIN) --out $(SCAN_DIR)/lane_cut/ids_lane.v
	$(call scan_prepare,$(SCAN_DIR)/lane_cut,ids_lane_scan_tb,$(SCAN_DIR)/lane_cut/ids_lane.v,--chains $(SCAN_LANE_CHAINS) --netlist $(SCAN_DIR)/lane_cut/ids_lane.v)
	$(call SIM_RUN,$(SCAN_DIR)/lane_cut/files.f,ids_lane_scan_tb) > $(SCAN_DIR)/lane_cut/sim.log 2>&1; \
	    status=$$?; grep -E "^(chain|scan:)" $(SCAN_DIR)/lane_cut/sim.log; \
	    if [ $$status -eq 0 ]; then echo "scan: the bench passed a cut chain"; exit 1; fi
	@grep -q "^scan: 7 passed, 1 failed" $(SCAN_DIR)/lane_cut/sim.log
	@grep -E "^chain scan_in\[$(SCAN_CUT_CHAIN)\] .* [1-9][0-9]* mismatches" $(SCAN_DIR)/lane_cut/sim.log > /dev/null
	@echo "scan: the cut of chain $(SCAN_CUT_CHAIN) was found"

# the top with the lanes' own netlists: every chain of the block from its scan_in to its scan_out
scan-top: $(SCAN_TOP_DB) $(SCAN_LANE_DB) $(SCAN_CELL_MODELS)
	$(call scan_prepare,$(SCAN_DIR)/top_run,ids_top_scan_tb,$(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST),\
	    --chains $(SCAN_TOP_CHAINS) --netlist $(SCAN_TOP_NETLIST) --lane-chains $(SCAN_LANE_CHAINS) --lane-netlist $(SCAN_LANE_NETLIST) --lanes 8)
	$(call SIM_RUN,$(SCAN_DIR)/top_run/files.f,ids_top_scan_tb) > $(SCAN_DIR)/top_run/sim.log 2>&1 || { tail -20 $(SCAN_DIR)/top_run/sim.log; exit 1; }
	@grep -E "^scan:" $(SCAN_DIR)/top_run/sim.log
	@grep -q "SCAN FLUSH PASS" $(SCAN_DIR)/top_run/sim.log
