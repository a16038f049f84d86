# Ollerton-ECA build

SIGNOFF_CONFIG := signoff/ollerton_eca.toml
ECO_SIGNOFF_CONFIG := signoff/ollerton_eca_eco.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
export TMPDIR := /tmp

include flow/flow.mk
include eco/eco.mk
include flow/close.mk
include handoff/handoff.mk

.PHONY: all test ci model-test unit-test bench mutants coverage xcheck floorplan-test scan-shift check-layout signoff signoff-base signoff-eco release clean

all: test

# Reference model against a double-precision solve
model-test:
	python3 model/test_model.py

# Solver alone against the model, bit for bit, and the command and status crossing at a reset of either domain
unit-test:
	tests/unit/run_solver.sh
	tests/unit/run_ctl_cdc.sh

# Lock, design description and every testbench run. The runs beyond the
# twelve that design.json may hold, and the meeting-request testbench, are
# extra benches, which sign-off's bench check leaves to coverage and
# mutants, so they run here as well.
bench:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench
	tests/run_bench.sh start_launch swap_delay reset_solve
	tests/run_meet_bench.sh

mutants:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) --only coverage --out $(SIGNOFF_OUT)/coverage

# Everything that runs on the sources
test: model-test unit-test bench coverage mutants

# No control output unknown after reset, on the synthesized netlist
xcheck: flow-synth
	tests/xcheck/run_xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

# The floorplan check on a die of neither outline, a feed point off the die, and the 46% rule missed or unlisted
floorplan-test: flow-place
	FLOW_THREADS=$(FLOW_THREADS) tests/floorplan/run_bad_inputs.sh $(FLOW_RESULTS)/3_place.odb

# Continuous integration: the sources, then the flow through placement
ci: test xcheck flow-ci floorplan-test

# Scan shift through every chain of the base level's final netlist
scan-shift:
	tests/scan/run_scan_shift.sh $(BASE_RESULTS)/6_final.v

# Utilization, hold buffers, port-register skew and insertion delay of the base level's final database
check-layout:
	CHECK_DB=$(BASE_RESULTS)/6_final.odb CHECK_OUT=build/own_checks \
	    openroad -threads $(FLOW_THREADS) -no_init -exit flow/check_layout.tcl

# The base level from the sources to GDS and its closure stage, the own checks, then its whole sign-off run.
# Every own check runs even when an earlier one fails, and the target fails if any did. The closure stage's
# checks (flow/close.mk) hold the layout check on its extracted parasitics.
signoff-base: flow-final
	$(MAKE) --no-print-directory close
	status=0; \
	$(MAKE) --no-print-directory close-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	tests/xcheck/run_xcheck.sh $(BASE_RESULTS)/6_final.v || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# The ECO level from the base's routed database, its own checks, then its whole sign-off run
signoff-eco: $(ECO_BASE_DB)
	status=0; \
	$(MAKE) --no-print-directory eco || exit 1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	tests/scan/run_scan_shift.sh $(ECO_RESULTS)/6_final.v || status=1; \
	tests/xcheck/run_xcheck.sh $(ECO_RESULTS)/6_final.v || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --record || status=1; \
	exit $$status

# Both levels, the ECO after the base, even when the base's checks fail
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# The release bars on both levels: nothing may be open
release:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --release || status=1; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_VARS) -j $(SIGNOFF_JOBS) --release || status=1; \
	exit $$status

clean:
	rm -rf build/*
