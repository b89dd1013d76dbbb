# RELEASE 1.6 LOG RULE ECO
# The sequencer change that makes the slice logs keep the log rule is a
# patch on the release 1.5 sources, applied to a copy of its own. The slices
# are not touched. The layout change is an ECO on the routed compact top of
# release 1.5 (flow/compact.mk), with the scripts of flow/eco.
RULE_BUILD := $(BUILD)/rule
RULE_SRC := $(RULE_BUILD)/src
RULE_PATCHES := $(ECO_PATCHES) eco/log_rule.patch $(wildcard eco/bench_rule.patch)

# PATCHED COPY
.PHONY: rule-src
rule-src: $(RULE_SRC)/.applied

$(RULE_SRC)/.applied: $(RULE_PATCHES) eco/design_files.py design.json designs/lrc_slice.json $(wildcard rtl/*/*.sv tb/*.sv)
	$(call patched_copy,$(RULE_SRC),$(RULE_PATCHES))
	touch $@

RULE_TOP_RTL = $(call eco_design_files,$(RULE_SRC)/design.json)
RULE_SLICE_RTL = $(call eco_design_files,$(RULE_SRC)/designs/lrc_slice.json)
RULE_BENCH_FILES = $(call eco_bench_files,$(RULE_SRC)/design.json)

# TOP LAYOUT ECO
# The registers whose next state the patch changes. Their cones come from
# the patched synthesis and end at registers, input ports and the slices'
# output pins, which the routed top already has, and at the two nets that
# the patch keeps for release 1.5's next state of these registers, which the
# start has at their inputs.
RULE_REGISTERS = u_control.u_sequencer.pop u_control.u_sequencer.flush
RULE_KNOWN = u_control.u_sequencer.pop_next=u_control.u_sequencer.pop:D \
  u_control.u_sequencer.flush_next=u_control.u_sequencer.flush:D
RULE_LAYOUT = $(FLOW_BUILD)/rule/layout
RULE_VARIANT = rule
RULE_RESULTS = $(call results,lrc_top,$(RULE_VARIANT))
RULE_SIZE = $(FLOW_BUILD)/lrc_top/size_$(RULE_VARIANT).mk
RULE_TOP_ARGS = SIZE_MK=$(RULE_SIZE) SLICE_VIEWS=$(ECO_VIEWS) SLICE_VARIANT=$(ECO_VARIANT)
RULE_THREADS ?= 4
RULE_SYNTH = $(RULE_BUILD)/synth/lrc_top

.PHONY: rule-top-edit rule-top-route rule-top-finish rule-frozen-table
# The repair works on placement estimates without the sign-off's 5% OCV
# derate, which takes about 0.5 ns off a path of 10 ns such as the slices'
# verdicts to the pop register, so it keeps 0.6 ns of setup in hand.
rule-top-edit: $(RULE_SYNTH)/synth.v $(COMPACT_RESULTS)/6_final.odb
	rm -rf $(RULE_LAYOUT) $(RULE_RESULTS) && mkdir -p $(RULE_LAYOUT) $(RULE_RESULTS)
	cp $(FLOW_BUILD)/lrc_top/size_$(COMPACT_VARIANT).mk $(RULE_SIZE)
	python3 flow/eco/cone.py --netlist $(RULE_SYNTH)/synth.v \
	  --registers $(RULE_SYNTH)/registers.tsv --old-registers $(BUILD)/synth/lrc_top/registers.tsv \
	  $(addprefix --scope ,$(RULE_REGISTERS)) $(addprefix --known ,$(RULE_KNOWN)) --block lrc_slice \
	  --block-output out_ --block-output load_done --block-output log_ --block-output scan_out \
	  --edits $(RULE_LAYOUT)/edits.tcl --report $(RULE_LAYOUT)/cone.txt
	python3 flow/eco/port_wires.py $(COMPACT_RESULTS)/6_final.def $(RULE_LAYOUT)/port_wires.tcl
	$(call orfs,lrc_top,$(RULE_VARIANT),$(RULE_TOP_ARGS) NUM_CORES=$(RULE_THREADS) \
	  ECO_START_DB=$(COMPACT_RESULTS)/6_final.odb ECO_SDC=$(COMPACT_RESULTS)/6_final.sdc ECO_EDITS=$(RULE_LAYOUT)/edits.tcl \
	  ECO_REPORT=$(RULE_LAYOUT)/apply.txt ECO_DIR=$(RULE_LAYOUT) ECO_PORT_WIRES=$(RULE_LAYOUT)/port_wires.tcl \
	  ECO_CLOCK_REACH_UM=60 ECO_SETUP_MARGIN=0.6 ECO_HOLD_MARGIN=0.1 ECO_PLACE_BY_PINS=1 ECO_REPAIR_TOUCHED_ONLY=1 \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=5_1_grt,run)
	test -s $(RULE_LAYOUT)/eco_grt.odb

rule-top-route:
	test -s $(RULE_LAYOUT)/eco_grt.odb
	rm -f $(RULE_RESULTS)/5_route.odb
	$(call orfs,lrc_top,$(RULE_VARIANT),$(RULE_TOP_ARGS) NUM_CORES=$(RULE_THREADS) \
	  ECO_SDC=$(COMPACT_RESULTS)/6_final.sdc ECO_DIR=$(RULE_LAYOUT) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_route,run)
	test -s $(RULE_RESULTS)/5_route.odb
	cp $(COMPACT_RESULTS)/6_final.sdc $(RULE_RESULTS)/5_route.sdc

rule-top-finish:
	test -s $(RULE_RESULTS)/5_route.odb
	cp $(COMPACT_RESULTS)/1_2_yosys.v $(COMPACT_RESULTS)/1_2_yosys.sdc $(RULE_RESULTS)/
	rm -f $(RULE_RESULTS)/6_*
	$(call orfs,lrc_top,$(RULE_VARIANT),$(RULE_TOP_ARGS),do-finish)
	$(call orfs,lrc_top,$(RULE_VARIANT),$(RULE_TOP_ARGS),do-gds)
	test -s $(RULE_RESULTS)/6_final.gds
	$(call layout_record,lrc_top,$(RULE_VARIANT),$(or $(RULE_LAYOUT_NAME),top_rule_1),$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'))
	$(MAKE) --no-print-directory final-report LEVEL=lrc_top VARIANT=$(RULE_VARIANT) TOP_OUTLINE=compact

# The [frozen] table of the top's configuration lists what the ECO added
# and removed and the two registers it rewired; the committed table must be
# the one this layout gives.
rule-frozen-table:
	python3 flow/eco/frozen.py --report $(RULE_LAYOUT)/apply.txt \
	  --start build/lrc_top/results/$(PLATFORM_NAME)/lrc_top/$(COMPACT_VARIANT)/6_final.def \
	  --added --registers $(addsuffix *,$(RULE_REGISTERS)) --keep ports pins pin_order outline placement clock_tree logic \
	  --reason "the ECO rewires the inputs of the sequencer's pop and flush registers to their new cones; it removed %d start cells" \
	  --output $(RULE_LAYOUT)/frozen.toml
	diff signoff/lrc_top_rule.frozen.toml $(RULE_LAYOUT)/frozen.toml

# VIEWS, HAND-OFF AND CHECKS
# The slice is release 1.5's, views and layout; the top's views are written
# from the ECO layout.
RULE_TOP_VIEWS = $(FLOW_BUILD)/rule/top_views
RULE_SETTINGS = SLICE_VARIANT=$(ECO_VARIANT) SLICE_VIEWS=$(ECO_VIEWS) \
  TOP_OUTLINE=compact TOP_VARIANT=$(RULE_VARIANT) TOP_VIEWS=$(RULE_TOP_VIEWS) \
  SLICE_RTL="$(RULE_SLICE_RTL)" TOP_RTL="$(RULE_TOP_RTL)" BENCH_FILES="$(RULE_BENCH_FILES)" \
  POWER_BENCH="$(abspath $(RULE_BENCH_FILES))" SPLIT_PLANT=$(RULE_SRC)/rtl/slice/lrc_slice_log.sv \
  XCHECK_PLANT=$(RULE_SRC)/rtl/top/lrc_intake.sv BENCH_RTL_DIR=$(abspath $(RULE_SRC))/bench_rtl

.PHONY: rule rule-layout rule-handoff rule-check
rule-layout: rule-src rule-synth
	$(MAKE) --no-print-directory rule-top-edit rule-top-route rule-top-finish rule-frozen-table

rule: rule-layout
	$(MAKE) --no-print-directory rule-handoff

rule-handoff:
	$(MAKE) --no-print-directory handoff $(RULE_SETTINGS)

# One own check on the ECO top: make rule-check CHECK=flat-timing
rule-check: rule-src
	$(MAKE) --no-print-directory $(CHECK) $(RULE_SETTINGS)

# CONTINUOUS INTEGRATION
# The patched bench with coverage and mutants at both levels, the top's ECO
# from the compact top, both proofs, and the router check of the ECO top
.PHONY: test-rule ci-rule
test-rule: rule-src
	$(SIGNOFF) run signoff/lrc_top_rule.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_top-rule
	$(SIGNOFF) run signoff/lrc_slice_rule.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_slice-rule

ci-rule: rule-layout rule-equivalence rule-equivalence-layout
	$(call ROUTE_CHECK,lrc_top,$(RULE_VARIANT),signoff/pending)

# A map of the ECO's cells and rewired registers over the top's macros
.PHONY: rule-map
rule-map:
	mkdir -p $(FLOW_BUILD)/pictures
	python3 scripts/eco_map.py --def $(RULE_RESULTS)/6_final.def --report $(RULE_LAYOUT)/apply.txt \
	  --registers 'u_control.u_sequencer.pop$$_DFF_PP0_' 'u_control.u_sequencer.flush$$_DFF_PP0_' \
	  --lef $(ECO_VIEWS)/lrc_slice.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	  --output $(FLOW_BUILD)/pictures/$(or $(RULE_LAYOUT_NAME),top_rule_1)_eco.svg
