# Sokoto-LRC build. Tool programs and their options are defined in tools/tools.mk.

SHELL := /bin/bash
BUILD ?= build
TRACKED_BURSTS ?= 256

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/reset_sweep.mk
include scripts/phase_check.mk
include scripts/split_saturation.mk
include scripts/power.mk
include scripts/runs.mk
include tools/equivalence_layout.mk
include eco/eco.mk
include flow/compact.mk
include eco/rule.mk
include flow/g240.mk
include flow/seq.mk

.PHONY: all test test-top test-slice early early-slice early-top ci ci-flow clean

all: test

# TESTBENCH AND LOCK
# The sign-off command runs the bench on the RTL at each level; the slice
# is tested where it stands in the top's bench.
SIGNOFF ?= signoff
CHECK_OUT := $(BUILD)/check

test: test-top test-slice

test-top:
	$(SIGNOFF) run signoff/lrc_top.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_top

test-slice:
	$(SIGNOFF) run signoff/lrc_slice.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_slice

# CONSTRAINTS ON THE PLACED LEVELS
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/lrc_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_slice.early

early-top:
	$(SIGNOFF) run signoff/lrc_top.toml --early $(TOP_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_top.early

# CONTINUOUS INTEGRATION
# .ci/run runs the benches, the release 1.6 chain and the grade's slice side
# by side, then release 1.8's ECO on release 1.6's top beside the grade's
# top and its ECO; the grade's top takes its pins from release 1.6's top.
# The wide top of releases 1.3 and 1.4 is left to ci-flow, outside CI.
ci: test test-eco test-rule test-seq test-g240 phase-check phase-check-bad ci-release ci-seq ci-g240

ci-flow: synth equivalence flow-route route-check route-check-bad place-def early floorplan-check floorplan-check-bad equivalence-layout

# Release 1.6's chain: the frozen slice with its checks and proof, the slice
# ECO with its proofs (without release 1.4's merge into the wide top), the
# compact top around it and the log rule ECO on that top
ci-release: synth equivalence slice-views
	$(call ROUTE_CHECK,lrc_slice,$(SLICE_VARIANT),signoff/pending)
	$(MAKE) --no-print-directory route-check-bad floorplan-check-slice floorplan-check-bad equivalence-layout-slice
	$(MAKE) --no-print-directory eco-src eco-synth
	$(MAKE) --no-print-directory eco-slice-edit eco-slice-route eco-slice-finish eco-frozen-table eco-slice-views \
	  eco-equivalence eco-equivalence-layout
	$(call ROUTE_CHECK,lrc_slice,$(ECO_VARIANT),signoff/pending)
	$(MAKE) --no-print-directory compact-route compact-power-sources
	$(call ROUTE_CHECK,lrc_top,$(COMPACT_VARIANT),signoff/pending)
	$(MAKE) --no-print-directory floorplan-check-top TOP_OUTLINE=compact
	$(MAKE) --no-print-directory ci-rule

# HAND-OFF VIEWS
# What a level above or the chip needs of each routed level: GDS, netlist,
# SPEF, constraints, abstract and timing views, checked against the routed
# level, and the clock report. The SPEF is the one the views were timed on,
# and the clock report is made on it too. The clock report is written
# whatever its result, but every corner and mode must have run. A speed
# grade's constraints carry its clk_phy period (HANDOFF_PHY_PERIOD), so that
# they read alone as the layout was timed.
HANDOFF := $(BUILD)/handoff
HANDOFF_TIMING = $(abspath $(BUILD))/timing/6_final_views

.PHONY: handoff
handoff: top-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lrc_slice $(HANDOFF)/lrc_top
	for level in lrc_slice lrc_top; do \
	  results=$$( [ $$level = lrc_slice ] && echo $(SLICE_RESULTS) || echo $(TOP_RESULTS) ); \
	  test -s $$results/6_final.record || { echo "$$results has no layout record: make layout-record"; exit 1; }; \
	  for file in 6_final.gds 6_final.v 6_final.record; do \
	    test -s $$results/$$file || { echo "missing $$results/$$file"; exit 1; }; \
	    cp $$results/$$file $(HANDOFF)/$$level/$$level.$${file#6_final.}; \
	  done; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	  if [ -n "$(HANDOFF_PHY_PERIOD)" ]; then \
	    sed -i 's/^set phy_period 4.6296$$/set phy_period $(HANDOFF_PHY_PERIOD)/' $(HANDOFF)/$$level/$${level}_func.sdc; \
	    grep -qx 'set phy_period $(HANDOFF_PHY_PERIOD)' $(HANDOFF)/$$level/$${level}_func.sdc || exit 1; \
	  fi; \
	done
	for view in lrc_slice.lef lrc_slice.spef lrc_slice_slow.lib lrc_slice_typ.lib lrc_slice_fast.lib; do \
	  test -s $(SLICE_VIEWS)/$$view || { echo "missing $(SLICE_VIEWS)/$$view"; exit 1; }; \
	  cp $(SLICE_VIEWS)/$$view $(HANDOFF)/lrc_slice/; \
	done
	for view in lrc_top.lef lrc_top.spef lrc_top_slow.lib lrc_top_fast.lib; do \
	  test -s $(TOP_VIEWS)/$$view || { echo "missing $(TOP_VIEWS)/$$view"; exit 1; }; \
	  cp $(TOP_VIEWS)/$$view $(HANDOFF)/lrc_top/; \
	done
	$(MAKE) --no-print-directory views-check
	rm -f $(HANDOFF_TIMING)/clock_*.rpt
	-$(MAKE) --no-print-directory clock-report TIMING_PARASITICS=views TIMING_STAGE=6_final
	python3 scripts/clock_handoff.py --reports $(HANDOFF_TIMING) \
	  --top-record $(TOP_RESULTS)/6_final.record --slice-record $(SLICE_RESULTS)/6_final.record \
	  --commit "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" \
	  --parasitics "the SPEF files of this hand-off" --output $(HANDOFF)/clock_report.rst
	ls -l $(HANDOFF)/*

# SIGN-OFF
# Release 1.6: both frozen levels rebuilt to GDS, the slice log ECO applied
# to the routed slice (eco/eco.mk), the top laid out again in the compact
# outline around that slice (flow/compact.mk), the log rule ECO applied to
# the routed compact top (eco/rule.mk), the sign-off command in full on the
# slice's and the ECO top's configurations with their figures recorded in
# runs/signoff.csv, the slice first, and the project's own checks on these
# layouts beside the top's run. Every part runs, and the target fails at the
# end if any part failed. Outside CI.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CHECKS = own-checks own-checks-bad phase-check phase-check-bad floorplan-check floorplan-check-bad \
  clock-report clock-report-bad \
  flat-timing flat-timing-bad reset-sweep reset-sweep-bad reset-sweep-held-bad views-check views-check-bad power power-bad \
  split-saturation split-saturation-bad pictures

# $(call signoff_levels,SLICE_CONFIG,SLICE_NAME,TOP_CONFIG,TOP_NAME,CHECK_PREFIX): each own check runs
# as the target CHECK_PREFIX followed by its name
define signoff_levels
	rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT)
	set -o pipefail; status=0; \
	$(SIGNOFF) run $(1) --record --out $(SIGNOFF_OUT)/$(2) 2>&1 | tee $(SIGNOFF_OUT)/$(2).log || status=1; \
	$(SIGNOFF) run $(3) --record --out $(SIGNOFF_OUT)/$(4) > $(SIGNOFF_OUT)/$(4).log 2>&1 & top=$$!; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) -k --no-print-directory $(5)$$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$$result $$check" | tee -a $(SIGNOFF_OUT)/checks.txt; \
	done; \
	wait $$top || status=1; \
	grep -h '^SIGNOFF ' $(SIGNOFF_OUT)/$(2).log $(SIGNOFF_OUT)/$(4).log; \
	exit $$status
endef

.PHONY: signoff signoff-compact signoff-eco signoff-frozen
signoff:
	$(MAKE) synth flow-route place-def
	$(MAKE) eco-layout
	$(MAKE) compact-route compact-power-sources
	$(MAKE) rule
	$(call signoff_levels,signoff/lrc_slice_rule.toml,lrc_slice-rule,signoff/lrc_top_rule.toml,lrc_top-rule,rule-check CHECK=)

# Release 1.5, the compact top around the ECO slice
signoff-compact:
	$(MAKE) synth flow-route place-def
	$(MAKE) compact
	$(call signoff_levels,signoff/lrc_slice_eco.toml,lrc_slice-eco,signoff/lrc_top_compact.toml,lrc_top-compact,compact-check CHECK=)

# Release 1.4, the wide top merged with the ECO slice
signoff-eco:
	$(MAKE) synth flow-route place-def
	$(MAKE) eco
	$(call signoff_levels,signoff/lrc_slice_eco.toml,lrc_slice-eco,signoff/lrc_top_eco.toml,lrc_top-eco,eco-check CHECK=)

# Release 1.3, the frozen design, signed off as it was released
signoff-frozen:
	$(MAKE) synth flow-route place-def handoff
	$(call signoff_levels,signoff/lrc_slice.toml,lrc_slice,signoff/lrc_top.toml,lrc_top,)

clean:
	rm -rf $(BUILD)/*
