# SETTINGS
# Layout stage of both levels; a stage with its own SPEF (6_final) is read with it,
# an earlier one (4_cts, 5_route) gets parasitics estimated from placement.
TIMING_STAGE ?= 6_final
# With TIMING_PARASITICS=views, a routed level is read with the SPEF written beside its views, which the
# hand-off carries, in place of the stock flow's 6_final.spef.
TIMING_PARASITICS ?= stage
TIMING_DIR = $(abspath $(BUILD))/timing/$(TIMING_STAGE)$(if $(filter views,$(TIMING_PARASITICS)),_views)
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= func shift
TIMING_CPU ?= 0
TIMING_TIMEOUT ?= 900
TIMING_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)

.PHONY: clock-report clock-report-slice clock-report-top clock-report-bad flat-timing flat-timing-bad timing-checks

# $(call timing_session,LOG,PROGRAM SCRIPT): one session under the time-out and on the given cores. It sets
# failed=1 when the session fails, crashes or runs out of time, and says which.
define timing_session
	timeout -k 10 $(TIMING_TIMEOUT) taskset -c $(TIMING_CPU) $(2) > $(1) 2>&1; status=$$?; \
	  if [ $$status = 124 ] || [ $$status = 137 ]; then \
	    echo "FAIL $(notdir $(1)): no result within $(TIMING_TIMEOUT) s" >> $(1); \
	  elif [ $$status -gt 1 ]; then \
	    echo "FAIL $(notdir $(1)): exit status $$status" >> $(1); \
	  fi; \
	  [ $$status = 0 ] || failed=1
endef

timing-checks: clock-report flat-timing

timing_results = $(call results,$(1),$(if $(filter lrc_slice,$(1)),$(SLICE_VARIANT),$(TOP_VARIANT)))

# LAYOUTS
# The open tools cannot read the router's database, so a stage without a
# DEF gets one written by the layout program.
# $(call timing_def,LEVEL)
define timing_def
	mkdir -p $(TIMING_DIR)
	if [ -f $(call timing_results,$(1))/$(TIMING_STAGE).def ]; then \
	  ln -sf $(call timing_results,$(1))/$(TIMING_STAGE).def $(TIMING_DIR)/$(1).def; \
	else \
	  echo 'read_db $(call timing_results,$(1))/$(TIMING_STAGE).odb; write_def $(TIMING_DIR)/$(1).def' \
	    > $(TIMING_DIR)/$(1)_def.tcl; \
	  timeout -k 10 $(TIMING_TIMEOUT) $(PNR) -exit -no_init $(TIMING_DIR)/$(1)_def.tcl; \
	fi
	test -s $(TIMING_DIR)/$(1).def
endef

timing_views = $(if $(filter lrc_slice,$(1)),$(SLICE_VIEWS),$(TOP_VIEWS))
timing_spef = $(if $(filter views,$(TIMING_PARASITICS)),$(call timing_views,$(1))/$(1).spef,$(wildcard \
  $(call timing_results,$(1))/$(TIMING_STAGE).spef))

# CLOCK REPORT
# One session for each corner and mode. The slice runs first: the top adds
# its per-register insertion behind each slice clock pin.
# $(call clock_runs,LEVEL,MORE_ENVIRONMENT)
define clock_runs
	failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  export LEVEL=$(1) DEF=$(TIMING_DIR)/$(1).def STAGE=$(TIMING_STAGE) SPEF=$(call timing_spef,$(1)) \
	    CORNER=$$corner MODE=$$mode OUT=$(TIMING_DIR) EXPORT_DIR=$(if $(call timing_spef,$(1)),,$(TIMING_DIR)/export) \
	    PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) $(2); \
	  $(call timing_session,$(TIMING_DIR)/clock_$(1)_$${corner}_$$mode.log,$(OPENROAD) -exit -no_init scripts/clock_report.tcl); \
	  grep -E '^(FAIL|clock_report)' $(TIMING_DIR)/clock_$(1)_$${corner}_$$mode.log; \
	  grep -q '^clock_report $(1) '$$corner' '$$mode': ' $(TIMING_DIR)/clock_$(1)_$${corner}_$$mode.log || failed=1; \
	done; done; test $$failed = 0
endef

clock-report: clock-report-slice clock-report-top

clock-report-slice:
	$(call timing_def,lrc_slice)
	$(call clock_runs,lrc_slice,)

# The slice's figures are read per corner and mode from its own runs
clock-report-top: clock-report-slice
	$(call timing_def,lrc_top)
	$(call clock_runs,lrc_top,SLICE_VIEWS=$(SLICE_VIEWS) SLICE_SINKS=$(TIMING_DIR)/lrc_slice_$${corner}_$$mode.sinks)

# A skew limit of 0.1 ns, under the slice's measured skew, must fail that line
clock-report-bad:
	$(call timing_def,lrc_slice)
	mkdir -p $(TIMING_DIR)/bad
	failed=0; export LEVEL=lrc_slice DEF=$(TIMING_DIR)/lrc_slice.def STAGE=$(TIMING_STAGE) \
	  SPEF=$(call timing_spef,lrc_slice) CORNER=slow MODE=func OUT=$(TIMING_DIR)/bad LIMIT_DOMAIN_SKEW=0.1 \
	  PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR); \
	$(call timing_session,$(TIMING_DIR)/bad/clock.log,$(OPENROAD) -exit -no_init scripts/clock_report.tcl); \
	if [ $$failed = 0 ]; then echo "clock report passed a skew limit below the measured skew"; exit 1; fi
	grep '^FAIL lrc_slice slow func: skew within clk_core' $(TIMING_DIR)/bad/clock.log
	test "$$(grep -c '^FAIL' $(TIMING_DIR)/bad/clock.log)" = 1
	grep -q '^clock_report lrc_slice slow func: 1 failed' $(TIMING_DIR)/bad/clock.log

# FLAT TIMING
# Both levels' netlists linked at the top, each slice's parasitics read by instance path, one corner and mode
# a session. It runs in the layout program, which takes seconds where the stock timer took over 20 minutes.
# Routed stages bring their own netlist and SPEF; earlier ones take those written by the clock report.
timing_netlist = $(if $(call timing_spef,$(1)),$(call timing_results,$(1))/$(TIMING_STAGE).v,$(TIMING_DIR)/export/$(1).v)
timing_parasitics = $(or $(call timing_spef,$(1)),$(TIMING_DIR)/export/$(1).spef)
flat_inputs = PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
  TOP_NETLIST=$(call timing_netlist,lrc_top) TOP_SPEF=$(call timing_parasitics,lrc_top) TOP_STAGE=$(TIMING_STAGE) \
  SLICE_NETLIST=$(call timing_netlist,lrc_slice) SLICE_SPEF=$(call timing_parasitics,lrc_slice) \
  SLICE_STAGE=$(TIMING_STAGE)

flat-timing: $(if $(and $(call timing_spef,lrc_slice),$(call timing_spef,lrc_top)),,clock-report)
	mkdir -p $(TIMING_DIR)
	failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  export CORNER=$$corner MODE=$$mode OUT=$(TIMING_DIR) $(flat_inputs); \
	  $(call timing_session,$(TIMING_DIR)/flat_$${corner}_$$mode.log,$(PNR) -exit -no_init scripts/flat_timing.tcl); \
	  grep -E '^(FAIL|flat_timing)' $(TIMING_DIR)/flat_$${corner}_$$mode.log; \
	  grep -q '^flat_timing '$$corner' '$$mode': ' $(TIMING_DIR)/flat_$${corner}_$$mode.log || failed=1; \
	done; done; test $$failed = 0

# The functional constraints with 8 ns of setup uncertainty on clk_cfg, far beyond the 1.8 to 2.5 ns that
# the routed tops have left on its paths at the slow corner, must fail the clk_cfg setup line
flat-timing-bad: $(if $(and $(call timing_spef,lrc_slice),$(call timing_spef,lrc_top)),,clock-report)
	mkdir -p $(TIMING_DIR)/bad
	failed=0; export CORNER=slow MODE=func OUT=$(TIMING_DIR)/bad SDC=$(CURDIR)/tests/cases/flat_timing_tight_cfg.sdc \
	  $(flat_inputs); \
	$(call timing_session,$(TIMING_DIR)/bad/flat.log,$(PNR) -exit -no_init scripts/flat_timing.tcl); \
	if [ $$failed = 0 ]; then echo "flat timing passed 8 ns of clk_cfg setup uncertainty"; exit 1; fi
	grep '^FAIL slow func: setup WNS -[0-9.]* ns, TNS -[0-9.]* ns on clk_cfg' $(TIMING_DIR)/bad/flat.log
	grep -q '^flat_timing slow func: [0-9]* failed' $(TIMING_DIR)/bad/flat.log

# VIEWS
# Each level's timing models against its routed netlist with the SPEF of the views, at each corner, and
# its abstract against its routed DEF. The views are not rebuilt first: a stale view is what this finds.
# A port budget may differ by at most 15 ps. With the views' own SPEF the largest difference on
# top_route_17 and slice_route_13 is 7 ps, in clock-to-output, where the model interpolates linearly in
# load between table points at 3 and 23 fF (374 fF for the forwarded clocks) and the SDC's load is
# 20 fF; 15 ps is under a third of the 50 ps hold uncertainty of every clock. The scan outputs are
# timed in the model although the block's SDC cuts them in functional mode, since Liberty has no
# place for an exception to a port: they are listed and not judged.
# The slice's abstract is obstructed up to Metal5 and leaves TopMetal1 open between its supply straps; the
# top's is obstructed up to TopMetal1.
VIEWS_CHECK_DIR = $(abspath $(BUILD))/views_check
VIEWS_TOLERANCE = 0.015
VIEWS_MODEL_ONLY = scan_out*

.PHONY: views-check views-check-bad

# $(call views_level,LEVEL,VIEWS,SUPPLY_LAYER,MORE_ENVIRONMENT,OUT)
define views_level
	for corner in $(TIMING_CORNERS); do \
	  export LEVEL=$(1) CORNER=$$corner OUT=$(5) NETLIST=$(call timing_results,$(1))/6_final.v \
	    PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) TOLERANCE=$(VIEWS_TOLERANCE) \
	    MODEL_ONLY='$(VIEWS_MODEL_ONLY)' $(4); \
	  export SIDE=netlist SPEF=$(2)/$(1).spef SLICE_MODEL=$(SLICE_VIEWS)/lrc_slice_$$corner.lib; \
	  $(call timing_session,$(5)/$(1)_$${corner}_netlist.log,$(PNR) -exit -no_init scripts/check_views.tcl); \
	  grep -E '^FAIL' $(5)/$(1)_$${corner}_netlist.log; \
	  export SIDE=model MODEL=$(2)/$(1)_$$corner.lib; \
	  $(call timing_session,$(5)/$(1)_$$corner.log,$(PNR) -exit -no_init scripts/check_views.tcl); \
	  grep -E '^(FAIL|\| |check_views)' $(5)/$(1)_$$corner.log; \
	  grep -q '^check_views $(1) '$$corner': ' $(5)/$(1)_$$corner.log || failed=1; \
	done; \
	export LEVEL=$(1) LEF=$(2)/$(1).lef DEF=$(call timing_results,$(1))/6_final.def OUT=$(5) \
	  PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) SUPPLY_LAYER=$(3) OBSTRUCTION_TOP=TopMetal1 $(4); \
	$(call timing_session,$(5)/$(1)_abstract.log,$(PNR) -exit -no_init scripts/check_abstract.tcl); \
	grep -E '^(FAIL|\| |check_abstract|size|signal|supply|obstructions|TopMetal)' $(5)/$(1)_abstract.log; \
	grep -q '^check_abstract $(1): ' $(5)/$(1)_abstract.log || failed=1
endef

views-check: $(SLICE_VIEWS)/lrc_slice.lef $(TOP_VIEWS)/lrc_top.lef
	rm -rf $(VIEWS_CHECK_DIR) && mkdir -p $(VIEWS_CHECK_DIR)
	failed=0; \
	$(call views_level,lrc_slice,$(SLICE_VIEWS),TopMetal1,OBSTRUCTION_TOP=Metal5,$(VIEWS_CHECK_DIR)); \
	$(call views_level,lrc_top,$(TOP_VIEWS),TopMetal2,SLICE_LEF=$(SLICE_VIEWS)/lrc_slice.lef,$(VIEWS_CHECK_DIR)); \
	test $$failed = 0

# A copy of the slice's slow model with the setup of cmd_valid moved by 0.1 ns must fail on that
# budget alone, and a copy of its abstract with clk_core on Metal3 on that pin alone.
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)_bad

views-check-bad: $(SLICE_VIEWS)/lrc_slice.lef
	rm -rf $(VIEWS_BAD_DIR) && mkdir -p $(VIEWS_BAD_DIR)
	tclsh scripts/shift_arc.tcl $(SLICE_VIEWS)/lrc_slice_slow.lib $(VIEWS_BAD_DIR)/lrc_slice_slow.lib \
	  cmd_valid setup_rising 0.100
	sed '/^  PIN clk_core$$/,/^  END clk_core$$/ s/^      LAYER Metal4 ;$$/      LAYER Metal3 ;/' \
	  $(SLICE_VIEWS)/lrc_slice.lef > $(VIEWS_BAD_DIR)/lrc_slice.lef
	! cmp -s $(SLICE_VIEWS)/lrc_slice.lef $(VIEWS_BAD_DIR)/lrc_slice.lef
	failed=0; export LEVEL=lrc_slice CORNER=slow OUT=$(VIEWS_BAD_DIR) NETLIST=$(SLICE_RESULTS)/6_final.v \
	  PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) TOLERANCE=$(VIEWS_TOLERANCE) MODEL_ONLY='$(VIEWS_MODEL_ONLY)'; \
	export SIDE=netlist SPEF=$(SLICE_VIEWS)/lrc_slice.spef; \
	$(call timing_session,$(VIEWS_BAD_DIR)/netlist.log,$(PNR) -exit -no_init scripts/check_views.tcl); \
	test $$failed = 0
	failed=0; export LEVEL=lrc_slice CORNER=slow OUT=$(VIEWS_BAD_DIR) NETLIST=$(SLICE_RESULTS)/6_final.v \
	  PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) TOLERANCE=$(VIEWS_TOLERANCE) MODEL_ONLY='$(VIEWS_MODEL_ONLY)' \
	  SIDE=model MODEL=$(VIEWS_BAD_DIR)/lrc_slice_slow.lib; \
	$(call timing_session,$(VIEWS_BAD_DIR)/model.log,$(PNR) -exit -no_init scripts/check_views.tcl); \
	if [ $$failed = 0 ]; then echo "check_views passed a setup arc moved by 0.1 ns"; exit 1; fi
	grep '^FAIL lrc_slice slow: setup of cmd_valid .* difference +0.100 ns' $(VIEWS_BAD_DIR)/model.log
	test "$$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/model.log)" = 1
	grep -q '^check_views lrc_slice slow: 1 failed' $(VIEWS_BAD_DIR)/model.log
	failed=0; export LEVEL=lrc_slice LEF=$(VIEWS_BAD_DIR)/lrc_slice.lef DEF=$(SLICE_RESULTS)/6_final.def \
	  OUT=$(VIEWS_BAD_DIR) PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) SUPPLY_LAYER=TopMetal1 \
	  OBSTRUCTION_TOP=Metal5; \
	$(call timing_session,$(VIEWS_BAD_DIR)/abstract.log,$(PNR) -exit -no_init scripts/check_abstract.tcl); \
	if [ $$failed = 0 ]; then echo "check_abstract passed clk_core on the wrong layer"; exit 1; fi
	grep '^FAIL lrc_slice: pin clk_core is on Metal3' $(VIEWS_BAD_DIR)/abstract.log
	test "$$(grep -c '^FAIL' $(VIEWS_BAD_DIR)/abstract.log)" = 1
	grep -q '^check_abstract lrc_slice: 1 failed' $(VIEWS_BAD_DIR)/abstract.log
