# SETTINGS
# Layout stage of both levels; a stage with its own SPEF (6_final) is read with it,
# an earlier one (4_cts, 5_route) gets parasitics estimated from placement.
TIMING_STAGE ?= 6_final
TIMING_DIR = $(abspath $(BUILD))/timing/$(TIMING_STAGE)
TIMING_CORNERS ?= slow fast
TIMING_MODES ?= func shift
TIMING_CPU ?= 0
TIMING_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)
STA ?= sta

.PHONY: clock-report clock-report-slice clock-report-top clock-report-bad flat-timing timing-checks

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
	  $(PNR) -exit -no_init $(TIMING_DIR)/$(1)_def.tcl; \
	fi
	test -s $(TIMING_DIR)/$(1).def
endef

timing_spef = $(wildcard $(call timing_results,$(1))/$(TIMING_STAGE).spef)

# CLOCK REPORT
# One session for each corner and mode. The slice runs first: the top adds
# its per-register insertion behind each slice clock pin.
# $(call clock_runs,LEVEL,MORE_ENVIRONMENT)
define clock_runs
	failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  LEVEL=$(1) DEF=$(TIMING_DIR)/$(1).def STAGE=$(TIMING_STAGE) SPEF=$(call timing_spef,$(1)) \
	    CORNER=$$corner MODE=$$mode OUT=$(TIMING_DIR) EXPORT_DIR=$(if $(call timing_spef,$(1)),,$(TIMING_DIR)/export) \
	    PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) $(2) \
	    taskset -c $(TIMING_CPU) $(OPENROAD) -exit -no_init scripts/clock_report.tcl \
	    > $(TIMING_DIR)/clock_$(1)_$${corner}_$$mode.log 2>&1 || failed=1; \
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
	if LEVEL=lrc_slice DEF=$(TIMING_DIR)/lrc_slice.def STAGE=$(TIMING_STAGE) SPEF=$(call timing_spef,lrc_slice) \
	  CORNER=slow MODE=func OUT=$(TIMING_DIR)/bad LIMIT_DOMAIN_SKEW=0.1 PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	  taskset -c $(TIMING_CPU) $(OPENROAD) -exit -no_init scripts/clock_report.tcl > $(TIMING_DIR)/bad/clock.log 2>&1; then \
	  echo "clock report passed a skew limit below the measured skew"; exit 1; \
	fi
	grep '^FAIL lrc_slice slow func: skew within clk_core' $(TIMING_DIR)/bad/clock.log
	test "$$(grep -c '^FAIL' $(TIMING_DIR)/bad/clock.log)" = 1

# FLAT TIMING
# Both levels' netlists linked at the top, each slice's parasitics read by
# instance path. Routed stages bring their own netlist and SPEF; earlier
# ones take those written by the clock report.
timing_netlist = $(if $(call timing_spef,$(1)),$(call timing_results,$(1))/$(TIMING_STAGE).v,$(TIMING_DIR)/export/$(1).v)
timing_parasitics = $(or $(call timing_spef,$(1)),$(TIMING_DIR)/export/$(1).spef)

flat-timing: $(if $(and $(call timing_spef,lrc_slice),$(call timing_spef,lrc_top)),,clock-report)
	mkdir -p $(TIMING_DIR)
	failed=0; for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
	  CORNER=$$corner MODE=$$mode OUT=$(TIMING_DIR) PLATFORM_DIR=$(TIMING_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	    TOP_NETLIST=$(call timing_netlist,lrc_top) TOP_SPEF=$(call timing_parasitics,lrc_top) TOP_STAGE=$(TIMING_STAGE) \
	    SLICE_NETLIST=$(call timing_netlist,lrc_slice) SLICE_SPEF=$(call timing_parasitics,lrc_slice) \
	    SLICE_STAGE=$(TIMING_STAGE) \
	    taskset -c $(TIMING_CPU) $(STA) -no_init -exit scripts/flat_timing.tcl \
	    > $(TIMING_DIR)/flat_$${corner}_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(FAIL|flat_timing)' $(TIMING_DIR)/flat_$${corner}_$$mode.log; \
	  grep -q '^flat_timing '$$corner' '$$mode': ' $(TIMING_DIR)/flat_$${corner}_$$mode.log || failed=1; \
	done; done; test $$failed = 0
