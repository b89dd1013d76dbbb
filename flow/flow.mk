FLOW_HOME ?= /opt/orfs/flow

# Programs come from tools/tools.mk; these defaults are the open tools
PNR ?= $(shell command -v openroad)
OPENROAD ?= $(shell command -v openroad)
FLOW_THREADS ?= 8
FLOW_ROOT := $(abspath .)
FLOW_BUILD := $(abspath $(BUILD))

SLICE_NETLIST ?= $(FLOW_BUILD)/synth/lrc_slice/synth.v
SLICE_SDC ?= $(FLOW_ROOT)/constraints/lrc_slice_func.sdc
TOP_NETLIST ?= $(FLOW_BUILD)/synth/lrc_top/synth.v
TOP_SDC ?= $(FLOW_ROOT)/constraints/lrc_top_func.sdc
SLICE_VARIANT ?= base
SLICE_MACRO_STYLE ?= columns
SLICE_CELL_AREA_UM2 ?=
TOP_VARIANT ?= base
TOP_DIE_WIDTH ?= 3600
TOP_DIE_HEIGHT ?= 1870

PLATFORM_NAME := ihp-sg13g2

# The platform bars sg13g2_slgcp_1, which the RTL's clock gates use, so
# the list is given here in full.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ORFS results folder of a level and variant
results = $(FLOW_BUILD)/$(1)/results/$(PLATFORM_NAME)/$(1)/$(2)
reports = $(FLOW_BUILD)/$(1)/reports/$(PLATFORM_NAME)/$(1)/$(2)

# One call of the stock flow. The synthesized netlist is copied in by the
# rules below, so make is told never to rebuild it (-o), and a hook that is
# newer than its stage's database removes that database.
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) \
	  FLOW_VARIANT=$(2) \
	  OPENROAD_EXE=$(PNR) \
	  NUM_CORES=$(FLOW_THREADS) \
	  FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  $(3) \
	  -o $(call results,$(1),$(2))/1_1_yosys_canonicalize.rtlil \
	  -o $(call results,$(1),$(2))/1_2_yosys.v \
	  -o $(call results,$(1),$(2))/1_2_yosys.sdc \
	  $(4)
endef

# Stage databases removed when a hook of that stage changes
define stale_hooks
	@mkdir -p $(2)
	@for pair in \
	  "1_synth.odb:flow/$(1)/config.mk flow/common/tracks.tcl flow/common/fastroute.tcl $(3)" \
	  "2_1_floorplan.odb:flow/common/scan_swap.tcl flow/common/scan_cells.tcl flow/$(1)/pins.tcl" \
	  "2_2_floorplan_macro.odb:flow/$(1)/macros.tcl flow/common/macro_utils.tcl" \
	  "2_3_floorplan_tapcell.odb:flow/common/tapcell.tcl" \
	  "2_4_floorplan_pdn.odb:flow/$(1)/pdn.tcl" \
	  "3_1_place_gp_skip_io.odb:flow/common/scan_stitch.tcl" \
	  "3_5_place_dp.odb:flow/common/place_repair.tcl" ; do \
	  odb=$(2)/$${pair%%:*}; \
	  for hook in $${pair#*:}; do \
	    if [ -f $$odb ] && [ -f $$hook ] && [ $$hook -nt $$odb ]; then rm -f $$odb; echo "$$hook changed: $$odb removed"; fi; \
	  done; \
	done
endef

# Netlist and constraints into a results folder
define netlist_in
	@mkdir -p $(3)
	@if ! cmp -s $(1) $(3)/1_2_yosys.v || ! cmp -s $(2) $(3)/1_2_yosys.sdc; then \
	  cp $(1) $(3)/1_2_yosys.v; cp $(dir $(2))*.sdc $(3)/; cp $(2) $(3)/1_2_yosys.sdc; \
	  rm -f $(3)/1_synth.odb; echo "netlist or constraints changed: $(3) starts again"; \
	fi
endef

.PHONY: slice-floorplan slice-place slice-views top-floorplan top-place flow-place floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-bad

# SLICE
SLICE_RESULTS = $(call results,lrc_slice,$(SLICE_VARIANT))
SLICE_SIZE = $(FLOW_BUILD)/lrc_slice/size_$(SLICE_VARIANT).mk

$(SLICE_SIZE): $(SLICE_NETLIST) flow/lrc_slice/size.tcl
	@mkdir -p $(dir $@)
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_CELL_AREA_UM2=$(SLICE_CELL_AREA_UM2) SRAM_DIR=$(SRAM_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) $(PNR) -exit -no_init flow/lrc_slice/size.tcl > $@.log && grep '^export' $@.log > $@

slice-floorplan slice-place: $(SLICE_SIZE)
	$(call netlist_in,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_RESULTS))
	$(call stale_hooks,lrc_slice,$(SLICE_RESULTS),$(SLICE_SIZE))
	$(call orfs,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) SLICE_MACRO_STYLE=$(SLICE_MACRO_STYLE),$(if $(filter slice-floorplan,$@),floorplan,place))
	$(MAKE) --no-print-directory layout-report LEVEL=lrc_slice VARIANT=$(SLICE_VARIANT) STAGE=$(if $(filter slice-floorplan,$@),2_floorplan,3_place)

# Abstract and timing views of the placed slice, one corner a session
SLICE_VIEWS = $(FLOW_BUILD)/lrc_slice/views

# The views are written aside and replace the old ones only when they
# differ, so that the top does not start again for nothing.
slice-views: slice-place
	rm -rf $(SLICE_VIEWS)/new
	for corner in slow typ fast; do \
	  $(call orfs,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) CORNERS=$$corner VIEWS_STAGE=3_place \
	    VIEWS_SDC=$(SLICE_SDC) VIEWS_DIR=$(SLICE_VIEWS)/new RUN_SCRIPT=$(FLOW_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner,run) || exit 1; \
	  test -s $(SLICE_VIEWS)/new/lrc_slice_$$corner.lib || exit 1; \
	done
	test -s $(SLICE_VIEWS)/new/lrc_slice.lef
	for view in lrc_slice.lef lrc_slice_slow.lib lrc_slice_typ.lib lrc_slice_fast.lib; do \
	  cmp -s $(SLICE_VIEWS)/new/$$view $(SLICE_VIEWS)/$$view || cp $(SLICE_VIEWS)/new/$$view $(SLICE_VIEWS)/$$view; \
	done

$(SLICE_VIEWS)/lrc_slice.lef:
	$(MAKE) --no-print-directory slice-views

# TOP
TOP_RESULTS = $(call results,lrc_top,$(TOP_VARIANT))
TOP_SIZE = $(FLOW_BUILD)/lrc_top/size_$(TOP_VARIANT).mk

$(TOP_SIZE): $(SLICE_VIEWS)/lrc_slice.lef flow/lrc_top/size.tcl
	@mkdir -p $(dir $@)
	SLICE_LEF=$(SLICE_VIEWS)/lrc_slice.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  TOP_DIE_WIDTH=$(TOP_DIE_WIDTH) TOP_DIE_HEIGHT=$(TOP_DIE_HEIGHT) \
	  $(PNR) -exit -no_init flow/lrc_top/size.tcl > $@.log && grep '^export' $@.log > $@

top-floorplan top-place: $(TOP_SIZE)
	$(call netlist_in,$(TOP_NETLIST),$(TOP_SDC),$(TOP_RESULTS))
	$(call stale_hooks,lrc_top,$(TOP_RESULTS),$(TOP_SIZE) $(SLICE_VIEWS)/lrc_slice_slow.lib $(SLICE_VIEWS)/lrc_slice_fast.lib)
	$(call orfs,lrc_top,$(TOP_VARIANT),SIZE_MK=$(TOP_SIZE),$(if $(filter top-floorplan,$@),floorplan,place))
	$(MAKE) --no-print-directory layout-report LEVEL=lrc_top VARIANT=$(TOP_VARIANT) STAGE=$(if $(filter top-floorplan,$@),2_floorplan,3_place)

flow-place: slice-views top-place

# REPORTS
# Timing and global route of the placed design, its DEF for the open tools
# and a picture. The stock flow's run target hides the script's exit code,
# so the summary's last line is the proof that it ran.
.PHONY: layout-report
layout-report:
	rm -f $(call reports,$(LEVEL),$(VARIANT))/route_trial_$(STAGE).txt
	$(call orfs,$(LEVEL),$(VARIANT),SIZE_MK=$(FLOW_BUILD)/$(LEVEL)/size_$(VARIANT).mk STAGE=$(STAGE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/route_trial.tcl RUN_LOG_NAME_STEM=route_trial_$(STAGE),run)
	$(if $(filter 3_place,$(STAGE)),grep -q '^worst_usage_pct ' $(call reports,$(LEVEL),$(VARIANT))/route_trial_$(STAGE).txt)
	QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) DEF=$(call results,$(LEVEL),$(VARIANT))/$(STAGE).def \
	  PNG=$(call reports,$(LEVEL),$(VARIANT))/$(STAGE).png FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl

# CI check of the placed design and the flow settings against the
# floorplan and scan targets
CHECK_ENV = FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice:
	LEVEL=lrc_slice DEF=$(SLICE_RESULTS)/3_place.def CONFIG=flow/lrc_slice/config.mk $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

floorplan-check-top:
	LEVEL=lrc_top DEF=$(TOP_RESULTS)/3_place.def CONFIG=flow/lrc_top/config.mk $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a slice whose beat-k SRAM of channel A is left
# unturned (orientation N, pins south, off its band).
CHECK_BAD = $(FLOW_BUILD)/lrc_slice/check_bad

floorplan-check-bad:
	@mkdir -p $(CHECK_BAD)
	sed -E 's/^( *- u_channel_a\.u_low_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+ ;/\1 N ;/' \
	  $(SLICE_RESULTS)/3_place.def > $(CHECK_BAD)/3_place.def
	! cmp -s $(SLICE_RESULTS)/3_place.def $(CHECK_BAD)/3_place.def
	if LEVEL=lrc_slice DEF=$(CHECK_BAD)/3_place.def CONFIG=flow/lrc_slice/config.mk $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECK_BAD)/check.log 2>&1; then \
	  echo "check_floorplan passed a slice with an unturned SRAM"; exit 1; \
	fi
	grep '^FAIL' $(CHECK_BAD)/check.log
