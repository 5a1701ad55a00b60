# equivalence of each level's last netlist with its RTL; the jobs and scripts are in tools/equiv/

EQUIV_DIR = $(BUILD)/equiv

# the netlists proved; either can be pointed at an earlier stage, such as place.v
EQUIV_LANE_NETLIST ?= $(LANE_DIR)/detail_route.v
EQUIV_TOP_NETLIST  ?= $(TOP_DIR)/detail_route.v

# the slow-corner views that synthesis reads; they also model the kit cells in the RTL
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
    AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))

# level, synthesis folder, netlist, RTL, black boxes, macros, output folder
EQUIV_RUN = EQUIV_TOOL=$(EQUIV_TOOL) SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_THREADS=$(THREADS) EQUIV_TOP=$(1) \
    EQUIV_SYNTH=$(2)/synth.v EQUIV_STAGES=$(2)/stages EQUIV_NETLIST=$(3) EQUIV_SOURCES="$(4)" EQUIV_BLACKBOX="$(5)" \
    EQUIV_LIBERTY="$(EQUIV_CELL_LIBS) $(6:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)" EQUIV_REMOVE_PORTS=scan_out \
    EQUIV_JOB=tools/equiv/$(1).yaml EQUIV_OUT=$(7) bash tools/equiv/check.sh

.PHONY: equiv-lane equiv-top equiv-selftest

# The netlists are read as the flow left them, with no prerequisite: the top's route runs in a
# sub-make under route-top-listed, and a prerequisite here would start it a second time.
equiv-lane:
	@$(call EQUIV_RUN,ids_lane,$(LANE_DIR),$(EQUIV_LANE_NETLIST),$(LANE_RTL),,$(LANE_MACROS),$(EQUIV_DIR)/ids_lane)

equiv-top:
	@$(call EQUIV_RUN,ids_top,$(TOP_DIR),$(EQUIV_TOP_NETLIST),$(TOP_RTL),ids_lane,$(TOP_MACROS),$(EQUIV_DIR)/ids_top)

# one AND2 of the routed lane that feeds memory pins alone becomes a NAND2: the check must answer
# "not equivalent" (exit 1), and no answer (exit 2) fails this target too
equiv-selftest:
	@EQUIV_MUTATE=1 EQUIV_EXPECT=1 \
	    $(call EQUIV_RUN,ids_lane,$(LANE_DIR),$(EQUIV_LANE_NETLIST),$(LANE_RTL),,$(LANE_MACROS),$(EQUIV_DIR)/ids_lane_mutant)
