# Flat timing of both levels' final netlists and parasitics

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLAT_DIR = $(FLAT_ROOT)/build/checks/flat_timing
FLAT_DRIVER = python3 $(FLAT_ROOT)/checks/flat_timing/flat_timing.py

# Final results of both levels
FLAT_LANE_RESULTS = $(FLAT_ROOT)/build/flow/dcmp_lane/results/asap7/dcmp_lane/base
FLAT_TOP_RESULTS = $(FLAT_ROOT)/build/flow/dcmp/results/asap7/dcmp/base
FLAT_LANE_NETLIST ?= $(FLAT_LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF ?= $(FLAT_LANE_RESULTS)/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RESULTS)/6_final.spef

FLAT_MODES ?= func lanes_off shift
FLAT_CORNERS ?= slow typical fast
FLAT_CLOCK_TREE_BUILT ?= 1

# Drivers with loads that may lack parasitics. The routed SPEF should
# annotate every net, and the few allowed cover nets without wires.
FLAT_UNANNOTATED_LIMIT ?= 10

# Liberty as the platform names it: WC_NLDM_LIB_FILES is slow,
# TC_NLDM_LIB_FILES is typical and BC_NLDM_LIB_FILES is fast, in LVT, RVT
# and SLVT. The SRAM views exist at the typical corner only and are read at
# every corner.
FLAT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_VT = L R SL
flat_liberty = $(foreach vt,$(FLAT_VT),$(addprefix $(FLAT_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib))
FLAT_SLOW_LIBERTY = $(call flat_liberty,SS)
FLAT_TYPICAL_LIBERTY = $(call flat_liberty,TT)
FLAT_FAST_LIBERTY = $(call flat_liberty,FF)
FLAT_SRAM_LIBERTY = $(addprefix $(FLAT_LIB_DIR)/,fakeram_256x128.lib fakeram7_128x64.lib fakeram7_64x256.lib)

# The top's SDC sources signoff's sdc.tcl for the mean clock arrival.
FLAT_SIGNOFF_SDC := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

flat_timing = $(FLAT_DRIVER) --out $(1) --modes '$(FLAT_MODES)' --corners '$(FLAT_CORNERS)' \
  --lane-netlist $(FLAT_LANE_NETLIST) --lane-spef $(FLAT_LANE_SPEF) \
  --top-netlist $(FLAT_TOP_NETLIST) --top-spef $(FLAT_TOP_SPEF) \
  --slow-liberty '$(FLAT_SLOW_LIBERTY)' --typical-liberty '$(FLAT_TYPICAL_LIBERTY)' \
  --fast-liberty '$(FLAT_FAST_LIBERTY)' \
  --sram-liberty '$(FLAT_SRAM_LIBERTY)' --signoff-sdc $(FLAT_SIGNOFF_SDC) \
  --unannotated-limit $(FLAT_UNANNOTATED_LIMIT) --clock-tree-built $(FLAT_CLOCK_TREE_BUILT) --jobs 2 $(2)

.PHONY: check-flat-timing check-flat-timing-bad check-flat-timing-placed

check-flat-timing:
	@$(call flat_timing,$(FLAT_DIR))

# The same check on a top netlist without its last lane must fail, and must
# say that the lane is missing.
FLAT_BAD_LANE = g_lane7.u_lane7
check-flat-timing-bad:
	@$(call flat_timing,$(FLAT_DIR)/bad,--drop-instance $(FLAT_BAD_LANE) --modes func --corners slow); \
	status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "check-flat-timing-bad: the check passed without $(FLAT_BAD_LANE)" >&2; exit 1; \
	elif ! grep -q "lane instance $(FLAT_BAD_LANE) is missing" $(FLAT_DIR)/bad/summary.txt; then \
	  echo "check-flat-timing-bad: the check failed for another reason" >&2; exit 1; \
	else \
	  echo "check-flat-timing-bad: the check failed as it must"; \
	fi

# Until the routed results exist: netlists written from the placed
# databases, parasitics estimated from placement, and ideal clocks
FLAT_PLACED = $(FLAT_DIR)/placed
FLAT_PLACED_VIEWS = openroad -exit -no_init -threads 1 $(FLAT_ROOT)/checks/flat_timing/placed_views.tcl
check-flat-timing-placed:
	@mkdir -p $(FLAT_PLACED)
	@echo "flat timing: netlists and estimated parasitics of the placed levels in $(FLAT_PLACED)"
	@FLAT_LIBERTY='$(FLAT_SLOW_LIBERTY) $(FLAT_SRAM_LIBERTY)' FLAT_ODB=$(FLAT_LANE_RESULTS)/3_place.odb \
	  FLAT_NETLIST=$(FLAT_PLACED)/dcmp_lane.v FLAT_SPEF=$(FLAT_PLACED)/dcmp_lane.spef \
	  $(FLAT_PLACED_VIEWS) > $(FLAT_PLACED)/dcmp_lane.log 2>&1 & lane=$$!; \
	FLAT_LIBERTY='$(FLAT_SLOW_LIBERTY) $(FLAT_ROOT)/build/flow/dcmp_lane/views/dcmp_lane_slow.lib' \
	  FLAT_ODB=$(FLAT_TOP_RESULTS)/3_place.odb FLAT_NETLIST=$(FLAT_PLACED)/dcmp.v FLAT_SPEF=$(FLAT_PLACED)/dcmp.spef \
	  $(FLAT_PLACED_VIEWS) > $(FLAT_PLACED)/dcmp.log 2>&1; top=$$?; \
	wait $$lane && test $$top -eq 0 || { echo "flat timing: a placed level could not be written, see its log" >&2; exit 1; }
	@$(call flat_timing,$(FLAT_PLACED),--lane-netlist $(FLAT_PLACED)/dcmp_lane.v --lane-spef $(FLAT_PLACED)/dcmp_lane.spef \
	  --top-netlist $(FLAT_PLACED)/dcmp.v --top-spef $(FLAT_PLACED)/dcmp.spef --clock-tree-built 0)
