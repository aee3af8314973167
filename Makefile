# -----------------------------------------------------------------------------
# Makefile : build, test and sign-off of Midships-SVD
# -----------------------------------------------------------------------------
SHELL     := /bin/bash
PYTHON    ?= python3
SIGNOFF   ?= signoff
JOBS      ?= 8

.PHONY: all ci lint model cases bench bench-node mutants early signoff clean

all: node-place top-place

# -----------------------------------------------------------------------------
# Source checks
# -----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall --top-module svd_top \
	  $$($(PYTHON) flow/common/design_files.py design.json) \
	  tb/models/fakeregfile_128x64.sv

model:
	$(PYTHON) model/test_model.py

cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# -----------------------------------------------------------------------------
# Function sign-off groups
# -----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --only lock,design,bench --out build/signoff/svd_top.bench

bench-node:
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) --only lock,design,bench --out build/signoff/svd_node.bench

mutants:
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --only mutants --out build/signoff/svd_top.mutants

# -----------------------------------------------------------------------------
# Implementation
# -----------------------------------------------------------------------------
include flow/flow.mk

early: node-place top-synth
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) --early $(NODE_PLACED_ODB) --out build/signoff/svd_node.early
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --early $(TOP_EARLY_INPUT) --out build/signoff/svd_top.early

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------
ci: model cases bench bench-node mutants node-place check-floorplan early

signoff: node-final top-final
	$(SIGNOFF) run signoff/svd_node.toml -j $(JOBS) --out build/signoff/svd_node
	$(SIGNOFF) run signoff/svd_top.toml -j $(JOBS) --out build/signoff/svd_top

clean:
	rm -rf build/*
