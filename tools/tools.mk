# synthesis, placement and routing, simulation and equivalence commands
SYNTH_TOOL   ?= gatesyn
PNR_TOOL     ?= laypnr
SIM_TOOL     ?= poppy
EQUIV_TOOL   ?= eqcheck

THREADS      ?= 8
SYNTH_EFFORT ?= medium

# synthesis: tools/synth.tcl reads its settings from the environment
# (SYNTH_TOP SYNTH_OUT SYNTH_SDC SYNTH_SOURCES SYNTH_BLACKBOX SYNTH_MACROS SYNTH_KEEP SYNTH_INCLUDE SYNTH_DEFINES)
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
    $(SYNTH_TOOL) --run-record $(1)/synth.run.json tools/synth.tcl > $(1)/synth.log 2>&1

# layout: one script a stage, a log and a run record beside the database; the record judges
# only the checks named for the stage (slack is reported, and judged from the clock tree on)
PNR_RUN = PNR_STAGE_SCRIPT=$(2) PNR_CHECKS="$(3)" \
    $(PNR_TOOL) -exit -no_splash -threads $(THREADS) -log $(1).log --run-record $(1).run.json tools/pnr_stage.tcl

PNR_VERSION   = $(shell $(PNR_TOOL) -version 2>/dev/null)
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# summary lines of a synthesis log: cell count and the timing estimate
SYNTH_SUMMARY = grep -E "FLOW-040|PROOF-001" $(1)/synth.log

# the tools of the machine, which no package provides
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) signoff; do \
	    command -v $$tool >/dev/null 2>&1 || { echo "ci: $$tool is not installed"; exit 1; }; \
	done

# four-state simulation of a file list and a bench top, kit cells without timing
SIM_RUN = $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --threads 2
