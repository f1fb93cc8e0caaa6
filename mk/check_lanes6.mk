# The top-level testbench on the design built with NUM_LANES 6

LANES6_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LANES6_BUILD = $(LANES6_ROOT)/build/checks/lanes6
PYTHON ?= python3

# Another tree's rtl/ can stand in for this one's, to see the check fail
LANES6_RTL_ROOT ?= $(LANES6_ROOT)

.PHONY: check-lanes6

check-lanes6:
	$(PYTHON) $(LANES6_ROOT)/checks/lanes6/run.py --out $(LANES6_BUILD) --rtl-root $(LANES6_RTL_ROOT)
