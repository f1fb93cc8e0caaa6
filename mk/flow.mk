# Physical flow through placement, both levels, on OpenROAD-flow-scripts.
# A stage runs again when the content of its inputs changes: each stage keeps
# a hash of its inputs and of the stage before it, and the stamp that follows
# it is remade only when that hash differs.

DCMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(DCMP_ROOT)/build/flow
FLOW_SCRIPTS = $(DCMP_ROOT)/flow/scripts

# The SDC sources signoff's clock-arrival helper when no session did it first.
export SIGNOFF_SDC_HELPER := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)

# The platform overwrites DONT_USE_CELLS from a config file, so it goes on
# the command line. DFFHQx4 has no scan twin.
DCMP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

LANE_VIEWS = $(FLOW_BUILD)/dcmp_lane/views

# ORFS for one level: $(call orfs,level,targets and variables)
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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
SCAN_SCRIPTS = $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl

# Stage inputs per level
dcmp_lane_synth_inputs = $(LANE_RTL) $(wildcard $(DCMP_ROOT)/constraints/dcmp_lane/*.sdc) \
  $(DCMP_ROOT)/flow/dcmp_lane/config.mk
dcmp_lane_floorplan_inputs = $(FLOW_SCRIPTS)/lane_size.tcl $(FLOW_SCRIPTS)/lane_floorplan.tcl \
  $(FLOW_SCRIPTS)/lane_macros.tcl $(FLOW_SCRIPTS)/lane_pdn.tcl $(SCAN_SCRIPTS)
dcmp_lane_place_inputs = $(SCAN_SCRIPTS) $(FLOW_SCRIPTS)/place_report.tcl
dcmp_synth_inputs = $(TOP_RTL) $(wildcard $(DCMP_ROOT)/constraints/dcmp/*.sdc) \
  $(DCMP_ROOT)/flow/dcmp/config.mk \
  $(LANE_VIEWS)/dcmp_lane.lef $(LANE_VIEWS)/dcmp_lane_slow.lib $(LANE_VIEWS)/dcmp_lane_fast.lib
dcmp_floorplan_inputs = $(FLOW_SCRIPTS)/top_size.tcl $(FLOW_SCRIPTS)/top_floorplan.tcl \
  $(FLOW_SCRIPTS)/top_macros.tcl $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/layer_rc.tcl $(FLOW_SCRIPTS)/bumps.py $(SCAN_SCRIPTS)
dcmp_place_inputs = $(SCAN_SCRIPTS) $(FLOW_SCRIPTS)/place_report.tcl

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
	$$(call orfs,$(1),run RUN_SCRIPT=$(FLOW_SCRIPTS)/place_report.tcl RUN_LOG_NAME_STEM=3_6_place_report)
	cp $$< $$@
endef

$(eval $(call level_stages,dcmp_lane))
$(eval $(call level_stages,dcmp))

# Lane views for the top, one corner a session
$(FLOW_BUILD)/dcmp_lane/views.hash: $(FLOW_BUILD)/dcmp_lane/place.stamp FORCE
	$(call hash_inputs,$(FLOW_SCRIPTS)/lane_views.tcl $<,)

$(FLOW_BUILD)/dcmp_lane/views.stamp: $(FLOW_BUILD)/dcmp_lane/views.hash
	$(call orfs,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=3_7_views_slow CORNERS=slow)
	$(call orfs,dcmp_lane,run RUN_SCRIPT=$(FLOW_SCRIPTS)/lane_views.tcl RUN_LOG_NAME_STEM=3_7_views_fast CORNERS=fast)
	cp $< $@

$(LANE_VIEWS)/dcmp_lane.lef $(LANE_VIEWS)/dcmp_lane_slow.lib $(LANE_VIEWS)/dcmp_lane_fast.lib: $(FLOW_BUILD)/dcmp_lane/views.stamp

$(FLOW_BUILD)/dcmp/synth.hash: $(FLOW_BUILD)/dcmp_lane/views.stamp

# Bump feed points of the top, per rail
$(FLOW_BUILD)/dcmp/bumps.tsv: $(FLOW_BUILD)/dcmp/floorplan.stamp $(FLOW_SCRIPTS)/bumps.py
	openroad -python -exit $(FLOW_SCRIPTS)/bumps.py \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/2_floorplan.odb $@

# Floorplan and scan targets of a placed level
lane-check: $(FLOW_BUILD)/dcmp_lane/place.stamp
	openroad -python -exit $(FLOW_SCRIPTS)/check_floorplan.py dcmp_lane \
	  $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base/3_place.odb $(DCMP_ROOT)/flow/dcmp_lane/config.mk \
	  $(FLOW_BUILD)/dcmp_lane/results/asap7/dcmp_lane/base/scan_chains.txt

top-check: $(FLOW_BUILD)/dcmp/place.stamp
	openroad -python -exit $(FLOW_SCRIPTS)/check_floorplan.py dcmp \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/3_place.odb $(DCMP_ROOT)/flow/dcmp/config.mk \
	  $(FLOW_BUILD)/dcmp/results/asap7/dcmp/base/scan_chains.txt

.PHONY: lane-synth lane-floorplan lane-place lane-views lane-check top-synth top-floorplan top-place top-bumps top-check
lane-synth: $(FLOW_BUILD)/dcmp_lane/synth.stamp
lane-floorplan: $(FLOW_BUILD)/dcmp_lane/floorplan.stamp
lane-place: $(FLOW_BUILD)/dcmp_lane/place.stamp
lane-views: $(FLOW_BUILD)/dcmp_lane/views.stamp
top-synth: $(FLOW_BUILD)/dcmp/synth.stamp
top-floorplan: $(FLOW_BUILD)/dcmp/floorplan.stamp
top-place: $(FLOW_BUILD)/dcmp/place.stamp
top-bumps: $(FLOW_BUILD)/dcmp/bumps.tsv
