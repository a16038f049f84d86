# Ollerton-ECA physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/ollerton_eca/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/ollerton_eca/base
FLOW_LOGS := $(FLOW_WORK)/logs/sky130hd/ollerton_eca/base
FLOW_THREADS ?= 4
# The base level's final database: the flow's routed database after the closure stage (flow/close.mk)
BASE_RESULTS := $(FLOW_WORK)/results/sky130hd/ollerton_eca/close

# Outline, as flow/config.mk selects it; sign-off and the own checks read the feed points and include of the same one
export ECA_OUTLINE ?= derivative
ifeq ($(filter $(ECA_OUTLINE),derivative spec),)
$(error ECA_OUTLINE is $(ECA_OUTLINE): derivative or spec)
endif
SIGNOFF_VARS = -D outline=$(ECA_OUTLINE)
ORFS = mkdir -p $(FLOW_WORK) && cd $(FLOW_WORK) && TMPDIR=/tmp $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS)

.PHONY: flow-views flow-synth flow-outline flow-floorplan flow-power-sources flow-place flow-place-report flow-supply flow-checks flow-early flow-ci flow-clean \
    flow-cts flow-grt flow-route flow-final flow-attempt-report flow-traffic flow-tracks grid-em

flow-views:
	python3 flow/make_views.py build/views

flow-synth: flow-views
	$(ORFS) synth
	python3 flow/unit_cells.py $(FLOW_REPORTS)/synth_stat.txt | tee $(FLOW_REPORTS)/unit_cells.txt

# Derive the outline and macro grid from the frozen netlist; commit flow/outline_$(ECA_OUTLINE).mk with the netlist's freeze.
# OUTLINE_ARGS may give --solver-cells N to plan with an estimate before the netlist exists, and --adjustments
# or --grid-share to score with other track figures.
flow-outline: flow-synth
	python3 flow/outline.py $(FLOW_REPORTS)/synth_stat.txt $(OUTLINE_ARGS) --write flow/outline_$(ECA_OUTLINE).mk --rst $(FLOW_REPORTS)/channel_plan.rst \
	    --channels $(FLOW_REPORTS)

flow-floorplan: flow-synth
	$(ORFS) floorplan

# Write sign-off's feed points for the outline from the floorplan's strap ends; commit them with the outline
flow-power-sources: flow-floorplan
	python3 flow/power_sources.py $(FLOW_REPORTS)/power_sources.csv flow/outline_$(ECA_OUTLINE).mk \
	    signoff/ollerton_eca.power.$(ECA_OUTLINE).toml

flow-place: flow-floorplan
	$(ORFS) place

flow-place-report: flow-place
	PLACE_REPORT_DB=$(FLOW_RESULTS)/3_place.odb PLACE_REPORT_DIR=$(FLOW_REPORTS)/place \
	    openroad -threads $(FLOW_THREADS) -no_init -exit flow/place_report.tcl

# Judge an attempt at the global route after the tree and repair, from the build's results as they stand
ATTEMPT_LOG ?= $(FLOW_LOGS)/5_1_grt.log
ATTEMPT_CONGESTION ?= $(FLOW_REPORTS)/congestion.rpt
ATTEMPT_DIR ?= $(FLOW_REPORTS)/attempt
flow-attempt-report:
	ATTEMPT_RESULTS=$(FLOW_RESULTS) ATTEMPT_LOG=$(ATTEMPT_LOG) ATTEMPT_CONGESTION=$(ATTEMPT_CONGESTION) \
	    ATTEMPT_DIR=$(ATTEMPT_DIR) openroad -threads $(FLOW_THREADS) -no_init -exit flow/attempt_report.tcl

# Name the signal groups across each channel and over the macros, from a global route and its attempt report
TRAFFIC_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
TRAFFIC_ATTEMPT ?= $(ATTEMPT_DIR)
TRAFFIC_DIR ?= $(FLOW_REPORTS)/traffic
flow-traffic:
	TRAFFIC_DB=$(TRAFFIC_DB) TRAFFIC_ATTEMPT=$(TRAFFIC_ATTEMPT) TRAFFIC_DIR=$(TRAFFIC_DIR) \
	    openroad -threads $(FLOW_THREADS) -python -no_init -exit flow/crossing_groups.py

# Check that every SRAM supply bar has vias to the grid of its net
flow-supply: flow-floorplan
	SUPPLY_DB=$(FLOW_RESULTS)/2_floorplan.odb openroad -threads $(FLOW_THREADS) -no_init -exit flow/check_supply.tcl

flow-checks: flow-place
	openroad -threads $(FLOW_THREADS) -no_init -exit flow/check_placed.tcl
	SUPPLY_DB=$(FLOW_RESULTS)/3_place.odb openroad -threads $(FLOW_THREADS) -no_init -exit flow/check_supply.tcl
	openroad -python -exit flow/check_targets.py

flow-early: flow-place
	signoff run signoff/ollerton_eca.toml $(SIGNOFF_VARS) --early $(FLOW_RESULTS)/3_place.odb

flow-ci: flow-checks flow-early

# Via4 current on the SRAM supply bars of a routed database, with sign-off's power of each instance
GRID_EM_DB ?= $(BASE_RESULTS)/6_final.odb
GRID_EM_OUT ?= build/grid_em
GRID_EM_POWER ?= $(SIGNOFF_OUT)/ollerton_eca/power/instances.tsv
grid-em:
	python3 flow/grid_em.py $(GRID_EM_DB) $(GRID_EM_OUT) --power $(GRID_EM_POWER) --threads $(FLOW_THREADS) $(GRID_EM_ARGS)

flow-cts: flow-place
	$(ORFS) cts

# Stop after global route, which judges an arrangement after the clock tree and repair
flow-grt: flow-cts
	$(ORFS) grt

flow-route: flow-cts
	$(ORFS) route

flow-final: flow-route
	$(ORFS) finish

# Track capacity trial: cut a window from the tree database and route it at each set of layer adjustments.
# It reads the guides of the flow's global route. TRACK_SETS holds sets in braces, and with TRACK_DETAIL=1 the
# last set is also routed in detail and its track use reported.
TRACK_WORK := $(FLOW_WORK)/tracks
TRACK_NAME ?= h1
TRACK_WINDOW ?= 962.32 1042.14 1505.12 1123.36
TRACK_SHARE ?= 1
TRACK_SETS ?= {0.25 0.20 0.10 0.10} {0.6 0.45 0.2 0.15}
TRACK_DETAIL ?= 0
TRACK_CONGESTION ?= 0

flow-tracks:
	mkdir -p $(TRACK_WORK)
	TRACK_SOURCE=$(FLOW_RESULTS)/4_cts.odb TRACK_GUIDES=$(FLOW_RESULTS)/route.guide TRACK_WINDOW="$(TRACK_WINDOW)" \
	    TRACK_SHARE=$(TRACK_SHARE) TRACK_OUTPUT=$(TRACK_WORK)/$(TRACK_NAME).odb openroad -python -exit flow/track_window.py
	TRACK_DB=$(TRACK_WORK)/$(TRACK_NAME).odb TRACK_SETS="$(TRACK_SETS)" TRACK_DETAIL=$(TRACK_DETAIL) \
	    TRACK_CONGESTION=$(TRACK_CONGESTION) TRACK_DIR=$(TRACK_WORK)/$(TRACK_NAME) TRACK_THREADS=$(FLOW_THREADS) \
	    openroad -no_init -exit flow/track_trial.tcl
	if [ "$(TRACK_DETAIL)" = 1 ]; then \
	    TRACK_ROUTED=$(TRACK_WORK)/$(TRACK_NAME)/routed.odb openroad -python -exit flow/track_use.py; fi

flow-clean:
	rm -rf $(FLOW_WORK)
