# wadena-dcmp: test data, model checks, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 4

.PHONY: all cases test-model bench bench-lane bench-top ci ci-bench-top \
        ci-bench-lane clean

all: ci

include mk/flow.mk
include mk/model.mk
include mk/signoff.mk
include mk/check_scan.mk mk/check_power.mk mk/check_timing.mk mk/check_targets.mk mk/check_lanes6.mk mk/workload_seeds.mk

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

# What CI runs at each level: checks that need only the sources
CI_CHECKS = lock,design,bench,coverage,mutants

ci-bench-top:
	signoff run signoff/dcmp.toml -j 4 --only $(CI_CHECKS) --out build/signoff/dcmp.ci

ci-bench-lane:
	signoff run signoff/dcmp_lane.toml -j 4 --only $(CI_CHECKS) --out build/signoff/dcmp_lane.ci

ci:
	bash .ci/run

clean:
	rm -rf build/*
