# Physical flow through placement, both levels, on OpenROAD-flow-scripts.
# A stage runs again when the content of its inputs changes: each stage keeps
# a hash of its inputs and of the stage before it, and the stamp that follows
# it is remade only when that hash differs.

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(DCMP_ROOT)/build/flow
FLOW_SCRIPTS = $(DCMP_ROOT)/flow/scripts

# The SDC sources signoff's clock-arrival helper when no session did it first.
export SIGNOFF_SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

# The platform overwrites DONT_USE_CELLS from a config file, so it goes on
# the command line. DFFHQx4 has no scan twin.
DCMP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_VIEWS = $(FLOW_BUILD)/dcmp_lane/views

# ORFS for one level: $(call orfs,level,targets and variables). ORFS runs
# alone even under make -j, because two of its synthesis targets share one
# recipe and would run yosys twice side by side.
orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DCMP_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  DONT_USE_CELLS='$(DCMP_DONT_USE)' DCMP_VIEWS=$(LANE_VIEWS) \
  $(if $(LANE_VERILOG),$(if $(filter dcmp_lane,$(1)),VERILOG_FILES='$(LANE_VERILOG)')) \
  $(if $(TOP_VERILOG),$(if $(filter dcmp,$(1)),VERILOG_FILES='$(TOP_VERILOG)')) \
  $(2)

# Content hash of files and words: $(call hash_inputs,files,words)
define hash_inputs
	@mkdir -p $(dir $@)
	@{ for file in $(sort $(1)); do echo "$${file#$(DCMP_ROOT)/}"; cat "$$file"; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

LANE_RTL = $(if $(LANE_VERILOG),$(LANE_VERILOG),$(wildcard $(DCMP_ROOT)/rtl/lane/*.sv $(DCMP_ROOT)/rtl/lib/*.sv))
TOP_RTL = $(if $(TOP_VERILOG),$(TOP_VERILOG),$(wildcard $(DCMP_ROOT)/rtl/top/*.sv $(DCMP_ROOT)/rtl/lib/*.sv))
dcmp_lane_verilog = $(LANE_VERILOG)
dcmp_verilog = $(TOP_VERILOG)
SCAN_SCRIPTS = $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/clock_root.tcl

# Stage inputs per level. Synthesis and the stages after it read flow.sdc and
# the files that it sources, while the mode files are read only by the placed
# reports.
FLOW_SDC_FILES = flow.sdc clocks.sdc derate.sdc ports.sdc
dcmp_lane_synth_inputs = $(LANE_RTL) $(addprefix $(DCMP_ROOT)/constraints/dcmp_lane/,$(FLOW_SDC_FILES)) \
  $(DCMP_ROOT)/flow/dcmp_lane/config.mk $(DCMP_ROOT)/flow/common.mk
dcmp_lane_floorplan_inputs = $(FLOW_SCRIPTS)/lane_size.tcl $(FLOW_SCRIPTS)/lane_floorplan.tcl $(FLOW_SCRIPTS)/spread_tracks.tcl $(FLOW_SCRIPTS)/pin_groups.tcl \
  $(FLOW_SCRIPTS)/lane_macros.tcl $(FLOW_SCRIPTS)/lane_pdn.tcl $(SCAN_SCRIPTS)
dcmp_lane_place_inputs = $(SCAN_SCRIPTS)
dcmp_lane_modes = func shift
dcmp_synth_inputs = $(TOP_RTL) $(addprefix $(DCMP_ROOT)/constraints/dcmp/,$(FLOW_SDC_FILES)) \
  $(DCMP_ROOT)/flow/dcmp/config.mk $(DCMP_ROOT)/flow/common.mk \
  $(LANE_VIEWS)/dcmp_lane.lef $(LANE_VIEWS)/dcmp_lane_slow.lib $(LANE_VIEWS)/dcmp_lane_fast.lib
dcmp_floorplan_inputs = $(FLOW_SCRIPTS)/top_size.tcl $(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/spread_tracks.tcl $(FLOW_SCRIPTS)/pin_groups.tcl \
  $(FLOW_SCRIPTS)/top_macros.tcl $(FLOW_SCRIPTS)/top_tapcell.tcl $(FLOW_SCRIPTS)/pin_edge_bands.tcl $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/top_pdn_post.tcl $(FLOW_SCRIPTS)/layer_rc.tcl $(FLOW_SCRIPTS)/top_layer_rc.tcl $(FLOW_SCRIPTS)/bumps.py $(SCAN_SCRIPTS)
dcmp_place_inputs = $(SCAN_SCRIPTS) $(FLOW_SCRIPTS)/top_clamps.tcl $(FLOW_SCRIPTS)/spine_blockage.tcl $(FLOW_SCRIPTS)/top_gpl_pre.tcl $(FLOW_SCRIPTS)/top_dpl_pre.tcl
dcmp_modes = func lanes_off shift

# Stages of one level: $(call level_stages,level)
define level_stages
$(FLOW_BUILD)/$(1)/synth.hash: FORCE
	$$(call hash_inputs,$$($(1)_synth_inputs),$$($(1)_verilog) $$(DCMP_DONT_USE))

$(FLOW_BUILD)/$(1)/synth.stamp: $(FLOW_BUILD)/$(1)/synth.hash
	$$(call orfs,$(1),clean_synth)
	$$(call orfs,$(1),synth)
	cp $$< $$@

$(FLOW_BUILD)/$(1)/floorplan.hash: $(FLOW_BUILD)/$(1)/synth.stamp FORCE
	$$(call hash_inputs,$$($(1)_floorplan_inputs) $$<,)

$(FLOW_BUILD)/$(1)/floorplan.stamp: $(FLOW_BUILD)/$(1)/floorplan.hash
	$$(call orfs,$(1),do-floorplan)
	cp $$< $$@

$(FLOW_BUILD)/$(1)/place.hash: $(FLOW_BUILD)/$(1)/floorplan.stamp FORCE
	$$(call hash_inputs,$$($(1)_place_inputs) $$<,)

$(FLOW_BUILD)/$(1)/place.stamp: $(FLOW_BUILD)/$(1)/place.hash
	$$(call orfs,$(1),do-place)
	cp $$< $$@

# Legality, supplies, and timing in the flow's and in each sign-off mode
$(FLOW_BUILD)/$(1)/place_report.stamp: $(FLOW_BUILD)/$(1)/place.stamp $(FLOW_SCRIPTS)/place_report.tcl \
  $(FLOW_SCRIPTS)/place_mode.tcl $(wildcard $(DCMP_ROOT)/constraints/$(1)/*.sdc)
	$$(call orfs,$(1),run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report)
	for mode in $$($(1)_modes); do \
	  $$(call orfs,$(1),run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_mode.tcl RUN_LOG_NAME_STEM=3_6_place_$$$$mode DCMP_MODE=$$$$mode) || exit 1; \
	done
	touch $$@
endef

$(eval $(call level_stages,dcmp_lane))
$(eval $(call level_stages,dcmp))

# From the clock tree on, each level reads route.mk (config.mk and the
# settings of the tree and routing), and final.mk for the final report and
# GDS. The top reads the lane's hand-off views. Detailed routing and the ECO
# take a fixed number of threads per level, since the router's result depends
# on it: eight on the lane, which routes beside the top's synthesis and
# placement, and fourteen on the top, whose routing and ECO run alone on this
# machine's fifteen cores (the lane's sign-off ends during the top's clock
# tree). At ten threads the top's detailed routing took 1:47 in top-route-15.
dcmp_lane_route_cores = 8
dcmp_route_cores = 14

# The top's detailed routing ends after its 6th iteration. Once fewer than
# 100 violations are left, the router switches to guides-tiles iterations,
# whose workers span the guides of their nets: in top-route-12 (after
# iteration 10, 97 left) and top-route-13 (after iteration 5, 92 left) the
# first such iteration took the router from 19.4 GB to past this machine's
# 48 GB at once, at fourteen threads, and it was killed. Iterations 5 to 10
# of top-route-12 took the count only from 113 to 97, 96 of those at the
# north row's pin edge, so the later iterations gain little there.
dcmp_route_iterations = 6
# The top's ECO (top_eco.tcl) runs its slew round with hold repair and then
# its swap round by default. The slew round repairs slew and capacitance on
# the extracted wires (top-route-15 signed off with 313 pins over the slew
# limit after a swap round alone), then hold by buffers to a margin over
# its routing's cost (a clean build of commit 46edbdf signed off with hold
# -12.4 ps at FF after a slew round without it), and routes the nets that
# it touched with every other net held; the swap round then swaps threshold
# voltages on the routed wires, with no routing. "slew swap" leaves hold
# repair out, "swap" runs the swap round alone, and "repair swap" runs the
# repair round (slew, setup by sizing, hold) ahead of it.
TOP_ECO_ROUNDS ?= slew hold swap
dcmp_eco_rounds = $(TOP_ECO_ROUNDS)
LANE_HANDOFF = $(FLOW_BUILD)/dcmp_lane/handoff
LANE_RESULTS = $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base
TOP_RESULTS = $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base
orfs_route = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DCMP_ROOT)/flow/$(1)/$(if $(3),$(3),route).mk WORK_HOME=$(FLOW_BUILD)/$(1) \
  DONT_USE_CELLS='$(DCMP_DONT_USE)' DCMP_VIEWS=$(LANE_HANDOFF) \
  DCMP_LANE_GDS=$(LANE_HANDOFF)/dcmp_lane.gds $(2)

ROUTE_SCRIPTS = $(DCMP_ROOT)/flow/$(1)/route.mk $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/cts_pre.tcl $(FLOW_SCRIPTS)/clock_tree.tcl \
  $(FLOW_SCRIPTS)/post_cts.tcl
dcmp_lane_cts_inputs = $(call ROUTE_SCRIPTS,dcmp_lane)
dcmp_cts_inputs = $(call ROUTE_SCRIPTS,dcmp) $(addprefix $(FLOW_SCRIPTS)/,top_cts_pre.tcl top_post_cts.tcl top_clock_strip.tcl top_port_clocks.tcl) \
  $(addprefix $(LANE_HANDOFF)/,dcmp_lane.lef dcmp_lane_slow.lib dcmp_lane_fast.lib)
dcmp_grt_inputs = $(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/north_edge_guards.tcl
dcmp_lane_eco_script = $(FLOW_SCRIPTS)/eco.tcl
dcmp_eco_script = $(FLOW_SCRIPTS)/top_eco.tcl
dcmp_lane_eco_inputs = $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_common.tcl
dcmp_eco_inputs = $(FLOW_SCRIPTS)/top_eco.tcl $(FLOW_SCRIPTS)/eco_common.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/eco_splice.tcl $(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco_swap.tcl $(FLOW_SCRIPTS)/eco_hold_swap.tcl $(FLOW_SCRIPTS)/eco_apply_swaps.tcl $(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/north_edge_guards.tcl $(FLOW_SCRIPTS)/route_layers.tcl
dcmp_lane_final_inputs = $(DCMP_ROOT)/flow/dcmp_lane/final.mk
dcmp_final_inputs = $(DCMP_ROOT)/flow/dcmp/final.mk $(FLOW_SCRIPTS)/layer_rc.tcl $(LANE_HANDOFF)/dcmp_lane.gds

# Stages of one level after placement: $(call route_stages,level)
define route_stages
$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/place.stamp FORCE
	$$(call hash_inputs,$$($(1)_cts_inputs) $$<,)

$(FLOW_BUILD)/$(1)/cts.stamp: $(FLOW_BUILD)/$(1)/cts.hash
	$$(call orfs_route,$(1),do-cts)
	cp $$< $$@

$(FLOW_BUILD)/$(1)/grt.hash: $(FLOW_BUILD)/$(1)/cts.stamp FORCE
	$$(call hash_inputs,$$($(1)_grt_inputs) $$<,)

$(FLOW_BUILD)/$(1)/grt.stamp: $(FLOW_BUILD)/$(1)/grt.hash
	$$(call orfs_route,$(1),do-grt)
	cp $$< $$@

$(FLOW_BUILD)/$(1)/route.hash: $(FLOW_BUILD)/$(1)/grt.stamp FORCE
	$$(call hash_inputs,$$<,$$($(1)_route_iterations))

$(FLOW_BUILD)/$(1)/route.stamp: $(FLOW_BUILD)/$(1)/route.hash
	$$(call orfs_route,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$$($(1)_route_cores) \
	  $$(if $$($(1)_route_iterations),DETAILED_ROUTE_END_ITERATION=$$($(1)_route_iterations)))
	cp $$< $$@

# ECO on the routed database with extracted parasitics: slew, setup and hold
$(FLOW_BUILD)/$(1)/eco.hash: $(FLOW_BUILD)/$(1)/route.stamp FORCE
	$$(call hash_inputs,$$($(1)_eco_inputs) $$<,$$($(1)_eco_rounds))

$(FLOW_BUILD)/$(1)/eco.stamp: $(FLOW_BUILD)/$(1)/eco.hash
	$$(call orfs_route,$(1),run RUN_SCRIPT=$$($(1)_eco_script) RUN_LOG_NAME_STEM=5_4_eco NUM_CORES=$$($(1)_route_cores) \
	  $$(if $$($(1)_eco_rounds),DCMP_ECO_ROUNDS='$$($(1)_eco_rounds)') \
	  $$(if $$($(1)_route_iterations),DETAILED_ROUTE_END_ITERATION=$$($(1)_route_iterations)))
	cp $$< $$@

$(FLOW_BUILD)/$(1)/final.hash: $(FLOW_BUILD)/$(1)/eco.stamp FORCE
	$$(call hash_inputs,$$($(1)_final_inputs) $$<,)

$(FLOW_BUILD)/$(1)/final.stamp: $(FLOW_BUILD)/$(1)/final.hash
	$$(call orfs_route,$(1),do-finish,final)
	$$(call orfs_route,$(1),do-gds,final)
	cp $$< $$@
endef

$(eval $(call route_stages,dcmp_lane))
$(eval $(call route_stages,dcmp))

# Lane hand-off views from the routed lane: Liberty at each corner in a
# session of its own, the abstract, the netlist and the GDS
$(FLOW_BUILD)/dcmp_lane/handoff.hash: $(FLOW_BUILD)/dcmp_lane/final.stamp FORCE
	$(call hash_inputs,$(FLOW_SCRIPTS)/lane_handoff.tcl $(FLOW_SCRIPTS)/views_common.tcl $<,)

$(FLOW_BUILD)/dcmp_lane/handoff.stamp: $(FLOW_BUILD)/dcmp_lane/handoff.hash
	rm -rf $(LANE_HANDOFF)
	for corner in slow fast typical; do \
	  $(call orfs_route,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_handoff.tcl RUN_LOG_NAME_STEM=6_handoff_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	    DCMP_HANDOFF=$(LANE_HANDOFF) NUM_CORES=2) || exit 1; \
	done
	cp $(LANE_RESULTS)/6_final.gds $(LANE_HANDOFF)/dcmp_lane.gds
	cp $(LANE_RESULTS)/6_final.v $(LANE_HANDOFF)/dcmp_lane.v
	cp $< $@

$(addprefix $(LANE_HANDOFF)/,dcmp_lane.lef dcmp_lane_slow.lib dcmp_lane_fast.lib dcmp_lane_typical.lib dcmp_lane.gds \
  dcmp_lane.v): $(FLOW_BUILD)/dcmp_lane/handoff.stamp

$(FLOW_BUILD)/dcmp/cts.hash: $(FLOW_BUILD)/dcmp_lane/handoff.stamp

# Hand-off views of the block: GDS, abstracts, Liberty of both levels at each
# corner, netlists, SPEF at each corner from sign-off's extraction, SDC and
# UPF. The SPEF comes from the sign-off runs, so this follows make signoff.
HANDOFF = $(DCMP_ROOT)/build/handoff

$(FLOW_BUILD)/dcmp/handoff.stamp: $(FLOW_BUILD)/dcmp/final.stamp $(FLOW_SCRIPTS)/top_handoff.tcl $(FLOW_SCRIPTS)/views_common.tcl
	rm -rf $(HANDOFF)
	for corner in slow fast typical; do \
	  $(call orfs_route,dcmp,run RUN_SCRIPT=$(FLOW_SCRIPTS)/top_handoff.tcl RUN_LOG_NAME_STEM=6_handoff_$$corner \
	    CORNERS=$$corner TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(LANE_HANDOFF)/dcmp_lane_typical.lib' \
	    DCMP_HANDOFF=$(HANDOFF) NUM_CORES=2) || exit 1; \
	done
	touch $@

.PHONY: handoff
handoff: $(FLOW_BUILD)/dcmp/handoff.stamp $(FLOW_BUILD)/dcmp/bumps.tsv
	mkdir -p $(HANDOFF)/spef $(HANDOFF)/sdc $(HANDOFF)/upf
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/dcmp.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/dcmp.v
	cp $(LANE_HANDOFF)/dcmp_lane.lef $(LANE_HANDOFF)/dcmp_lane.v $(LANE_HANDOFF)/dcmp_lane.gds $(LANE_HANDOFF)/dcmp_lane_*.lib $(HANDOFF)/
	for level in dcmp dcmp_lane; do \
	  for spef in $(DCMP_ROOT)/build/signoff/$$level/parasitics/*.spef; do \
	    test -f $$spef || { echo "handoff: no sign-off parasitics of $$level; run make signoff first" >&2; exit 1; }; \
	    cp $$spef $(HANDOFF)/spef/$${level}_$$(basename $$spef); \
	  done; \
	done
	cp -r $(DCMP_ROOT)/constraints/dcmp $(DCMP_ROOT)/constraints/dcmp_lane $(HANDOFF)/sdc/
	cp $(DCMP_ROOT)/upf/dcmp.upf $(HANDOFF)/upf/
	cp $(FLOW_BUILD)/dcmp/bumps.tsv $(HANDOFF)/bumps.tsv
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF)/$$view || { echo "handoff: view $$view is missing or empty" >&2; missing=1; }; \
	done; test $$missing -eq 0
	cd $(HANDOFF) && { echo "commit $$(git -C $(DCMP_ROOT) rev-parse HEAD)$$(git -C $(DCMP_ROOT) diff --quiet HEAD || echo ' with uncommitted changes')"; \
	  sha256sum $(HANDOFF_VIEWS); } > MANIFEST
	cat $(HANDOFF)/MANIFEST

# Every view that the hand-off must hold; make fails on one missing
HANDOFF_VIEWS = dcmp.gds dcmp.v dcmp.lef dcmp_slow.lib dcmp_fast.lib dcmp_typical.lib \
  dcmp_lane.lef dcmp_lane.gds dcmp_lane.v dcmp_lane_slow.lib dcmp_lane_fast.lib dcmp_lane_typical.lib \
  $(foreach level,dcmp dcmp_lane,$(foreach corner,SS TT FF,spef/$(level)_$(corner).spef)) \
  $(foreach mode,func lanes_off shift,sdc/dcmp/$(mode).sdc) $(foreach mode,func shift,sdc/dcmp_lane/$(mode).sdc) \
  upf/dcmp.upf bumps.tsv

# Lane views for the top, one corner a session, from the placed lane with an
# ideal clock
$(FLOW_BUILD)/dcmp_lane/views.hash: $(FLOW_BUILD)/dcmp_lane/place.stamp FORCE
	$(call hash_inputs,$(FLOW_SCRIPTS)/lane_views.tcl $(FLOW_SCRIPTS)/views_common.tcl $<,)

$(FLOW_BUILD)/dcmp_lane/views.stamp: $(FLOW_BUILD)/dcmp_lane/views.hash
	$(call orfs,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=3_7_views_slow CORNERS=slow NUM_CORES=2) & \
	  slow=$$!; \
	  $(call orfs,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=3_7_views_fast CORNERS=fast NUM_CORES=2); \
	  fast=$$?; wait $$slow && test $$fast -eq 0
	$(call orfs,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=3_7_views_typical CORNERS=typical \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' NUM_CORES=2)
	cp $< $@

$(LANE_VIEWS)/dcmp_lane.lef $(LANE_VIEWS)/dcmp_lane_slow.lib $(LANE_VIEWS)/dcmp_lane_fast.lib \
  $(LANE_VIEWS)/dcmp_lane_typical.lib: $(FLOW_BUILD)/dcmp_lane/views.stamp

$(FLOW_BUILD)/dcmp/synth.hash: $(FLOW_BUILD)/dcmp_lane/views.stamp

# Bump feed points of the top, per rail. The sign-off power sources are
# generated from them into signoff/dcmp.power.toml, which is committed, and
# top-bumps-check fails when the committed file differs from the floorplan.
$(FLOW_BUILD)/dcmp/bumps.tsv: $(FLOW_BUILD)/dcmp/floorplan.stamp $(FLOW_SCRIPTS)/bumps.py
	openroad -python -exit $(FLOW_SCRIPTS)/bumps.py \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/2_floorplan.odb $@ $(FLOW_BUILD)/dcmp/power.toml

.PHONY: top-power-sources top-bumps-check
top-power-sources: $(FLOW_BUILD)/dcmp/bumps.tsv
	cp $(FLOW_BUILD)/dcmp/power.toml $(DCMP_ROOT)/signoff/dcmp.power.toml

top-bumps-check: $(FLOW_BUILD)/dcmp/bumps.tsv
	cmp $(FLOW_BUILD)/dcmp/power.toml $(DCMP_ROOT)/signoff/dcmp.power.toml

# Floorplan and scan targets of a placed level
lane-check: $(FLOW_BUILD)/dcmp_lane/place_report.stamp
	openroad -python -exit $(FLOW_SCRIPTS)/check_floorplan.py dcmp_lane \
	  $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base/3_place.odb $(DCMP_ROOT)/flow/dcmp_lane/config.mk \
	  $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base/scan_chains.txt

top-check: $(FLOW_BUILD)/dcmp/place_report.stamp
	openroad -python -exit $(FLOW_SCRIPTS)/check_floorplan.py dcmp \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/3_place.odb $(DCMP_ROOT)/flow/dcmp/config.mk \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/scan_chains.txt

# Shift paths at every lane's scan pins of the placed top; SHIFT_SDC names
# other shift constraints to see it fail (with scan_en held at 1 no lane path
# is timed)
SHIFT_SDC ?= $(DCMP_ROOT)/constraints/dcmp/shift.sdc
top-shift-lanes: $(FLOW_BUILD)/dcmp/place.stamp
	$(call orfs,dcmp,run RUN_SCRIPT=$(FLOW_SCRIPTS)/shift_lane_paths.tcl RUN_LOG_NAME_STEM=3_8_shift_lanes DCMP_SHIFT_SDC=$(SHIFT_SDC))

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-check top-synth top-floorplan top-place top-bumps top-check top-shift-lanes
lane-synth: $(FLOW_BUILD)/dcmp_lane/synth.stamp
lane-floorplan: $(FLOW_BUILD)/dcmp_lane/floorplan.stamp
lane-place: $(FLOW_BUILD)/dcmp_lane/place_report.stamp
lane-views: $(FLOW_BUILD)/dcmp_lane/views.stamp
top-synth: $(FLOW_BUILD)/dcmp/synth.stamp
top-floorplan: $(FLOW_BUILD)/dcmp/floorplan.stamp
top-place: $(FLOW_BUILD)/dcmp/place_report.stamp
top-bumps: $(FLOW_BUILD)/dcmp/bumps.tsv

# CI's flow steps: the lane through global placement with its legality,
# supply and floorplan checks, its views, the top's synthesis, and the early
# sign-off checks of both levels. The lane's early check runs on two cores
# beside the views and the top's synthesis, which use about two, so that the
# group stays within four.
LANE_PLACED = $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base/3_place.odb
TOP_NETLIST = $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/1_2_yosys.v

.PHONY: ci-flow ci-flow-lane ci-flow-top
ci-flow:
	$(MAKE) --no-print-directory -j2 ci-flow-lane ci-flow-top

ci-flow-lane: lane-check
	cd $(DCMP_ROOT) && signoff run signoff/dcmp_lane.toml -j 2 --early $(LANE_PLACED)

ci-flow-top: top-synth
	cd $(DCMP_ROOT) && signoff run signoff/dcmp.toml -j 4 -D lane_views=build/flow/dcmp_lane/views --early $(TOP_NETLIST)

# Layout pictures of the placed levels
runs/%_placed.png: $(FLOW_BUILD)/%/place.stamp $(FLOW_SCRIPTS)/layout_boxes.py $(FLOW_SCRIPTS)/layout_picture.py
	openroad -python -exit $(FLOW_SCRIPTS)/layout_boxes.py \
	  $(FLOW_BUILD)/$*/results/asap7/$*/base/3_place.odb $(FLOW_BUILD)/$*/placed_boxes.txt
	klayout -zz -r $(FLOW_SCRIPTS)/layout_picture.py -rd boxes=$(FLOW_BUILD)/$*/placed_boxes.txt -rd png=$@ -rd width=800

# The detailed router's violations over a placed level's picture, drawn
# from the report that detailed routing leaves (5_route_drc.rpt)
runs/%_route_markers.png: $(FLOW_BUILD)/%/route.stamp $(FLOW_SCRIPTS)/layout_boxes.py $(FLOW_SCRIPTS)/layout_picture.py
	openroad -python -exit $(FLOW_SCRIPTS)/layout_boxes.py \
	  $(FLOW_BUILD)/$*/results/asap7/$*/base/3_place.odb $(FLOW_BUILD)/$*/placed_boxes.txt
	klayout -zz -r $(FLOW_SCRIPTS)/layout_picture.py -rd boxes=$(FLOW_BUILD)/$*/placed_boxes.txt -rd png=$@ -rd width=1000 \
	  -rd markers=$(FLOW_BUILD)/$*/reports/asap7/$*/base/5_route_drc.rpt

# Congestion map of a level's global route, routed again from 5_1_grt.odb
# with the flow's layer settings. The heat map is filled only in GUI mode, so
# openroad runs with -gui on Qt's offscreen platform. A level whose global
# route does not finish gets its map from the clock tree database instead
# (LEVEL_congestion_cts.png), routed with overflow allowed and three rounds to
# remove it.
congestion_run = rm -f $(3); QT_QPA_PLATFORM=offscreen $(call orfs_route,$(1),run RUN_SCRIPT=$(FLOW_SCRIPTS)/congestion_map.tcl \
  RUN_LOG_NAME_STEM=congestion_$(2) OR_ARGS=-gui DCMP_CONGESTION_STAGE=$(2) \
  DCMP_CONGESTION_ITERATIONS=3 DCMP_CONGESTION_CSV=$(3))
CONGESTION_SCRIPTS = $(FLOW_SCRIPTS)/congestion_map.tcl $(FLOW_SCRIPTS)/congestion_picture.py

runs/%_congestion.png: $(FLOW_BUILD)/%/grt.stamp $(CONGESTION_SCRIPTS)
	$(call congestion_run,$*,grt,$(FLOW_BUILD)/$*/congestion.csv)
	python3 $(FLOW_SCRIPTS)/congestion_picture.py $(FLOW_BUILD)/$*/congestion.csv $@

runs/%_congestion_cts.png: $(FLOW_BUILD)/%/cts.stamp $(CONGESTION_SCRIPTS)
	$(call congestion_run,$*,cts,$(FLOW_BUILD)/$*/congestion_cts.csv)
	python3 $(FLOW_SCRIPTS)/congestion_picture.py $(FLOW_BUILD)/$*/congestion_cts.csv $@

# Routed layout pictures: the flow's own picture of the final database
# (routing, supplies left out), scaled down
runs/%_routed.png: $(FLOW_BUILD)/%/final.stamp
	convert $(FLOW_BUILD)/$*/reports/asap7/$*/base/final_routing.webp.png -resize 800x -colors 32 $@

.PHONY: pictures
pictures: runs/dcmp_lane_placed.png runs/dcmp_placed.png runs/dcmp_lane_congestion.png runs/dcmp_congestion_cts.png \
  runs/dcmp_lane_routed.png runs/dcmp_routed.png

# The flow's worst 100 setup endpoints against sign-off's func mode on the
# placed database of a level (finding C-1); fails when they disagree.
# DCMP_COMPARE_SDC_DIR points the check at another folder of constraints,
# which is how its failure on a bad flow.sdc is shown.
COMPARE_MIN ?= 90
compare-endpoints-%: $(FLOW_BUILD)/%/place.stamp
	for sdc in flow func; do \
	  $(call orfs,$*,run RUN_SCRIPT=$(FLOW_SCRIPTS)/compare_endpoints.tcl RUN_LOG_NAME_STEM=3_8_endpoints_$$sdc \
	    DCMP_COMPARE_ODB=3_place.odb DCMP_COMPARE_SDC=$$sdc \
	    $(if $(DCMP_COMPARE_SDC_DIR),DCMP_CONSTRAINTS=$(DCMP_COMPARE_SDC_DIR))) || exit 1; \
	done
	python3 $(FLOW_SCRIPTS)/compare_endpoints.py $(FLOW_BUILD)/$*/reports/asap7/$*/base/endpoints_flow.txt \
	  $(FLOW_BUILD)/$*/reports/asap7/$*/base/endpoints_func.txt $(COMPARE_MIN)
