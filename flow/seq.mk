# RELEASE 1.8: THE SEQUENCER FIX
# The sequencer and framing fix (eco/seq_fix.patch, with its bench cases in
# eco/bench_seq.patch) on release 1.6's sources. The slices do not change.
# The layout change is an ECO on each grade's routed top with the scripts of
# flow/eco: release 1.6's top_rule_1 at 216 MHz and release 1.7's
# top_g240_1 at 240 MHz. The fix adds registers to the sequencer and to both
# framing channels, and a top has several clock and reset domains, so each
# new register takes its clock leaf, reset net and scan link from the
# registers of its own module (ECO_SIBLINGS).
SEQ_BUILD := $(BUILD)/seq
SEQ_SRC := $(SEQ_BUILD)/src
SEQ_PATCHES := $(RULE_PATCHES) eco/seq_fix.patch $(wildcard eco/bench_seq.patch)
SEQ_THREADS ?= 4

# The registers whose next state the patch changes or adds, by source name
SEQ_SCOPES = u_control.u_sequencer.drain_units u_control.u_sequencer.deadline_ u_control.u_sequencer.watch_tag_q \
  u_control.stream_owed_ u_framing.u_channel_a.run_busy u_framing.u_channel_b.run_busy

# The registers that the patch adds, which the [frozen] table lists
SEQ_NEW_REGISTERS = u_control.u_sequencer.deadline_* u_framing.u_channel_a.run_busy* u_framing.u_channel_b.run_busy*

# PATCHED COPIES
# One copy at 216 MHz, and the grade's copy with its window cases and
# design files at 240 MHz (as flow/g240.mk writes release 1.7's).
G240_SEQ_BUILD := $(BUILD)/g240seq
G240_SEQ_SRC := $(G240_SEQ_BUILD)/src

.PHONY: seq-src g240-seq-src
seq-src: $(SEQ_SRC)/.applied
g240-seq-src: $(G240_SEQ_SRC)/.applied

$(SEQ_SRC)/.applied: $(SEQ_PATCHES) eco/design_files.py design.json designs/lrc_slice.json $(wildcard rtl/*/*.sv tb/*.sv)
	$(call patched_copy,$(SEQ_SRC),$(SEQ_PATCHES))
	touch $@

$(G240_SEQ_SRC)/.applied: $(SEQ_PATCHES) eco/bench_g240.patch eco/design_files.py eco/grade_design.py design.json \
  designs/lrc_slice.json $(wildcard rtl/*/*.sv tb/*.sv)
	$(call patched_copy,$(G240_SEQ_SRC),$(SEQ_PATCHES) eco/bench_g240.patch)
	python3 eco/grade_design.py $(G240_SEQ_SRC) $(G240_PERIOD)
	touch $@

SEQ_TOP_RTL = $(call eco_design_files,$(SEQ_SRC)/design.json)
SEQ_SLICE_RTL = $(call eco_design_files,$(SEQ_SRC)/designs/lrc_slice.json)
SEQ_BENCH_FILES = $(call eco_bench_files,$(SEQ_SRC)/design.json)
G240_SEQ_TOP_RTL = $(call eco_design_files,$(G240_SEQ_SRC)/design.json)
G240_SEQ_SLICE_RTL = $(call eco_design_files,$(G240_SEQ_SRC)/designs/lrc_slice.json)
G240_SEQ_BENCH_FILES = $(call eco_bench_files,$(G240_SEQ_SRC)/design.json)

# The patch keeps the resync trigger and the overdue flag's next state as
# nets, which the start has at the inputs of the lockstep event and flag
# registers. The new cones take them from there: a copy of the trigger's
# logic would carry the clock root's phase flag across the die again.
SEQ_KNOWN = u_control.u_sequencer.trigger=u_control.u_sequencer.event_lockstep:D \
  u_control.u_sequencer.overdue_channel_hit=u_control.u_sequencer.overdue_channel:D

# LAYOUT ECO
# $(call seq_edit,VARIANT,START_VARIANT,SYNTH_DIR,OLD_REGISTERS,LEVEL_ARGS)
# The cones come from the patched synthesis and end at registers, which the
# routed start already has. The repair works on placement estimates without
# the sign-off's 5% OCV derate, so it keeps 0.6 ns of setup in hand, as the
# log rule ECO did.
define seq_edit
	rm -rf $(FLOW_BUILD)/$(1)/layout $(call results,lrc_top,$(1)) $(call reports,lrc_top,$(1)) \
	  $(FLOW_BUILD)/lrc_top/logs/$(PLATFORM_NAME)/lrc_top/$(1)
	mkdir -p $(FLOW_BUILD)/$(1)/layout $(call results,lrc_top,$(1))
	cp $(FLOW_BUILD)/lrc_top/size_$(2).mk $(FLOW_BUILD)/lrc_top/size_$(1).mk
	python3 flow/eco/cone.py --netlist $(3)/synth.v --registers $(3)/registers.tsv --old-registers $(4) \
	  $(addprefix --scope ,$(SEQ_SCOPES)) $(addprefix --known ,$(SEQ_KNOWN)) --block lrc_slice \
	  --block-output out_ --block-output load_done --block-output log_ --block-output scan_out \
	  --edits $(FLOW_BUILD)/$(1)/layout/edits.tcl --report $(FLOW_BUILD)/$(1)/layout/cone.txt
	python3 flow/eco/port_wires.py $(call results,lrc_top,$(2))/6_final.def $(FLOW_BUILD)/$(1)/layout/port_wires.tcl
	$(call orfs,lrc_top,$(1),SIZE_MK=$(FLOW_BUILD)/lrc_top/size_$(1).mk $(5) NUM_CORES=$(SEQ_THREADS) \
	  ECO_START_DB=$(call results,lrc_top,$(2))/6_final.odb ECO_SDC=$(call results,lrc_top,$(2))/6_final.sdc \
	  ECO_EDITS=$(FLOW_BUILD)/$(1)/layout/edits.tcl ECO_REPORT=$(FLOW_BUILD)/$(1)/layout/apply.txt \
	  ECO_DIR=$(FLOW_BUILD)/$(1)/layout ECO_PORT_WIRES=$(FLOW_BUILD)/$(1)/layout/port_wires.tcl \
	  ECO_CLOCK_REACH_UM=60 ECO_SETUP_MARGIN=0.6 ECO_HOLD_MARGIN=0.1 ECO_PLACE_BY_PINS=1 ECO_REPAIR_TOUCHED_ONLY=1 \
	  ECO_SIBLINGS=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=5_1_grt,run)
	test -s $(FLOW_BUILD)/$(1)/layout/eco_grt.odb
endef

# $(call seq_route_finish,VARIANT,START_VARIANT,LEVEL_ARGS,LAYOUT_NAME,FINAL_REPORT_ARGS)
define seq_route_finish
	rm -f $(call results,lrc_top,$(1))/5_route.odb
	$(call orfs,lrc_top,$(1),SIZE_MK=$(FLOW_BUILD)/lrc_top/size_$(1).mk $(3) NUM_CORES=$(SEQ_THREADS) \
	  ECO_SDC=$(call results,lrc_top,$(2))/6_final.sdc ECO_DIR=$(FLOW_BUILD)/$(1)/layout \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_route,run)
	test -s $(call results,lrc_top,$(1))/5_route.odb
	cp $(call results,lrc_top,$(2))/6_final.sdc $(call results,lrc_top,$(1))/5_route.sdc
	cp $(call results,lrc_top,$(2))/1_2_yosys.v $(call results,lrc_top,$(2))/1_2_yosys.sdc $(call results,lrc_top,$(1))/
	rm -f $(call results,lrc_top,$(1))/6_*
	$(call orfs,lrc_top,$(1),SIZE_MK=$(FLOW_BUILD)/lrc_top/size_$(1).mk $(3),do-finish)
	$(call orfs,lrc_top,$(1),SIZE_MK=$(FLOW_BUILD)/lrc_top/size_$(1).mk $(3),do-gds)
	test -s $(call results,lrc_top,$(1))/6_final.gds
	$(call layout_record,lrc_top,$(1),$(4),$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'))
	$(MAKE) --no-print-directory final-report LEVEL=lrc_top VARIANT=$(1) TOP_OUTLINE=compact $(5)
endef

# The [frozen] table lists what the ECO added (its cells and new registers)
# and the start cells it removed; the committed table must be the one the
# layout gives.
# $(call seq_frozen,VARIANT,START_VARIANT,TABLE)
define seq_frozen
	python3 flow/eco/frozen.py --report $(FLOW_BUILD)/$(1)/layout/apply.txt \
	  --start build/lrc_top/results/$(PLATFORM_NAME)/lrc_top/$(2)/6_final.def \
	  --registers $(SEQ_NEW_REGISTERS) --keep ports pins pin_order outline placement clock_tree \
	  --reason "the ECO adds the fix's cones, registers and clock leaves (eco_* and the new registers); it removed %d start cells" \
	  --output $(FLOW_BUILD)/$(1)/layout/frozen.toml
	diff $(3) $(FLOW_BUILD)/$(1)/layout/frozen.toml
endef

# At 216 MHz on release 1.6's top
SEQ_VARIANT = seq
SEQ_RESULTS = $(call results,lrc_top,$(SEQ_VARIANT))
SEQ_SYNTH = $(SEQ_BUILD)/synth/lrc_top
SEQ_TOP_ARGS = SLICE_VIEWS=$(ECO_VIEWS) SLICE_VARIANT=$(ECO_VARIANT) WIRE_RULES=$(G240_RULES) \
  WIRE_CORNER_SCALE="$(G240_WIRE_SCALE)"

.PHONY: seq-top-edit seq-top-finish seq-frozen-table seq-layout
seq-top-edit: $(SEQ_SYNTH)/synth.v $(RULE_RESULTS)/6_final.odb $(G240_RULES)
	$(call seq_edit,$(SEQ_VARIANT),$(RULE_VARIANT),$(SEQ_SYNTH),$(BUILD)/synth/lrc_top/registers.tsv,$(SEQ_TOP_ARGS))

seq-top-finish:
	test -s $(FLOW_BUILD)/$(SEQ_VARIANT)/layout/eco_grt.odb
	$(call seq_route_finish,$(SEQ_VARIANT),$(RULE_VARIANT),$(SEQ_TOP_ARGS),$(or $(SEQ_LAYOUT_NAME),top_seq_1),$(SEQ_TOP_ARGS))

seq-frozen-table:
	$(call seq_frozen,$(SEQ_VARIANT),$(RULE_VARIANT),signoff/lrc_top_seq.frozen.toml)

seq-layout: seq-src seq-synth
	$(MAKE) --no-print-directory seq-top-edit seq-top-finish seq-frozen-table

# At 240 MHz on release 1.7's top, with the grade's period and wires
G240_SEQ_VARIANT = g240seq
G240_SEQ_RESULTS = $(call results,lrc_top,$(G240_SEQ_VARIANT))
G240_SEQ_SYNTH = $(G240_SEQ_BUILD)/synth/lrc_top
G240_SEQ_TOP_ARGS = SLICE_VIEWS=$(G240_SLICE_VIEWS) SLICE_VARIANT=$(G240_VARIANT) LRC_PHY_PERIOD=$(G240_PERIOD) \
  WIRE_RULES=$(G240_RULES) WIRE_CORNER_SCALE="$(G240_WIRE_SCALE)"

.PHONY: g240-seq-top-edit g240-seq-top-finish g240-seq-frozen-table g240-seq-layout
g240-seq-top-edit: $(G240_SEQ_SYNTH)/synth.v $(G240_TOP_RESULTS)/6_final.odb $(G240_RULES)
	$(call seq_edit,$(G240_SEQ_VARIANT),$(G240_VARIANT),$(G240_SEQ_SYNTH),$(G240_SYNTH_OUT)/lrc_top/registers.tsv,$(G240_SEQ_TOP_ARGS))

g240-seq-top-finish:
	test -s $(FLOW_BUILD)/$(G240_SEQ_VARIANT)/layout/eco_grt.odb
	$(call seq_route_finish,$(G240_SEQ_VARIANT),$(G240_VARIANT),$(G240_SEQ_TOP_ARGS),$(or $(G240_SEQ_LAYOUT_NAME),top_g240_seq_1),\
	  $(G240_SEQ_TOP_ARGS) TOP_SLICE_VIEWS=$(G240_SLICE_VIEWS) TOP_SLICE_VARIANT=$(G240_VARIANT))

g240-seq-frozen-table:
	$(call seq_frozen,$(G240_SEQ_VARIANT),$(G240_VARIANT),signoff/lrc_top_g240.frozen.toml)

g240-seq-layout: g240-seq-src g240-seq-synth
	$(MAKE) --no-print-directory g240-seq-top-edit g240-seq-top-finish g240-seq-frozen-table

# VIEWS, HAND-OFF AND OWN CHECKS
# The slices are the release's; the top's views are written from the ECO
# layout. The checks read the wires as each release's own checks did:
# release 1.6's slice views are at the rules' nominal capacitance, and the
# grade's at each corner's factor. They keep their reset sweep and power
# runs apart.
SEQ_TOP_VIEWS = $(FLOW_BUILD)/seq/top_views
SEQ_SETTINGS = SLICE_VARIANT=$(ECO_VARIANT) SLICE_VIEWS=$(ECO_VIEWS) \
  TOP_OUTLINE=compact TOP_VARIANT=$(SEQ_VARIANT) TOP_VIEWS=$(SEQ_TOP_VIEWS) \
  SLICE_RTL="$(SEQ_SLICE_RTL)" TOP_RTL="$(SEQ_TOP_RTL)" BENCH_FILES="$(SEQ_BENCH_FILES)" \
  POWER_BENCH="$(abspath $(SEQ_BENCH_FILES))" SPLIT_PLANT=$(SEQ_SRC)/rtl/slice/lrc_slice_log.sv \
  XCHECK_PLANT=$(SEQ_SRC)/rtl/top/lrc_intake.sv BENCH_RTL_DIR=$(abspath $(SEQ_SRC))/bench_rtl \
  BENCH_DESIGN=$(SEQ_SRC)/design.json \
  RESET_SWEEP_DIR=$(abspath $(SEQ_BUILD))/reset-sweep POWER_DIR=$(abspath $(SEQ_BUILD))/power

G240_SEQ_TOP_VIEWS = $(FLOW_BUILD)/g240seq/top_views
G240_SEQ_SETTINGS = LRC_PHY_PERIOD=$(G240_PERIOD) WIRE_CORNER_SCALE="$(G240_WIRE_SCALE)" \
  SLICE_VARIANT=$(G240_VARIANT) SLICE_VIEWS=$(G240_SLICE_VIEWS) \
  TOP_OUTLINE=compact TOP_VARIANT=$(G240_SEQ_VARIANT) TOP_VIEWS=$(G240_SEQ_TOP_VIEWS) \
  TOP_SLICE_VIEWS=$(G240_SLICE_VIEWS) TOP_SLICE_VARIANT=$(G240_VARIANT) \
  SLICE_RTL="$(G240_SEQ_SLICE_RTL)" TOP_RTL="$(G240_SEQ_TOP_RTL)" BENCH_FILES="$(G240_SEQ_BENCH_FILES)" \
  POWER_BENCH="$(abspath $(G240_SEQ_BENCH_FILES))" POWER_PERIOD=$(G240_PERIOD) \
  SPLIT_PLANT=$(G240_SEQ_SRC)/rtl/slice/lrc_slice_log.sv XCHECK_PLANT=$(G240_SEQ_SRC)/rtl/top/lrc_intake.sv \
  BENCH_RTL_DIR=$(abspath $(G240_SEQ_SRC))/bench_rtl \
  BENCH_DESIGN=$(G240_SEQ_SRC)/design.json SPLIT_PERIOD=$(G240_PERIOD) XCHECK_PERIOD=$(G240_PERIOD) \
  RESET_SWEEP_PERIOD=4.166 RESET_SWEEP_LAST=166 RESET_SWEEP_DIR=$(abspath $(G240_SEQ_BUILD))/reset-sweep \
  POWER_DIR=$(abspath $(G240_SEQ_BUILD))/power

.PHONY: seq seq-handoff seq-check g240-seq g240-seq-handoff g240-seq-check
seq-handoff:
	$(MAKE) --no-print-directory handoff $(SEQ_SETTINGS) HANDOFF=$(SEQ_BUILD)/handoff

g240-seq-handoff:
	$(MAKE) --no-print-directory handoff $(G240_SEQ_SETTINGS) HANDOFF=$(G240_SEQ_BUILD)/handoff HANDOFF_PHY_PERIOD=$(G240_PERIOD)

# One own check on release 1.8's layouts: make seq-check CHECK=flat-timing
seq-check: seq-src
	$(MAKE) --no-print-directory $(CHECK) $(SEQ_SETTINGS)

g240-seq-check: g240-seq-src
	$(MAKE) --no-print-directory $(CHECK) $(G240_SEQ_SETTINGS)

seq: seq-layout
	$(MAKE) --no-print-directory seq-handoff

g240-seq: g240-seq-layout
	$(MAKE) --no-print-directory g240-seq-handoff

# SIGN-OFF
# Release 1.6's layouts first, then the ECO, the sign-off command on the
# slice's and the ECO top's configurations and the own checks beside the
# top's run, as for a release. The grade's sign-off is make signoff-g240
# (flow/g240.mk).
.PHONY: signoff-seq
signoff-seq:
	$(MAKE) synth flow-route place-def
	$(MAKE) eco-layout
	$(MAKE) compact-route compact-power-sources
	$(MAKE) rule-layout
	$(MAKE) seq
	$(call signoff_levels,signoff/lrc_slice_seq.toml,lrc_slice_seq,signoff/lrc_top_seq.toml,lrc_top_seq,seq-check CHECK=)

# CONTINUOUS INTEGRATION
# The bench with coverage and mutants at both levels; the ECO from release
# 1.6's routed top (make rule-layout) with its frozen table, router check
# and both proofs. The grade's ECO runs in ci-g240-top.
.PHONY: test-seq ci-seq ci-g240-seq
test-seq: seq-src
	$(SIGNOFF) run signoff/lrc_top_seq.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_top_seq
	$(SIGNOFF) run signoff/lrc_slice_seq.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_slice_seq

ci-seq: seq-layout seq-equivalence seq-equivalence-layout
	$(call ROUTE_CHECK,lrc_top,$(SEQ_VARIANT),signoff/pending)

ci-g240-seq: g240-seq-layout g240-seq-equivalence g240-seq-equivalence-layout
	$(call ROUTE_CHECK,lrc_top,$(G240_SEQ_VARIANT),signoff/pending)
