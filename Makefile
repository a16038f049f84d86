# Ollerton-ECA build

SIGNOFF_CONFIG := signoff/ollerton_eca.toml
SIGNOFF_OUT := build/signoff
export TMPDIR := /tmp

include flow/flow.mk

.PHONY: all test ci model-test unit-test bench mutants coverage early signoff clean

all: test

# Reference model against a double-precision solve
model-test:
	python3 model/test_model.py

# Solver alone against the model, bit for bit
unit-test:
	tests/unit/run_solver.sh

# Lock, design description and every testbench run
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

# Everything that runs on the sources
test: model-test unit-test bench mutants

# Continuous integration: the sources, then the flow through placement
ci: test flow-ci

clean:
	rm -rf build/*
