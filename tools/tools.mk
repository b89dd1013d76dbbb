# TOOL PROGRAMS
# The layout flow hands PNR to the stock flow as its OpenROAD program, which needs the full path.
SYNTH   := gatesyn
PNR     := $(shell command -v laypnr)
SIM     := poppy
EQUIV   := eqcheck
THREADS ?= 4

# The router's own timing repair on extracted wires, run after detailed routing
ROUTE_REPAIR_HOOK := $(abspath tools/route_repair.tcl)

# The same repair on a routed and filled level, for a timing ECO stage (flow/common/timing_eco.tcl)
TIMING_ECO_HOOK := $(abspath tools/timing_eco.tcl)

# Wire estimates from the extraction rules, sourced by flow/common/parasitics.tcl
ESTIMATE_HOOK := $(abspath tools/estimates.tcl)

# SOURCES
# Both levels take their file lists from the sign-off design files, so synthesis and sign-off read the same RTL.
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SLICE_RTL = $(call design_files,designs/lrc_slice.json)
TOP_RTL   = $(call design_files,design.json)

SYNTH_OUT := $(BUILD)/synth

# SYNTHESIS
# Each level is built on its own. The top sees lrc_slice as a black box, since the slice is hardened apart.
.PHONY: synth synth-slice synth-top
synth: synth-slice synth-top
synth-slice: $(SYNTH_OUT)/lrc_slice/synth.v
synth-top: $(SYNTH_OUT)/lrc_top/synth.v

$(SYNTH_OUT)/lrc_slice/synth.v: tools/synth.tcl designs/lrc_slice.json $(SLICE_RTL) constraints/lrc_slice_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(SLICE_RTL) >$(@D)/files.f
	set -o pipefail; $(SYNTH) tools/synth.tcl lrc_slice $(@D) $(@D)/files.f $(THREADS) 2>&1 | tee $(@D)/synth.log
	test -s $@

$(SYNTH_OUT)/lrc_top/synth.v: tools/synth.tcl design.json $(TOP_RTL) constraints/lrc_top_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) >$(@D)/files.f
	set -o pipefail; $(SYNTH) tools/synth.tcl lrc_top $(@D) $(@D)/files.f $(THREADS) TRACKED_BURSTS=$(TRACKED_BURSTS) 2>&1 | tee $(@D)/synth.log
	test -s $@

# AREA BY MODULE
# A second build that keeps the modules, for the area report alone. Its netlist is not used.
.PHONY: synth-area
synth-area: $(SYNTH_OUT)/lrc_slice/synth.v $(SYNTH_OUT)/lrc_top/synth.v
	$(SYNTH) tools/synth.tcl lrc_slice $(SYNTH_OUT)/lrc_slice $(SYNTH_OUT)/lrc_slice/files.f $(THREADS) by_module
	$(SYNTH) tools/synth.tcl lrc_top $(SYNTH_OUT)/lrc_top $(SYNTH_OUT)/lrc_top/files.f $(THREADS) \
	  TRACKED_BURSTS=$(TRACKED_BURSTS) by_module

# EQUIVALENCE
# The checker refuses inputs reached through a link and inputs in its own folder, so each job runs in the
# real build folder with its reference and netlist one folder below.
.PHONY: equivalence equivalence-slice equivalence-top
equivalence: equivalence-slice equivalence-top
equivalence-slice: $(SYNTH_OUT)/lrc_slice/synth.v
	EQUIV=$(EQUIV) sh tools/eqcheck.sh lrc_slice $(SYNTH_OUT)/lrc_slice $(THREADS) $(SLICE_RTL)
equivalence-top: $(SYNTH_OUT)/lrc_top/synth.v
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck.sh lrc_top $(SYNTH_OUT)/lrc_top $(THREADS) $(TOP_RTL)

# FOUR-STATE SIMULATION
# A zero-delay run of a file list, every register starting unknown, for the
# own checks in scripts/checks.mk: $(call sim_four_state,FILE_LIST,TOP,LOG)
sim_four_state = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify > $(3) 2>&1

# LONG BENCH RUN
# One run of the RTL bench on one thread, four-state, for runs too long for sign-off:
# $(call sim_bench,FILE_LIST,TOP,PLUSARGS,LOG). The run's own lines decide, since the bench reports a
# failure by printing it.
sim_bench = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads 1 $(3) > $(4) 2>&1

# RESET SWEEP
# A run with slow-corner delays: $(call sim_timed,FILE_LIST,TOP,SDF_OPTIONS,CHECK_REPORT,PLUSARGS,LOG), with
# SDF_OPTIONS from $(call sim_sdf,SCOPE,FILE) for each annotated instance. Notifiers are kept at rest, so a
# timing-check violation is written to CHECK_REPORT and never turns a flop unknown; the report is the check.
sim_sdf = -sdf max:$(1)=$(2)
sim_timed = $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads 1 +no_notifier $(3) -tchk_report $(4) $(5) > $(6) 2>&1

# POWER
# The bench beside the window marker on the routed netlists, without delays and with the SRAM models' functional
# view: $(call sim_power,FILE_LIST,PLUSARGS,LOG). The second form also writes the activity of the design under
# test in SAIF, from START_PS to the end of the run: $(call sim_power_activity,FILE_LIST,PLUSARGS,LOG,START_PS,SAIF)
sim_power = $(SIM) sim -f $(1) --top lrc_tb --top power_window --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  --threads 1 $(2) > $(3) 2>&1
sim_power_activity = $(SIM) sim -f $(1) --top lrc_tb --top power_window --timescale 1ns/1ps -nospecify +define+FUNCTIONAL \
  --threads 1 --activity $(5) --activity-scope lrc_tb.dut --activity-from $(4) $(2) > $(3) 2>&1

# ECO SYNTHESIS AND EQUIVALENCE
# The patched slice of eco/eco.mk, from its copy of the sources, with the same script and constraints.
ECO_SYNTH_OUT = $(BUILD)/eco/synth
.PHONY: eco-synth eco-equivalence
eco-synth: $(BUILD)/eco/synth/lrc_slice/synth.v

$(BUILD)/eco/synth/lrc_slice/synth.v: tools/synth.tcl $(BUILD)/eco/src/.applied constraints/lrc_slice_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(ECO_SLICE_RTL) >$(@D)/files.f
	set -o pipefail; $(SYNTH) tools/synth.tcl lrc_slice $(@D) $(@D)/files.f $(THREADS) 2>&1 | tee $(@D)/synth.log
	test -s $@

eco-equivalence: $(BUILD)/eco/synth/lrc_slice/synth.v
	EQUIV=$(EQUIV) sh tools/eqcheck.sh lrc_slice $(ECO_SYNTH_OUT)/lrc_slice $(THREADS) $(ECO_SLICE_RTL)

# RELEASE 1.6 SYNTHESIS AND EQUIVALENCE
# The patched top of eco/rule.mk, from its copy of the sources, with the same script and constraints.
RULE_SYNTH_OUT = $(BUILD)/rule/synth
.PHONY: rule-synth rule-equivalence
rule-synth: $(RULE_SYNTH_OUT)/lrc_top/synth.v

$(RULE_SYNTH_OUT)/lrc_top/synth.v: tools/synth.tcl $(BUILD)/rule/src/.applied constraints/lrc_top_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(RULE_TOP_RTL) >$(@D)/files.f
	set -o pipefail; $(SYNTH) tools/synth.tcl lrc_top $(@D) $(@D)/files.f $(THREADS) TRACKED_BURSTS=$(TRACKED_BURSTS) 2>&1 \
	  | tee $(@D)/synth.log
	test -s $@

rule-equivalence: $(RULE_SYNTH_OUT)/lrc_top/synth.v
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck.sh lrc_top $(RULE_SYNTH_OUT)/lrc_top $(THREADS) \
	  $(RULE_TOP_RTL)

# RELEASE 1.8 SYNTHESIS AND EQUIVALENCE
# The top from the sequencer fix's copies of the sources (flow/seq.mk), for
# the cones of the layout ECO; the slices are unchanged.
SEQ_SYNTH_OUT = $(BUILD)/seq/synth
.PHONY: seq-synth seq-equivalence
seq-synth: $(SEQ_SYNTH_OUT)/lrc_top/synth.v

$(SEQ_SYNTH_OUT)/lrc_top/synth.v: tools/synth.tcl $(BUILD)/seq/src/.applied constraints/lrc_top_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(SEQ_TOP_RTL) >$(@D)/files.f
	set -o pipefail; $(SYNTH) tools/synth.tcl lrc_top $(@D) $(@D)/files.f $(THREADS) TRACKED_BURSTS=$(TRACKED_BURSTS) 2>&1 \
	  | tee $(@D)/synth.log
	test -s $@

seq-equivalence: $(SEQ_SYNTH_OUT)/lrc_top/synth.v
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck.sh lrc_top $(SEQ_SYNTH_OUT)/lrc_top $(THREADS) \
	  $(SEQ_TOP_RTL)

# The same at the 240 MHz grade's period, from the grade's copy
G240_SEQ_SYNTH_OUT = $(BUILD)/g240seq/synth
.PHONY: g240-seq-synth g240-seq-equivalence
g240-seq-synth: $(G240_SEQ_SYNTH_OUT)/lrc_top/synth.v

$(G240_SEQ_SYNTH_OUT)/lrc_top/synth.v: tools/synth.tcl $(BUILD)/g240seq/src/.applied constraints/lrc_top_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(G240_SEQ_TOP_RTL) >$(@D)/files.f
	set -o pipefail; LRC_PHY_PERIOD=$(G240_PERIOD) $(SYNTH) tools/synth.tcl lrc_top $(@D) $(@D)/files.f $(THREADS) \
	  TRACKED_BURSTS=$(TRACKED_BURSTS) 2>&1 | tee $(@D)/synth.log
	test -s $@

g240-seq-equivalence: $(G240_SEQ_SYNTH_OUT)/lrc_top/synth.v
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck.sh lrc_top $(G240_SEQ_SYNTH_OUT)/lrc_top $(THREADS) \
	  $(G240_SEQ_TOP_RTL)

# 240 MHZ GRADE SYNTHESIS AND EQUIVALENCE
# Both levels from the grade's copy of the sources (flow/g240.mk), under the constraints at the grade's period.
G240_SYNTH_OUT = $(BUILD)/g240/synth
.PHONY: g240-synth g240-equivalence
g240-synth: $(G240_SYNTH_OUT)/lrc_slice/synth.v $(G240_SYNTH_OUT)/lrc_top/synth.v

$(G240_SYNTH_OUT)/lrc_slice/synth.v: tools/synth.tcl $(BUILD)/g240/src/.applied constraints/lrc_slice_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(G240_SLICE_RTL) >$(@D)/files.f
	set -o pipefail; LRC_PHY_PERIOD=$(G240_PERIOD) $(SYNTH) tools/synth.tcl lrc_slice $(@D) $(@D)/files.f $(THREADS) 2>&1 \
	  | tee $(@D)/synth.log
	test -s $@

$(G240_SYNTH_OUT)/lrc_top/synth.v: tools/synth.tcl $(BUILD)/g240/src/.applied constraints/lrc_top_func.sdc
	mkdir -p $(@D)
	printf '%s\n' $(G240_TOP_RTL) >$(@D)/files.f
	set -o pipefail; LRC_PHY_PERIOD=$(G240_PERIOD) $(SYNTH) tools/synth.tcl lrc_top $(@D) $(@D)/files.f $(THREADS) \
	  TRACKED_BURSTS=$(TRACKED_BURSTS) 2>&1 | tee $(@D)/synth.log
	test -s $@

g240-equivalence: g240-synth
	EQUIV=$(EQUIV) sh tools/eqcheck.sh lrc_slice $(G240_SYNTH_OUT)/lrc_slice $(THREADS) $(G240_SLICE_RTL)
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck.sh lrc_top $(G240_SYNTH_OUT)/lrc_top $(THREADS) \
	  $(G240_TOP_RTL)
