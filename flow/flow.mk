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
TOP_DIE_HEIGHT ?= 1870

# TOP OUTLINE
# wide: release 1.4's top (variant base) on the frozen slice's views.
# compact: release 1.5's top (variant compact) on the ECO slice's views,
# with the strip heights and channels derived in the specification.
TOP_OUTLINE ?= wide
ifeq ($(TOP_OUTLINE),compact)
TOP_VARIANT ?= compact
TOP_SLICE_VIEWS = $(FLOW_BUILD)/eco/views
TOP_SLICE_VARIANT = eco
else
TOP_VARIANT ?= base
TOP_SLICE_VIEWS = $(SLICE_VIEWS)
TOP_SLICE_VARIANT = $(SLICE_VARIANT)
endif
TOP_SOUTH_HEIGHT ?= 204.12
TOP_NORTH_HEIGHT ?= 320
TOP_CHANNELS ?= 24.96 39.84 24.96
TOP_COMPACT_NORTH_WIDTH ?= 2200
TOP_EDGE_KEEPOUT ?= 7.2
TOP_COMPACT_FENCE_SHARE ?= 0.45
TOP_PIN_DEPTH ?= 0.72
TOP_COMPACT_FENCE_CELLS ?= u_control.u_scoreboard. u_control.u_sequencer.u_id_queue.
TOP_SLICE_ARGS = SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_VARIANT=$(TOP_SLICE_VARIANT)

PLATFORM_NAME := ihp-sg13g2

# The platform bars sg13g2_slgcp_1, which the RTL's clock gates use, so
# the list is given here in full.
FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ORFS results folder of a level and variant
results = $(FLOW_BUILD)/$(1)/results/$(PLATFORM_NAME)/$(1)/$(2)
reports = $(FLOW_BUILD)/$(1)/reports/$(PLATFORM_NAME)/$(1)/$(2)

# One call of the stock flow. The synthesized netlist is copied in by the
# rules below, so make is told never to rebuild it (-o). The stock flow
# judges its hooks and inputs by date; they are marked old here too (-o),
# since flow/common/stale.sh judges them by content instead.
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	  WORK_HOME=$(FLOW_BUILD)/$(1) \
	  FLOW_VARIANT=$(2) \
	  OPENROAD_EXE=$(PNR) \
	  NUM_CORES=$(FLOW_THREADS) \
	  FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) ESTIMATE_HOOK=$(ESTIMATE_HOOK) \
	  $(3) \
	  -o $(call results,$(1),$(2))/1_1_yosys_canonicalize.rtlil \
	  -o $(call results,$(1),$(2))/1_2_yosys.v \
	  -o $(call results,$(1),$(2))/1_2_yosys.sdc \
	  $(foreach file,$(call stage_files,$(1),$(2)),-o $(file)) \
	  $(4)
endef

# STAGE INPUTS
# Each stage database lists the hooks and inputs it is built from and the
# sections of its level's config.mk that set it. A database is removed
# when their content changes; the stock flow then rebuilds it and every
# later stage.
stage_inputs = \
  "1_synth.odb|HEAD,SRAMS,MACROS|$(call results,$(1),$(2))/1_2_yosys.v $(call results,$(1),$(2))/1_2_yosys.sdc \
    $(FLOW_BUILD)/$(1)/size_$(2).mk flow/common/config.mk flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/parasitics.tcl $(ESTIMATE_HOOK) $(3)" \
  "2_1_floorplan.odb|FLOORPLAN,SCAN|flow/common/scan_swap.tcl flow/common/scan_cells.tcl flow/$(1)/pins.tcl" \
  "2_2_floorplan_macro.odb||flow/$(1)/macros.tcl flow/common/macro_utils.tcl" \
  "2_3_floorplan_tapcell.odb||flow/common/tapcell.tcl" \
  "2_4_floorplan_pdn.odb||flow/$(1)/pdn.tcl" \
  "3_1_place_gp_skip_io.odb|PLACE|flow/common/scan_stitch.tcl" \
  "3_5_place_dp.odb||flow/common/place_repair.tcl" \
  "4_1_cts.odb|CLOCK TREE|flow/common/cts_repair.tcl $(wildcard flow/$(1)/cts.tcl flow/$(1)/clock_plan.tcl flow/$(1)/branch_balance.tcl)" \
  "5_1_grt.odb|ROUTE|$(wildcard flow/$(1)/antennas.tcl)" \
  "5_2_route.odb||$(ROUTE_REPAIR_HOOK)" \
  "5_3_fillcell.odb|FINISH|flow/common/hold_fix.tcl flow/common/shift_hold.tcl flow/common/extract.tcl $(wildcard flow/$(1)/balance.tcl flow/$(1)/branch_balance.tcl)"

# Every file named above, for the stock flow's -o
stage_files = $(abspath $(foreach word,$(subst |, ,$(subst ",,$(call stage_inputs,$(1),$(2),$(call level_inputs,$(1))))),$(if $(findstring /,$(word)),$(word))))

# The top is also built from the slice's views, and a level from any files
# that LEVEL_EXTRA_INPUTS names
level_inputs = $(if $(filter lrc_top,$(1)),$(addprefix $(TOP_SLICE_VIEWS)/,lrc_slice.lef lrc_slice_slow.lib lrc_slice_typ.lib lrc_slice_fast.lib)) $(LEVEL_EXTRA_INPUTS)

define stale
	@flow/common/stale.sh $(call results,$(1),$(2)) flow/$(1)/config.mk $(call stage_inputs,$(1),$(2),$(call level_inputs,$(1)))
endef

# Routing in two calls of the stock flow: the ends that miss hold in shift
# are listed on the routed design (shift_hold.tcl), and the hold fix ahead
# of the fill cells takes them with the functional ones.
define route_level
	$(call orfs,$(1),$(2),$(3),$(call results,$(1),$(2))/5_2_route.odb)
	rm -f $(call results,$(1),$(2))/shift_hold.txt
	$(call orfs,$(1),$(2),$(3) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold,run)
	grep -qx end $(call results,$(1),$(2))/shift_hold.txt
	$(call orfs,$(1),$(2),$(3),finish)
	$(call layout_record,$(1),$(2),$(or $(LAYOUT_NAME),$(1)_$(2)),$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'))
endef

# The name of a routed layout (LAYOUT_NAME on the routing target's command
# line, or level and variant) and the commit it was routed from, for the
# hand-off. It is written only when the layout is newer than the record.
# $(call layout_record,LEVEL,VARIANT,NAME,COMMIT)
define layout_record
	record=$(call results,$(1),$(2))/6_final.record; \
	if [ ! -f $$record ] || [ $(call results,$(1),$(2))/6_final.odb -nt $$record ]; then \
	  printf 'layout %s\ncommit %s\n' "$(3)" "$(4)" > $$record; \
	fi; \
	cat $$record
endef

# A layout routed before its record was kept, or renamed afterwards:
# make layout-record LEVEL=lrc_top NAME=top_route_17 COMMIT=5cd43c9
.PHONY: layout-record
layout-record:
	test -s $(call results,$(LEVEL),$(if $(filter lrc_slice,$(LEVEL)),$(SLICE_VARIANT),$(TOP_VARIANT)))/6_final.odb
	test -n "$(NAME)" && test -n "$(COMMIT)"
	git cat-file -e $(COMMIT)^{commit}
	printf 'layout %s\ncommit %s\n' "$(NAME)" "$(COMMIT)" \
	  > $(call results,$(LEVEL),$(if $(filter lrc_slice,$(LEVEL)),$(SLICE_VARIANT),$(TOP_VARIANT)))/6_final.record

# Netlist and constraints into a results folder, only when they differ
define netlist_in
	@mkdir -p $(3)
	@if ! cmp -s $(1) $(3)/1_2_yosys.v || ! cmp -s $(2) $(3)/1_2_yosys.sdc; then \
	  cp $(1) $(3)/1_2_yosys.v; cp $(dir $(2))*.sdc $(3)/; cp $(2) $(3)/1_2_yosys.sdc; \
	  echo "netlist or constraints copied into $(3)"; \
	fi
endef

.PHONY: slice-floorplan slice-place slice-route slice-views top-views top-floorplan top-place top-route flow-place flow-route floorplan-check floorplan-check-slice floorplan-check-top floorplan-check-bad

# SLICE
SLICE_RESULTS = $(call results,lrc_slice,$(SLICE_VARIANT))
SLICE_SIZE = $(FLOW_BUILD)/lrc_slice/size_$(SLICE_VARIANT).mk
SLICE_SRAM_GAP = $(shell sed -n 's/^export SLICE_SRAM_GAP = //p' flow/lrc_slice/config.mk)

$(SLICE_SIZE): $(SLICE_NETLIST) flow/lrc_slice/size.tcl flow/lrc_slice/config.mk
	@mkdir -p $(dir $@)
	SLICE_NETLIST=$(SLICE_NETLIST) SLICE_CELL_AREA_UM2=$(SLICE_CELL_AREA_UM2) SRAM_DIR=$(SRAM_DIR) SLICE_SRAM_GAP=$(SLICE_SRAM_GAP) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) $(PNR) -exit -no_init flow/lrc_slice/size.tcl > $@.log && grep '^export' $@.log > $@

slice-floorplan slice-place: $(SLICE_SIZE)
	$(call netlist_in,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_RESULTS))
	$(call stale,lrc_slice,$(SLICE_VARIANT))
	$(call orfs,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) SLICE_MACRO_STYLE=$(SLICE_MACRO_STYLE),$(if $(filter slice-floorplan,$@),floorplan,place))
	$(MAKE) --no-print-directory layout-report LEVEL=lrc_slice VARIANT=$(SLICE_VARIANT) STAGE=$(if $(filter slice-floorplan,$@),2_floorplan,3_place)

# Clock tree, routing, fill cells and GDS
slice-route: $(SLICE_SIZE)
	$(call netlist_in,$(SLICE_NETLIST),$(SLICE_SDC),$(SLICE_RESULTS))
	$(call stale,lrc_slice,$(SLICE_VARIANT))
	$(call route_level,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) SLICE_MACRO_STYLE=$(SLICE_MACRO_STYLE))
	$(MAKE) --no-print-directory final-report LEVEL=lrc_slice VARIANT=$(SLICE_VARIANT)

# Abstract and timing views of the routed slice, one corner a session
SLICE_VIEWS = $(FLOW_BUILD)/lrc_slice/views

# The views are written aside and replace the old ones only when they
# differ, so that the top does not start again for nothing.
slice-views: slice-route
	rm -rf $(SLICE_VIEWS)/new
	for corner in slow typ fast; do \
	  $(call orfs,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) CORNERS=$$corner VIEWS_STAGE=6_final \
	    VIEWS_SDC=$(SLICE_SDC) VIEWS_DIR=$(SLICE_VIEWS)/new RUN_SCRIPT=$(FLOW_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner,run) || exit 1; \
	  test -s $(SLICE_VIEWS)/new/lrc_slice_$$corner.lib || exit 1; \
	done
	test -s $(SLICE_VIEWS)/new/lrc_slice.lef
	test -s $(SLICE_VIEWS)/new/lrc_slice.spef
	for view in lrc_slice.lef lrc_slice.spef lrc_slice_slow.lib lrc_slice_typ.lib lrc_slice_fast.lib; do \
	  cmp -s $(SLICE_VIEWS)/new/$$view $(SLICE_VIEWS)/$$view || cp $(SLICE_VIEWS)/new/$$view $(SLICE_VIEWS)/$$view; \
	done

$(SLICE_VIEWS)/lrc_slice.lef:
	$(MAKE) --no-print-directory slice-views

# TOP
TOP_RESULTS = $(call results,lrc_top,$(TOP_VARIANT))
TOP_SIZE = $(FLOW_BUILD)/lrc_top/size_$(TOP_VARIANT).mk

# The compact outline needs the ECO slice's views (make eco-layout).
$(TOP_SIZE): $(if $(filter compact,$(TOP_OUTLINE)),,$(SLICE_VIEWS)/lrc_slice.lef) flow/lrc_top/size.tcl flow/flow.mk
	@mkdir -p $(dir $@)
	test -s $(TOP_SLICE_VIEWS)/lrc_slice.lef
	SLICE_LEF=$(TOP_SLICE_VIEWS)/lrc_slice.lef PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  TOP_OUTLINE=$(TOP_OUTLINE) TOP_DIE_HEIGHT=$(TOP_DIE_HEIGHT) TOP_SOUTH_HEIGHT=$(TOP_SOUTH_HEIGHT) \
	  TOP_NORTH_HEIGHT=$(TOP_NORTH_HEIGHT) TOP_CHANNELS="$(TOP_CHANNELS)" TOP_NORTH_WIDTH=$(TOP_COMPACT_NORTH_WIDTH) \
	  TOP_EDGE_KEEPOUT=$(TOP_EDGE_KEEPOUT) TOP_FENCE_SHARE=$(TOP_COMPACT_FENCE_SHARE) TOP_PIN_DEPTH=$(TOP_PIN_DEPTH) \
	  TOP_FENCE_CELLS="$(TOP_COMPACT_FENCE_CELLS)" \
	  $(PNR) -exit -no_init flow/lrc_top/size.tcl > $@.log && grep '^export' $@.log > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

top-floorplan top-place: $(TOP_SIZE)
	$(call netlist_in,$(TOP_NETLIST),$(TOP_SDC),$(TOP_RESULTS))
	$(call stale,lrc_top,$(TOP_VARIANT))
	$(call orfs,lrc_top,$(TOP_VARIANT),SIZE_MK=$(TOP_SIZE) $(TOP_SLICE_ARGS),$(if $(filter top-floorplan,$@),floorplan,place))
	$(MAKE) --no-print-directory layout-report LEVEL=lrc_top VARIANT=$(TOP_VARIANT) STAGE=$(if $(filter top-floorplan,$@),2_floorplan,3_place)

flow-place: slice-views top-place

top-route: $(TOP_SIZE)
	$(call netlist_in,$(TOP_NETLIST),$(TOP_SDC),$(TOP_RESULTS))
	$(call stale,lrc_top,$(TOP_VARIANT))
	$(call route_level,lrc_top,$(TOP_VARIANT),SIZE_MK=$(TOP_SIZE) $(TOP_SLICE_ARGS))
	$(MAKE) --no-print-directory final-report LEVEL=lrc_top VARIANT=$(TOP_VARIANT)

flow-route: slice-views top-route

# Abstract, parasitics and timing views of the routed top for the chip, one
# corner a session. The typical corner is left out: the top's flow has no
# typical view of the slice, and the chip times the block at slow and fast.
# Its TopMetal2 carries supply alone and is left open in the abstract.
TOP_VIEWS = $(FLOW_BUILD)/lrc_top/views
TOP_VIEW_CORNERS = slow fast

$(TOP_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory top-route

top-views: $(TOP_SIZE) $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	for corner in $(TOP_VIEW_CORNERS); do \
	  $(call orfs,lrc_top,$(TOP_VARIANT),SIZE_MK=$(TOP_SIZE) $(TOP_SLICE_ARGS) CORNERS=$$corner VIEWS_STAGE=6_final \
	    VIEWS_SDC=$(TOP_SDC) VIEWS_DIR=$(TOP_VIEWS) VIEWS_OPEN_LAYERS=TopMetal2 \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner,run) || exit 1; \
	  test -s $(TOP_VIEWS)/lrc_top_$$corner.lib || exit 1; \
	done
	test -s $(TOP_VIEWS)/lrc_top.lef
	test -s $(TOP_VIEWS)/lrc_top.spef

$(TOP_VIEWS)/lrc_top.lef:
	$(MAKE) --no-print-directory top-views

# DEF OF THE PLACED LEVELS
# The routing targets leave no DEF of the placement; the placed-design checks
# and the early sign-off read it. It is written afresh each time.
.PHONY: place-def
place-def:
	rm -f $(SLICE_RESULTS)/3_place.def $(TOP_RESULTS)/3_place.def
	$(call orfs,lrc_slice,$(SLICE_VARIANT),SIZE_MK=$(SLICE_SIZE) STAGE=3_place \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def,run)
	$(call orfs,lrc_top,$(TOP_VARIANT),SIZE_MK=$(TOP_SIZE) $(TOP_SLICE_ARGS) STAGE=3_place \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def,run)
	test -s $(SLICE_RESULTS)/3_place.def
	test -s $(TOP_RESULTS)/3_place.def

# REPORTS
# Timing and global route of the placed design, its DEF for the open tools
# and a picture. The stock flow's run target hides the script's exit code,
# so the summary's last line is the proof that it ran.
.PHONY: layout-report
layout-report:
	rm -f $(call reports,$(LEVEL),$(VARIANT))/route_trial_$(STAGE).txt
	$(call orfs,$(LEVEL),$(VARIANT),SIZE_MK=$(FLOW_BUILD)/$(LEVEL)/size_$(VARIANT).mk $(if $(filter lrc_top,$(LEVEL)),$(TOP_SLICE_ARGS)) STAGE=$(STAGE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/route_trial.tcl RUN_LOG_NAME_STEM=route_trial_$(STAGE),run)
	$(if $(filter 3_place,$(STAGE)),grep -q '^worst_usage_pct ' $(call reports,$(LEVEL),$(VARIANT))/route_trial_$(STAGE).txt)
	QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) DEF=$(call results,$(LEVEL),$(VARIANT))/$(STAGE).def \
	  PNG=$(call reports,$(LEVEL),$(VARIANT))/$(STAGE).png FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl

# Timing of the routed design by mode and corner, one session each, from
# extracted parasitics, and a picture of the routed level
TIMING_MODES = func shift
TIMING_CORNERS = slow fast

.PHONY: final-report
final-report:
	for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  rm -f $(call reports,$(LEVEL),$(VARIANT))/final_$${mode}_$$corner.txt; \
	  $(call orfs,$(LEVEL),$(VARIANT),SIZE_MK=$(FLOW_BUILD)/$(LEVEL)/size_$(VARIANT).mk $(if $(filter lrc_top,$(LEVEL)),$(TOP_SLICE_ARGS)) TIMING_MODE=$$mode \
	    CORNERS=$$corner RUN_SCRIPT=$(FLOW_ROOT)/flow/common/final_report.tcl \
	    RUN_LOG_NAME_STEM=final_$${mode}_$$corner,run) || exit 1; \
	  grep -q '^unrouted_nets ' $(call reports,$(LEVEL),$(VARIANT))/final_$${mode}_$$corner.txt || exit 1; \
	done; done
	QT_QPA_PLATFORM=offscreen LEVEL=$(LEVEL) DEF=$(call results,$(LEVEL),$(VARIANT))/6_final.def PICTURE_WIDTH=800 \
	  PNG=$(call reports,$(LEVEL),$(VARIANT))/6_final.png FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME) \
	  $(OPENROAD) -exit -no_init flow/common/picture.tcl

# PICTURES
# A small picture of each routed level from its GDS, with the placed cells,
# the SRAMs and slices and the upper metals, named after the layout record
# where there is one
PICTURES = $(FLOW_BUILD)/pictures
PICTURE_PYTHON ?= $(PYTHON_EXE)

$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory slice-route

.PHONY: pictures
pictures: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	test -n "$(PICTURE_PYTHON)"
	mkdir -p $(PICTURES)
	for entry in lrc_slice:$(SLICE_RESULTS):1000 lrc_top:$(TOP_RESULTS):1400; do \
	  IFS=: read level results width <<< "$$entry"; \
	  name=$$(sed -n 's/^layout //p' $$results/6_final.record 2>/dev/null); \
	  test -s $$results/6_final.gds || exit 1; \
	  $(PICTURE_PYTHON) flow/common/picture.py $$results/6_final.gds $(PICTURES)/$${name:-$$level}.png $$width || exit 1; \
	done
	ls -l $(PICTURES)

# CI check of the routed levels: router DRC, unrouted nets and negative
# slack in the final reports that signoff/pending does not list
ROUTE_CHECK = LEVEL=$(1) REPORTS=$(call reports,$(1),$(2)) LOGS=$(FLOW_BUILD)/$(1)/logs/$(PLATFORM_NAME)/$(1)/$(2) \
  RESULTS=$(call results,$(1),$(2)) PENDING=$(3) tclsh scripts/check_route.tcl

.PHONY: route-check route-check-bad
route-check:
	$(call ROUTE_CHECK,lrc_slice,$(SLICE_VARIANT),signoff/pending)
	$(call ROUTE_CHECK,lrc_top,$(TOP_VARIANT),signoff/pending)

# The check must fail on the slice's reports with one hold slack made
# negative and no pending rows.
ROUTE_BAD = $(FLOW_BUILD)/lrc_slice/route_check_bad

route-check-bad:
	rm -rf $(ROUTE_BAD) && mkdir -p $(ROUTE_BAD)/reports
	cp $(call reports,lrc_slice,$(SLICE_VARIANT))/final_*.txt $(ROUTE_BAD)/reports/
	cp $(call reports,lrc_slice,$(SLICE_VARIANT))/5_route_drc.rpt $(ROUTE_BAD)/reports/
	sed -i 's/^hold_wns .*/hold_wns -0.012/' $(ROUTE_BAD)/reports/final_func_fast.txt
	: > $(ROUTE_BAD)/pending
	if LEVEL=lrc_slice REPORTS=$(ROUTE_BAD)/reports LOGS=$(FLOW_BUILD)/lrc_slice/logs/$(PLATFORM_NAME)/lrc_slice/$(SLICE_VARIANT) \
	  RESULTS=$(call results,lrc_slice,$(SLICE_VARIANT)) PENDING=$(ROUTE_BAD)/pending \
	  tclsh scripts/check_route.tcl > $(ROUTE_BAD)/check.log 2>&1; then \
	  echo "check_route passed a negative hold slack"; exit 1; \
	fi
	grep '^FAIL flow/lrc_slice:slack final_func_fast hold_wns -0.012' $(ROUTE_BAD)/check.log

# CI check of the routed design and the flow settings against the
# floorplan and scan targets
CHECK_ENV = FLOW_BUILD=$(FLOW_BUILD) SRAM_DIR=$(SRAM_DIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/$(PLATFORM_NAME)

floorplan-check: floorplan-check-slice floorplan-check-top

floorplan-check-slice:
	LEVEL=lrc_slice DEF=$(SLICE_RESULTS)/6_final.def CONFIG="flow/lrc_slice/config.mk flow/common/config.mk" $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

floorplan-check-top:
	LEVEL=lrc_top DEF=$(TOP_RESULTS)/6_final.def CONFIG="flow/lrc_top/config.mk flow/common/config.mk" $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail on a slice whose beat-k SRAM of channel A is left
# unturned (orientation N, pins south, off its band).
CHECK_BAD = $(FLOW_BUILD)/lrc_slice/check_bad

floorplan-check-bad:
	@mkdir -p $(CHECK_BAD)
	sed -E 's/^( *- u_channel_a\.u_low_sram\.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) [A-Z]+ ;/\1 N ;/' \
	  $(SLICE_RESULTS)/6_final.def > $(CHECK_BAD)/6_final.def
	! cmp -s $(SLICE_RESULTS)/6_final.def $(CHECK_BAD)/6_final.def
	if LEVEL=lrc_slice DEF=$(CHECK_BAD)/6_final.def CONFIG="flow/lrc_slice/config.mk flow/common/config.mk" $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CHECK_BAD)/check.log 2>&1; then \
	  echo "check_floorplan passed a slice with an unturned SRAM"; exit 1; \
	fi
	grep '^FAIL' $(CHECK_BAD)/check.log
