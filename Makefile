# Cuneo-IDS build: synthesis, floorplan, placement, clock trees and routing of ids_lane and
# ids_top, the lane's views and GDS, and the early sign-off checks. The tools' own commands
# stand in tools/tools.mk (see tools/README.rst).

include tools/tools.mk
.DEFAULT_GOAL := all

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD        ?= build

COMMON_RTL  = $(sort $(wildcard rtl/common/*.sv))
LANE_RTL    = $(COMMON_RTL) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL     = $(LANE_RTL) $(sort $(wildcard rtl/top/*.sv))

LANE_MACROS = fakeram7_128x64 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64
TOP_MACROS  = fakeregfile_128x64

# the field fetch keeps five YC lines of one block column (4,800 bits) in flops
LANE_MEMORY_BITS = 8192
TOP_MEMORY_BITS  = 4096

LANE_DIR = $(BUILD)/ids_lane
TOP_DIR  = $(BUILD)/ids_top

FLOW_COMMON = flow/common.tcl flow/scan_swap.tcl

.PHONY: all synth-lane synth-top floorplan-lane floorplan-top place-lane place-top \
        cts-lane global-route-lane route-lane views-lane gds-lane clocks-lane cts-top global-route-top route-top \
        handoff handoff-lane handoff-top handoff-reports signoff \
        pictures early-lane early-top function-lane function-top lane top ci model clean FORCE
.DELETE_ON_ERROR:

all: lane top

# A stamp holds the hash of a stage's inputs: the upstream stamp, the files and the settings.
# It is rewritten only when that hash changes, so a stage reruns on a change of content.
define stamp
	@mkdir -p $(dir $@)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# synthesis
SYNTH_ENV = SYNTH_OUT=$(1) SYNTH_TOP=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES="$(4)" SYNTH_BLACKBOX="$(5)" \
    SYNTH_MACROS="$(6)" SYNTH_KEEP="$(7)" SYNTH_MEMORY_MAX_BITS=$(8) SYNTH_INCLUDE="" SYNTH_DEFINES="" SYNTH_PARAMETERS="$(9)"

$(LANE_DIR)/synth.stamp: FORCE
	$(call stamp,$(LANE_RTL) constraints/ids_lane_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT) $(LANE_MACROS) $(LANE_MEMORY_BITS))

$(LANE_DIR)/synth.v: $(LANE_DIR)/synth.stamp
	@echo "synthesis: $@"; $(call SYNTH_ENV,$(LANE_DIR),ids_lane,constraints/ids_lane_func.sdc,$(LANE_RTL),,$(LANE_MACROS),,$(LANE_MEMORY_BITS)) \
	    $(call SYNTH_RUN,$(LANE_DIR)) || { tail -20 $(LANE_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(LANE_DIR))

$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) constraints/ids_top_func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_EFFORT) $(TOP_MACROS) $(TOP_MEMORY_BITS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@echo "synthesis: $@"; $(call SYNTH_ENV,$(TOP_DIR),ids_top,constraints/ids_top_func.sdc,$(TOP_RTL),ids_lane,$(TOP_MACROS),,$(TOP_MEMORY_BITS)) \
	    $(call SYNTH_RUN,$(TOP_DIR)) || { tail -20 $(TOP_DIR)/synth.log; exit 1; }
	@$(call SYNTH_SUMMARY,$(TOP_DIR))

synth-lane: $(LANE_DIR)/synth.v
synth-top: $(TOP_DIR)/synth.v

# layout
# A stage from the clock tree on that fails its checks passes where signoff/pending lists every
# check that its run record shows failing (scripts/pending_gate.py), and the flow goes on.
stage_gate = python3 scripts/pending_gate.py $(1) $(basename $@).run.json

# checks named by each stage's run; they count among its stamp's settings, so that a stage
# whose checks change runs again and its record judges them
FLOORPLAN_CHECKS = power_grid
LANE_PLACE_CHECKS = placement power_grid timed
TOP_PLACE_CHECKS = placement power_grid
CTS_CHECKS = placement power_grid clocked timed setup hold
GLOBAL_ROUTE_CHECKS = $(CTS_CHECKS) antennas
DETAIL_ROUTE_CHECKS = $(CTS_CHECKS) routed route_violations antennas

LAYOUT_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(2) RESULTS_DIR=$(1) REPORTS_DIR=$(1) \
    SDC_FILE=constraints/$(2)_func.sdc SHIFT_SDC_FILE=constraints/$(2)_shift.sdc SYNTH_NETLIST_FILES=$(1)/synth.v \
    ADDITIONAL_LEFS="$(3)" ADDITIONAL_LIBS="$(4)" CORNER_LIBS="$(5)"
LANE_LEFS = $(LANE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
LANE_LIBS = $(LANE_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
TOP_LEFS  = $(TOP_MACROS:%=$(PLATFORM_DIR)/lef/%.lef) $(LANE_DIR)/ids_lane.lef
TOP_LIBS  = $(TOP_MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
LANE_LAYOUT = $(call LAYOUT_ENV,$(LANE_DIR),ids_lane,$(LANE_LEFS),$(LANE_LIBS))
TOP_LAYOUT  = $(call LAYOUT_ENV,$(TOP_DIR),ids_top,$(TOP_LEFS),$(TOP_LIBS),$(LANE_DIR)/ids_lane_%.lib)

$(LANE_DIR)/floorplan.stamp: $(LANE_DIR)/synth.stamp FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/lane/settings.tcl flow/lane/floorplan.tcl flow/lane/pdn.tcl,$(FLOORPLAN_CHECKS))

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/floorplan.stamp $(LANE_DIR)/synth.v
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/floorplan,flow/lane/floorplan.tcl,$(FLOORPLAN_CHECKS)) > /dev/null || { tail -5 $(basename $@).log; exit 1; }

$(LANE_DIR)/place.stamp: $(LANE_DIR)/floorplan.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/scan_stitch.tcl flow/lane/settings.tcl flow/lane/place.tcl,$(LANE_PLACE_CHECKS))

$(LANE_DIR)/place.odb: $(LANE_DIR)/place.stamp $(LANE_DIR)/floorplan.odb
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/place,flow/lane/place.tcl,$(LANE_PLACE_CHECKS)) > /dev/null || { tail -5 $(basename $@).log; exit 1; }
	@cat $(LANE_DIR)/place.summary.rpt

$(LANE_DIR)/cts.stamp: $(LANE_DIR)/place.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/clocking.tcl flow/lane/settings.tcl flow/lane/cts.tcl,$(CTS_CHECKS))

$(LANE_DIR)/cts.odb: $(LANE_DIR)/cts.stamp $(LANE_DIR)/place.odb
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/cts,flow/lane/cts.tcl,$(CTS_CHECKS)) > /dev/null || $(call stage_gate,ids_lane) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(LANE_DIR)/cts.summary.rpt

$(LANE_DIR)/global_route.stamp: $(LANE_DIR)/cts.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/lane/settings.tcl flow/lane/global_route.tcl,$(GLOBAL_ROUTE_CHECKS))

$(LANE_DIR)/global_route.odb: $(LANE_DIR)/global_route.stamp $(LANE_DIR)/cts.odb
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/global_route,flow/lane/global_route.tcl,$(GLOBAL_ROUTE_CHECKS)) > /dev/null || $(call stage_gate,ids_lane) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(LANE_DIR)/global_route.summary.rpt

$(LANE_DIR)/detail_route.stamp: $(LANE_DIR)/global_route.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/lane/settings.tcl flow/lane/detail_route.tcl,$(DETAIL_ROUTE_CHECKS))

$(LANE_DIR)/detail_route.odb: $(LANE_DIR)/detail_route.stamp $(LANE_DIR)/global_route.odb
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/detail_route,flow/lane/detail_route.tcl,$(DETAIL_ROUTE_CHECKS)) > /dev/null || $(call stage_gate,ids_lane) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(LANE_DIR)/detail_route.summary.rpt

$(LANE_DIR)/ids_lane.lef: $(LANE_DIR)/detail_route.odb
	@echo "layout: $@"; $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/abstract,flow/abstract.tcl,placement) > /dev/null || { tail -5 $(basename $@).log; exit 1; }

# timing views of the routed lane, one corner a session
CORNERS = ss tt ff
LANE_VIEWS = $(CORNERS:%=$(LANE_DIR)/ids_lane_%.lib)

$(LANE_DIR)/ids_lane_%.lib: $(LANE_DIR)/detail_route.odb flow/views.tcl
	@echo "layout: $@"; VIEW_CORNER=$* $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/view_$*,flow/views.tcl,) > /dev/null || { tail -5 $(LANE_DIR)/view_$*.log; exit 1; }

# GDS: the routed DEF with the cells' layouts; the SRAM macros have none and stay as outlines
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_DIR)/ids_lane.gds: $(LANE_DIR)/detail_route.odb flow/stream.py
	@echo "stream: $@"; PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(CELL_LEFS) $(LANE_LEFS)" GDS_FILES="$(CELL_GDS)" GDS_ALLOW_EMPTY='fake.*' \
	    klayout -zz -r flow/stream.py -rd def_file=$(LANE_DIR)/detail_route.def -rd top=ids_lane -rd out_file=$@ > $(LANE_DIR)/stream.log 2>&1 || { tail -5 $(LANE_DIR)/stream.log; exit 1; }

# floorplan pictures of the routed levels for the documents, drawn by scripts/floorplan_picture.py
# and committed; the Python needs the klayout module
PYTHON_EXE ?= python3
PICTURE = $(PYTHON_EXE) scripts/floorplan_picture.py $(1) --lef $(CELL_LEFS) $(2) --out $(3) --width $(4) > $(dir $(1))$(notdir $(basename $(3))).log 2>&1 \
    || { tail -5 $(dir $(1))$(notdir $(basename $(3))).log; exit 1; }

doc/lane_layout.png: $(LANE_DIR)/detail_route.odb scripts/floorplan_picture.py
	$(call PICTURE,$(LANE_DIR)/detail_route.def,$(LANE_LEFS),$@,1100)

doc/top_layout.png: $(TOP_DIR)/detail_route.odb $(LANE_DIR)/ids_lane.lef scripts/floorplan_picture.py
	$(call PICTURE,$(TOP_DIR)/detail_route.def,$(TOP_LEFS),$@,2000)

doc/top_small.png: $(TOP_DIR)/detail_route.odb $(LANE_DIR)/ids_lane.lef scripts/floorplan_picture.py
	$(call PICTURE,$(TOP_DIR)/detail_route.def,$(TOP_LEFS),$@,800)

pictures: doc/lane_layout.png doc/top_layout.png doc/top_small.png

# clock insertion and skew of the routed lane against its budgets, at every corner and mode
clocks-lane: $(LANE_DIR)/detail_route.odb
	CLOCK_STAGE=detail_route CLOCK_MODE=func $(LANE_LAYOUT) $(call PNR_RUN,$(LANE_DIR)/clocks_func,flow/lane/clocks.tcl,) > /dev/null; \
	    func=$$?; cat $(LANE_DIR)/detail_route.clocks.func.rpt; \
	CLOCK_STAGE=detail_route CLOCK_MODE=shift $(call LAYOUT_ENV,$(LANE_DIR),ids_lane,$(LANE_LEFS),$(LANE_LIBS)) SDC_FILE=constraints/ids_lane_shift.sdc \
	    $(call PNR_RUN,$(LANE_DIR)/clocks_shift,flow/lane/clocks.tcl,) > /dev/null; \
	    shift=$$?; cat $(LANE_DIR)/detail_route.clocks.shift.rpt; \
	test $$func -eq 0 -a $$shift -eq 0

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.stamp $(LANE_DIR)/place.stamp FORCE
	$(call stamp,$(TOP_DIR)/synth.stamp $(LANE_DIR)/place.stamp $(FLOW_COMMON) flow/top/settings.tcl flow/top/floorplan.tcl flow/top/pdn.tcl,$(FLOORPLAN_CHECKS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp $(TOP_DIR)/synth.v $(LANE_DIR)/ids_lane.lef $(LANE_VIEWS)
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/floorplan,flow/top/floorplan.tcl,$(FLOORPLAN_CHECKS)) > /dev/null || { tail -5 $(basename $@).log; exit 1; }

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/scan_stitch.tcl flow/top/settings.tcl flow/top/place.tcl,$(TOP_PLACE_CHECKS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp $(TOP_DIR)/floorplan.odb
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/place,flow/top/place.tcl,$(TOP_PLACE_CHECKS)) > /dev/null || { tail -5 $(basename $@).log; exit 1; }
	@cat $(TOP_DIR)/place.summary.rpt

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/clocking.tcl flow/top/settings.tcl flow/top/cts.tcl,$(CTS_CHECKS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp $(TOP_DIR)/place.odb
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/cts,flow/top/cts.tcl,$(CTS_CHECKS)) > /dev/null || $(call stage_gate,ids_top) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(TOP_DIR)/cts.summary.rpt

$(TOP_DIR)/global_route.stamp: $(TOP_DIR)/cts.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/top/settings.tcl flow/top/global_route.tcl,$(GLOBAL_ROUTE_CHECKS))

$(TOP_DIR)/global_route.odb: $(TOP_DIR)/global_route.stamp $(TOP_DIR)/cts.odb
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/global_route,flow/top/global_route.tcl,$(GLOBAL_ROUTE_CHECKS)) > /dev/null || $(call stage_gate,ids_top) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(TOP_DIR)/global_route.summary.rpt

$(TOP_DIR)/detail_route.stamp: $(TOP_DIR)/global_route.stamp FORCE
	$(call stamp,$< flow/common.tcl flow/top/settings.tcl flow/top/detail_route.tcl,$(DETAIL_ROUTE_CHECKS))

$(TOP_DIR)/detail_route.odb: $(TOP_DIR)/detail_route.stamp $(TOP_DIR)/global_route.odb
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/detail_route,flow/top/detail_route.tcl,$(DETAIL_ROUTE_CHECKS)) > /dev/null || $(call stage_gate,ids_top) || { tail -5 $(basename $@).log; exit 1; }
	@cat $(TOP_DIR)/detail_route.summary.rpt

# the top's abstract, views and GDS, for its integrators; the lanes' layouts are merged in
TOP_VIEWS = $(CORNERS:%=$(TOP_DIR)/ids_top_%.lib)

$(TOP_DIR)/ids_top.lef: $(TOP_DIR)/detail_route.odb flow/abstract.tcl
	@echo "layout: $@"; $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/abstract,flow/abstract.tcl,placement) > /dev/null || { tail -5 $(basename $@).log; exit 1; }

$(TOP_DIR)/ids_top_%.lib: $(TOP_DIR)/detail_route.odb flow/views.tcl
	@echo "layout: $@"; VIEW_CORNER=$* $(TOP_LAYOUT) $(call PNR_RUN,$(TOP_DIR)/view_$*,flow/views.tcl,) > /dev/null || { tail -5 $(TOP_DIR)/view_$*.log; exit 1; }

$(TOP_DIR)/ids_top.gds: $(TOP_DIR)/detail_route.odb $(LANE_DIR)/ids_lane.gds flow/stream.py
	@echo "stream: $@"; PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(CELL_LEFS) $(TOP_LEFS)" GDS_FILES="$(CELL_GDS)" BLOCK_GDS_FILES="$(LANE_DIR)/ids_lane.gds" GDS_ALLOW_EMPTY='fake.*' \
	    klayout -zz -r flow/stream.py -rd def_file=$(TOP_DIR)/detail_route.def -rd top=ids_top -rd out_file=$@ > $(TOP_DIR)/stream.log 2>&1 || { tail -5 $(TOP_DIR)/stream.log; exit 1; }

# hand-off views of each level: GDS, abstract, timing views, netlist, parasitics and constraints
HANDOFF = $(BUILD)/handoff
# The kit's extraction rules hold one corner, so the parasitics of every corner are one extraction
# of the routed database, written under each corner's name.
define handoff
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(2)/$(1).gds $(2)/$(1).lef $(CORNERS:%=$(2)/$(1)_%.lib) $(HANDOFF)/$(1)/
	cp $(2)/detail_route.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(2)/detail_route.v $(HANDOFF)/$(1)/$(1).v
	for corner in $(CORNERS); do cp $(2)/detail_route.spef $(HANDOFF)/$(1)/$(1)_$$corner.spef || exit 1; done
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > SHA256SUMS
endef

handoff-lane: $(LANE_DIR)/ids_lane.gds $(LANE_DIR)/ids_lane.lef $(LANE_VIEWS)
	$(call handoff,ids_lane,$(LANE_DIR))

handoff-top: $(TOP_DIR)/ids_top.gds $(TOP_DIR)/ids_top.lef $(TOP_VIEWS)
	$(call handoff,ids_top,$(TOP_DIR))

handoff: handoff-lane handoff-top

# Tables for the hand-off from the measurements and the sign-off runs: timing by mode and corner
# and the clocks from flat timing and each level's report, and hold buffers by cause at each level.
# They need make measure-lane measure-top measure-flat and both sign-off runs first. The timing
# tables are also copied to doc/timing.rst, which is committed from the run of record.
HANDOFF_REPORTS = $(MEASURE_DIR)/ids_lane/hold_buffers.rpt $(MEASURE_DIR)/ids_top/hold_buffers.rpt
handoff-reports:
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/timing_tables.py $(MEASURE_DIR)/flat \
	    --signoff $(BUILD)/signoff/ids_lane/report.json $(BUILD)/signoff/ids_top/report.json --output $(HANDOFF)/timing.rst
	cp $(MEASURE_DIR)/ids_lane/hold_buffers.rpt $(HANDOFF)/ids_lane/hold_buffers.rpt
	cp $(MEASURE_DIR)/ids_top/hold_buffers.rpt $(HANDOFF)/ids_top/hold_buffers.rpt
	cd $(HANDOFF) && sha256sum timing.rst ids_lane/hold_buffers.rpt ids_top/hold_buffers.rpt > SHA256SUMS
	cp $(HANDOFF)/timing.rst doc/timing.rst

floorplan-lane: $(LANE_DIR)/floorplan.odb
floorplan-top: $(TOP_DIR)/floorplan.odb
place-lane: $(LANE_DIR)/place.odb
cts-lane: $(LANE_DIR)/cts.odb
global-route-lane: $(LANE_DIR)/global_route.odb
route-lane: $(LANE_DIR)/detail_route.odb
views-lane: $(LANE_DIR)/ids_lane.lef $(LANE_VIEWS)
gds-lane: $(LANE_DIR)/ids_lane.gds
place-top: $(TOP_DIR)/place.odb
cts-top: $(TOP_DIR)/cts.odb
global-route-top: $(TOP_DIR)/global_route.odb
route-top: $(TOP_DIR)/detail_route.odb
lane: route-lane views-lane gds-lane
top: route-top $(TOP_DIR)/ids_top.gds

# early sign-off: constraints and taps on the placed DEF
early-lane: $(LANE_DIR)/place.odb
	signoff run signoff/ids_lane.toml -D build=$(BUILD) --early $(LANE_DIR)/place.def --out $(BUILD)/signoff/ids_lane.early

early-top: $(TOP_DIR)/place.odb
	signoff run signoff/ids_top.toml -D build=$(BUILD) --early $(TOP_DIR)/place.def --out $(BUILD)/signoff/ids_top.early

# Every level from its sources, sign-off of the lane and then of the top (whose levels check
# reads the lane's run), the project's own measurements and the hand-off tables, then a summary
# of the verdicts, figures and own checks. Each part runs and reports; the target fails if any did.
# SIGNOFF_ARGS passes options to both runs, such as --record to write their figures to
# runs/signoff.csv, or -j.
SIGNOFF_ARGS ?=
signoff:
	@status=0; \
	$(MAKE) --no-print-directory lane top handoff || status=1; \
	signoff run signoff/ids_lane.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/ids_top.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	results=""; \
	for check in $(OWN_CHECKS) handoff-reports; do \
	    if $(MAKE) --no-print-directory $$check; then results="$$results $$check:PASS"; \
	    else results="$$results $$check:FAIL"; status=1; fi; \
	done; \
	$(PYTHON_EXE) scripts/signoff_summary.py --levels $(BUILD)/signoff/ids_lane/report.json \
	    $(BUILD)/signoff/ids_top/report.json --own $$results || status=1; \
	exit $$status

OWN_CHECKS = check-floorplan-lane check-floorplan-top xcheck scan measure-lane measure-top measure-flat \
    equiv-lane equiv-top

# continuous integration: run with make -k, so that every part reports
ci: model-test function-lane function-top coverage-lane coverage-top mutants-lane mutants-top xcheck early-lane early-top \
    check-floorplan-lane check-floorplan-top scan lane-listed route-top-listed equiv-lane equiv-top equiv-selftest \
    measure-selftest gate-selftest bench-misses

function-lane:
	signoff run signoff/ids_lane.toml --only lock,design,bench --out $(BUILD)/signoff/ids_lane.function

function-top:
	signoff run signoff/ids_top.toml --only lock,design,bench --out $(BUILD)/signoff/ids_top.function

# the protocol models have their own include
ifneq ($(wildcard model/murphi/model.mk),)
include model/murphi/model.mk
else
model:
	@echo "model: model/murphi/model.mk is missing"; exit 1
endif

include tests/tests.mk
include tests/misses.mk
include tests/measure.mk
include tests/scan/scan.mk
include tools/equiv.mk

clean:
	rm -rf $(LANE_DIR) $(TOP_DIR)

FORCE:
