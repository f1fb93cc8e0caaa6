# The workload's write-beat figure from other random starts of the testbench
# fabric, in RTL, with the bench binary that `make bench-top` builds. Prints
# one line a seed and a count of the seeds below the bound; it measures and
# does not pass or fail on the figure. A seed whose run prints no figure
# stops it with an error.

SEEDS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORKLOAD_SEEDS ?= $(shell seq 1 24)
SEEDS_BENCH = $(SEEDS_ROOT)/build/signoff/dcmp.bench/bench/obj/bench
SEEDS_OUT = $(SEEDS_ROOT)/build/workload_seeds

.PHONY: workload-seeds

workload-seeds: bench-top
	@mkdir -p $(SEEDS_OUT)
	@low=0; for seed in $(WORKLOAD_SEEDS); do \
	  $(SEEDS_BENCH) +verilator+seed+$$seed +test=workload +period_ns=1.0667 > $(SEEDS_OUT)/seed$$seed.log 2>&1; \
	  figure=$$(sed -n 's/^FIGURE write_beats_per_kcycle //p' $(SEEDS_OUT)/seed$$seed.log); \
	  window=$$(sed -n 's/^steady window: //p' $(SEEDS_OUT)/seed$$seed.log); \
	  if [ -z "$$figure" ]; then echo "workload-seeds: seed $$seed printed no figure, see $(SEEDS_OUT)/seed$$seed.log" >&2; exit 1; fi; \
	  echo "seed $$seed: write_beats_per_kcycle $$figure ($$window)"; \
	  if [ $$figure -lt 1000 ]; then low=$$((low + 1)); fi; \
	done; \
	echo "workload-seeds: $$low of $(words $(WORKLOAD_SEEDS)) seeds below 1000"
