# wadena-dcmp: test data, model checks, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

.PHONY: all cases test-model bench bench-lane bench-top early-lane early-top \
        floorplan-check ci signoff clean

all: ci

include mk/flow.mk
include mk/model.mk

# Test data from the reference model
cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q tests

# Lock, design and testbench at each level
bench-top:
	signoff run signoff/dcmp.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dcmp.bench

bench-lane:
	signoff run signoff/dcmp_lane.toml -j $(JOBS) --only lock,design,bench --out build/signoff/dcmp_lane.bench

bench: bench-top bench-lane

# Constraints and taps before routing
early-lane: lane-place
	signoff run signoff/dcmp_lane.toml -j $(JOBS) --early build/flow/dcmp_lane/results/asap7/dcmp_lane/base/3_place.odb

early-top: top-synth
	signoff run signoff/dcmp.toml -j $(JOBS) --early build/flow/dcmp/results/asap7/dcmp/base/1_synth.v

floorplan-check: lane-place
	openroad -python -exit flow/scripts/check_floorplan.py

clean:
	rm -rf build/*
