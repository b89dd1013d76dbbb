# RELEASE 1.7: THE 240 MHZ GRADE
# Release 1.6's function and bench at clk_phy 240 MHz, laid out afresh at
# both levels in release 1.6's outlines, with the top's pins where
# top_rule_1 has them. The constraint files are release 1.6's, read with
# LRC_PHY_PERIOD set. The flow times every corner on wires as sign-off reads
# them: estimates and the router's repair from a copy of the extraction rules
# with the slow corner's capacitance, and each extracted corner scaled by
# its own factor (flow/common/extract.tcl).
G240_PERIOD := 4.1666
G240_BUILD := $(BUILD)/g240
G240_SRC := $(G240_BUILD)/src
G240_PATCHES := $(RULE_PATCHES) eco/bench_g240.patch
G240_VARIANT := g240
G240_THREADS ?= 4
G240_WIRE_SCALE := slow 1.12 fast 0.88 typ 1
G240_RULES := $(FLOW_BUILD)/g240/rules_slow.rules
G240_PINS := $(FLOW_BUILD)/g240/top_pins.tcl
G240_SLICE_VIEWS := $(FLOW_BUILD)/g240/slice_views
G240_TOP_VIEWS := $(FLOW_BUILD)/g240/top_views
G240_SLICE_RESULTS = $(call results,lrc_slice,$(G240_VARIANT))
G240_TOP_RESULTS = $(call results,lrc_top,$(G240_VARIANT))

# The slice keeps release 1.6's outline: its size script is given release
# 1.4's placed area, from which that outline was derived.
G240_SLICE_AREA := 238528

# PATCHED COPY
# Release 1.6's copy with the window cases stated at the grade's clock, and
# design files that run every clock and bench run at the grade's period
.PHONY: g240-src
g240-src: $(G240_SRC)/.applied

$(G240_SRC)/.applied: $(G240_PATCHES) eco/design_files.py eco/grade_design.py design.json designs/lrc_slice.json $(wildcard rtl/*/*.sv tb/*.sv)
	$(call patched_copy,$(G240_SRC),$(G240_PATCHES))
	python3 eco/grade_design.py $(G240_SRC) $(G240_PERIOD)
	touch $@

G240_TOP_RTL = $(call eco_design_files,$(G240_SRC)/design.json)
G240_SLICE_RTL = $(call eco_design_files,$(G240_SRC)/designs/lrc_slice.json)
G240_BENCH_FILES = $(call eco_bench_files,$(G240_SRC)/design.json)

# WIRES AND PINS
.PHONY: g240-rules g240-pins
g240-rules: $(G240_RULES)

$(G240_RULES): scripts/scale_rules.py
	mkdir -p $(@D)
	python3 scripts/scale_rules.py $(FLOW_HOME)/platforms/$(PLATFORM_NAME)/rcx_patterns.rules 1.12 $@

# The pins of the routed release 1.6 top (make rule-layout)
g240-pins: $(G240_PINS)

$(G240_PINS): scripts/pins_from_def.py $(RULE_RESULTS)/6_final.def
	mkdir -p $(@D)
	python3 scripts/pins_from_def.py $(RULE_RESULTS)/6_final.def --tcl $@

# SETTINGS OF EACH LEVEL
G240_FLOW = LRC_PHY_PERIOD=$(G240_PERIOD) WIRE_RULES=$(G240_RULES) WIRE_CORNER_SCALE="$(G240_WIRE_SCALE)" \
  FLOW_THREADS=$(G240_THREADS)
G240_SLICE_SETTINGS = $(G240_FLOW) SLICE_VARIANT=$(G240_VARIANT) SLICE_NETLIST=$(abspath $(G240_SYNTH_OUT))/lrc_slice/synth.v \
  SLICE_VIEWS=$(G240_SLICE_VIEWS) SLICE_CELL_AREA_UM2=$(G240_SLICE_AREA) LEVEL_EXTRA_INPUTS=$(G240_RULES)
G240_TOP_SLICE_VIEWS ?= $(G240_SLICE_VIEWS)
G240_TOP_SLICE_VARIANT ?= $(G240_VARIANT)
G240_TOP_SETTINGS = $(G240_FLOW) TOP_OUTLINE=compact TOP_VARIANT=$(G240_VARIANT) \
  TOP_NETLIST=$(abspath $(G240_SYNTH_OUT))/lrc_top/synth.v TOP_SLICE_VIEWS=$(G240_TOP_SLICE_VIEWS) \
  TOP_SLICE_VARIANT=$(G240_TOP_SLICE_VARIANT) TOP_VIEWS=$(G240_TOP_VIEWS) FOOTPRINT_TCL=$(G240_PINS) \
  LEVEL_EXTRA_INPUTS="$(G240_RULES) $(G240_PINS)"

# The settings of one level for a direct call of the stock flow:
# $(call g240_level,LEVEL)
g240_level = SIZE_MK=$(FLOW_BUILD)/$(1)/size_$(G240_VARIANT).mk $(if $(filter lrc_top,$(1)),$(G240_TOP_SETTINGS) \
  SLICE_VIEWS=$(G240_TOP_SLICE_VIEWS) SLICE_VARIANT=$(G240_TOP_SLICE_VARIANT),$(G240_SLICE_SETTINGS))

# LAYOUT
# The slice first; the top then places and routes on the grade slice's
# views. For a placement trial beside the slice, the top can stand on
# release 1.6's slice views: make g240-top-place G240_TOP_SLICE_VIEWS=build/eco/views G240_TOP_SLICE_VARIANT=eco
.PHONY: g240-slice-place g240-slice-route g240-slice-views g240-top-place g240-top-route g240-layout
g240-slice-place: g240-synth g240-rules
	$(MAKE) --no-print-directory slice-place $(G240_SLICE_SETTINGS)

g240-slice-route: g240-synth g240-rules
	$(MAKE) --no-print-directory slice-route $(G240_SLICE_SETTINGS) LAYOUT_NAME=$(or $(G240_SLICE_NAME),slice_g240_1)

g240-slice-views: g240-slice-route
	$(MAKE) --no-print-directory slice-views $(G240_SLICE_SETTINGS)

g240-top-place: g240-synth g240-rules g240-pins
	$(MAKE) --no-print-directory top-place $(G240_TOP_SETTINGS)

g240-top-route: g240-synth g240-rules g240-pins
	test -s $(G240_TOP_SLICE_VIEWS)/lrc_slice.lef
	$(MAKE) --no-print-directory top-route $(G240_TOP_SETTINGS) LAYOUT_NAME=$(or $(G240_TOP_NAME),top_g240_1)

g240-layout: g240-slice-views
	$(MAKE) --no-print-directory g240-top-route

# PLACED DEF AND EARLY SIGN-OFF
.PHONY: g240-place-def g240-early
g240-place-def:
	$(MAKE) --no-print-directory place-def $(G240_SLICE_SETTINGS) $(G240_TOP_SETTINGS)

g240-early:
	$(SIGNOFF) run signoff/lrc_slice_g240.toml --early $(G240_SLICE_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_slice-g240.early
	$(SIGNOFF) run signoff/lrc_top_g240.toml --early $(G240_TOP_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_top-g240.early

# CHECKS OF THE FLOW
# The top's pins must be top_rule_1's, and the flow's slow-corner setup WNS
# within 0.05 ns of sign-off's at each level (after the grade's sign-off).
.PHONY: g240-pin-check g240-correlation
g240-pin-check:
	python3 scripts/pins_from_def.py $(G240_TOP_RESULTS)/6_final.def --compare $(RULE_RESULTS)/6_final.def

# The pin check must fail on a copy of top_rule_1 with one pin placed
# elsewhere.
G240_PINS_BAD = $(FLOW_BUILD)/g240/pins_bad
.PHONY: g240-pin-check-bad
g240-pin-check-bad:
	rm -rf $(G240_PINS_BAD) && mkdir -p $(G240_PINS_BAD)
	sed -E '/^ *- axi_rdata\[0\] \+ NET/,/PLACED/s/PLACED \( ([0-9]+) /PLACED ( \1480 /' $(RULE_RESULTS)/6_final.def \
	  > $(G240_PINS_BAD)/6_final.def
	! cmp -s $(RULE_RESULTS)/6_final.def $(G240_PINS_BAD)/6_final.def
	if python3 scripts/pins_from_def.py $(G240_TOP_RESULTS)/6_final.def --compare $(G240_PINS_BAD)/6_final.def \
	  > $(G240_PINS_BAD)/check.log 2>&1; then echo "the pin check passed a moved pin"; exit 1; fi
	grep '^FAIL pin axi_rdata\[0\]' $(G240_PINS_BAD)/check.log

G240_TOP_CORRELATION_VARIANT ?= $(G240_VARIANT)
g240-correlation:
	mkdir -p $(FLOW_BUILD)/g240
	python3 scripts/correlation.py --level lrc_slice --flow $(call reports,lrc_slice,$(G240_VARIANT)) \
	  --signoff $(SIGNOFF_OUT)/lrc_slice_g240/timing --limit 0.05 --output $(FLOW_BUILD)/g240/correlation_slice.txt
	python3 scripts/correlation.py --level lrc_top --flow $(call reports,lrc_top,$(G240_TOP_CORRELATION_VARIANT)) \
	  --signoff $(SIGNOFF_OUT)/lrc_top_g240/timing --limit 0.05 --output $(FLOW_BUILD)/g240/correlation_top.txt

# The comparison must fail on the slice's reports with the flow's slow-corner
# setup WNS made 0.1 ns better.
G240_CORRELATION_BAD = $(FLOW_BUILD)/g240/correlation_bad
.PHONY: g240-correlation-bad
g240-correlation-bad:
	rm -rf $(G240_CORRELATION_BAD) && mkdir -p $(G240_CORRELATION_BAD)
	cp $(call reports,lrc_slice,$(G240_VARIANT))/final_func_*.txt $(call reports,lrc_slice,$(G240_VARIANT))/final_func_*_ends.tsv \
	  $(G240_CORRELATION_BAD)/
	awk '$$1 == "setup_wns" { $$2 = sprintf("%.3f", $$2 + 0.1) } { print }' $(call reports,lrc_slice,$(G240_VARIANT))/final_func_slow.txt \
	  > $(G240_CORRELATION_BAD)/final_func_slow.txt
	if python3 scripts/correlation.py --level lrc_slice --flow $(G240_CORRELATION_BAD) --signoff $(SIGNOFF_OUT)/lrc_slice_g240/timing \
	  --limit 0.05 --output $(G240_CORRELATION_BAD)/correlation.txt; then \
	  echo "the correlation check passed a flow report 0.1 ns off"; exit 1; fi
	grep -q '^FAIL lrc_slice func slow setup WNS difference' $(G240_CORRELATION_BAD)/correlation.txt

# PATHS BY CLASS
# Worst setup path of each class at the slow corner, on a placed stage with
# the trees' cost as uncertainty or on the routed level:
# make g240-class-timing CLASS_STAGE=3_place
CLASS_STAGE ?= 6_final
.PHONY: g240-class-timing
g240-class-timing:
	$(call orfs,lrc_slice,$(G240_VARIANT),$(call g240_level,lrc_slice) CORNERS=slow CLASS_STAGE=$(CLASS_STAGE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/class_timing.tcl RUN_LOG_NAME_STEM=class_timing_$(CLASS_STAGE),run)
	$(call orfs,lrc_top,$(G240_VARIANT),$(call g240_level,lrc_top) CORNERS=slow CLASS_STAGE=$(CLASS_STAGE) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/class_timing.tcl RUN_LOG_NAME_STEM=class_timing_$(CLASS_STAGE),run)
	cat $(call reports,lrc_slice,$(G240_VARIANT))/class_timing_$(CLASS_STAGE)_slow.txt \
	  $(call reports,lrc_top,$(G240_VARIANT))/class_timing_$(CLASS_STAGE)_slow.txt

# TIMING ECO
# The last misses of a routed grade level are repaired on its routed
# database, which is then finished and streamed again:
# make g240-eco LEVEL=lrc_top NAME=top_g240_1e
G240_ECO_SETUP_MARGIN ?= 0.05
G240_ECO_HOLD_MARGIN ?= 0.05
.PHONY: g240-eco
g240-eco:
	test -s $(call results,$(LEVEL),$(G240_VARIANT))/5_route.odb
	test -n "$(NAME)"
	$(call orfs,$(LEVEL),$(G240_VARIANT),$(call g240_level,$(LEVEL)) TIMING_ECO_HOOK=$(TIMING_ECO_HOOK) \
	  ECO_SETUP_MARGIN=$(G240_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(G240_ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/timing_eco.tcl RUN_LOG_NAME_STEM=5_4_timing_eco,run)
	grep -q 'FLW-0960' $(FLOW_BUILD)/$(LEVEL)/logs/$(PLATFORM_NAME)/$(LEVEL)/$(G240_VARIANT)/5_4_timing_eco.log
	rm -f $(call results,$(LEVEL),$(G240_VARIANT))/6_*
	$(call orfs,$(LEVEL),$(G240_VARIANT),$(call g240_level,$(LEVEL)),do-finish)
	$(call orfs,$(LEVEL),$(G240_VARIANT),$(call g240_level,$(LEVEL)),do-gds)
	test -s $(call results,$(LEVEL),$(G240_VARIANT))/6_final.gds
	$(call layout_record,$(LEVEL),$(G240_VARIANT),$(NAME),$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'))
	$(MAKE) --no-print-directory final-report LEVEL=$(LEVEL) VARIANT=$(G240_VARIANT) $(call g240_level,$(LEVEL)) \
	  $(if $(filter lrc_top,$(LEVEL)),TOP_OUTLINE=compact)

# VIEWS, HAND-OFF AND OWN CHECKS
# Every own check runs on the grade's layouts, sources and period: the
# constraint files read LRC_PHY_PERIOD, the benches take the period from
# the grade's design files, and the timing checks scale each corner's wires
# by WIRE_CORNER_SCALE. The reset sweep runs clk_phy at 4.166 ns, since its
# bench checks the forwarded clocks' periods to 2 ps and a half period must
# fall on the simulator's 1 ps step. Its sweep of 167 steps of 100 ps covers
# one clk_cfg period (16.667 ns). The reset sweep and power keep their runs
# apart from release 1.6's, as their make targets reuse earlier results.
G240_SETTINGS = LRC_PHY_PERIOD=$(G240_PERIOD) WIRE_CORNER_SCALE="$(G240_WIRE_SCALE)" \
  SLICE_VARIANT=$(G240_VARIANT) SLICE_VIEWS=$(G240_SLICE_VIEWS) \
  TOP_OUTLINE=compact TOP_VARIANT=$(G240_VARIANT) TOP_VIEWS=$(G240_TOP_VIEWS) \
  TOP_SLICE_VIEWS=$(G240_SLICE_VIEWS) TOP_SLICE_VARIANT=$(G240_VARIANT) \
  SLICE_RTL="$(G240_SLICE_RTL)" TOP_RTL="$(G240_TOP_RTL)" BENCH_FILES="$(G240_BENCH_FILES)" \
  POWER_BENCH="$(abspath $(G240_BENCH_FILES))" POWER_PERIOD=$(G240_PERIOD) \
  SPLIT_PLANT=$(G240_SRC)/rtl/slice/lrc_slice_log.sv XCHECK_PLANT=$(G240_SRC)/rtl/top/lrc_intake.sv \
  BENCH_RTL_DIR=$(abspath $(G240_SRC))/bench_rtl FOOTPRINT_TCL=$(G240_PINS) \
  BENCH_DESIGN=$(G240_SRC)/design.json SPLIT_PERIOD=$(G240_PERIOD) XCHECK_PERIOD=$(G240_PERIOD) \
  RESET_SWEEP_PERIOD=4.166 RESET_SWEEP_LAST=166 RESET_SWEEP_DIR=$(abspath $(G240_BUILD))/reset-sweep \
  POWER_DIR=$(abspath $(G240_BUILD))/power

.PHONY: g240-handoff g240-check
g240-handoff:
	$(MAKE) --no-print-directory handoff $(G240_SETTINGS) HANDOFF=$(G240_BUILD)/handoff HANDOFF_PHY_PERIOD=$(G240_PERIOD)

# One own check on the grade: make g240-check CHECK=flat-timing
g240-check: g240-src
	$(MAKE) --no-print-directory $(CHECK) $(G240_SETTINGS)

# SIGN-OFF OF THE GRADE
# Release 1.6 is built first (make signoff's layout steps), since the
# grade's top takes its pins from top_rule_1; then release 1.7's slice, its
# views, the top on them and its hand-off, release 1.8's ECO on that top
# (flow/seq.mk) with its hand-off, and the sign-off command and own checks
# on the ECO layouts as for a release, the slice first.
.PHONY: signoff-g240 g240
g240: g240-src g240-synth
	$(MAKE) --no-print-directory g240-layout
	$(MAKE) --no-print-directory g240-place-def
	$(MAKE) --no-print-directory g240-handoff

signoff-g240:
	$(MAKE) synth flow-route place-def
	$(MAKE) eco-layout
	$(MAKE) compact-route compact-power-sources
	$(MAKE) rule-layout
	$(MAKE) g240
	$(MAKE) g240-seq
	$(call signoff_levels,signoff/lrc_slice_g240.toml,lrc_slice_g240,signoff/lrc_top_g240.toml,lrc_top_g240,g240-seq-check CHECK=)
	$(MAKE) --no-print-directory g240-correlation g240-correlation-bad G240_TOP_CORRELATION_VARIANT=$(G240_SEQ_VARIANT)

# CONTINUOUS INTEGRATION
# The grade's bench with coverage and mutants at both levels, both levels
# through detailed routing with their router checks, the early sign-off of
# the placed levels, the floorplan checks, the top's pins and both proofs.
# The top needs release 1.6's routed top for its pins (make rule-layout).
# Release 1.8's ECO of the grade's top follows (ci-g240-seq).
.PHONY: test-g240 ci-g240 ci-g240-slice ci-g240-top
test-g240: g240-seq-src
	$(SIGNOFF) run signoff/lrc_top_g240.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_top_g240
	$(SIGNOFF) run signoff/lrc_slice_g240.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_slice_g240

ci-g240-slice: g240-src g240-synth
	$(MAKE) --no-print-directory g240-slice-views g240-equivalence
	$(call ROUTE_CHECK,lrc_slice,$(G240_VARIANT),signoff/pending)

ci-g240-top: g240-src g240-synth
	$(MAKE) --no-print-directory g240-top-route
	$(call ROUTE_CHECK,lrc_top,$(G240_VARIANT),signoff/pending)
	$(MAKE) --no-print-directory g240-pin-check g240-pin-check-bad g240-place-def g240-early g240-equivalence-layout
	$(MAKE) --no-print-directory floorplan-check $(G240_SETTINGS)
	$(MAKE) --no-print-directory ci-g240-seq

ci-g240: ci-g240-slice
	$(MAKE) --no-print-directory ci-g240-top
