# SETTINGS
# The simulator call sim_four_state comes from tools/tools.mk
YOSYS ?= yosys
CHECKS_DIR = $(abspath $(BUILD))/checks
CHECKS_THREADS ?= 1
STDCELL_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)

.PHONY: own-checks own-checks-bad scan-shift scan-shift-slice scan-shift-top scan-shift-bad scan-shift-rules-bad \
  tm2-spacing tm2-spacing-bad \
  floorplan-util-bad floorplan-channel-bad xcheck xcheck-bad offgrid-check offgrid-check-bad

own-checks: scan-shift tm2-spacing xcheck offgrid-check
own-checks-bad: scan-shift-bad scan-shift-rules-bad tm2-spacing-bad floorplan-util-bad floorplan-channel-bad xcheck-bad \
  offgrid-check-bad

# SCAN SHIFT
# Chains are traced in the routed (or, with SCAN_STAGE, an earlier) DEF of
# each level, and every chain is then shifted through the netlist written
# from that DEF. The trace also holds the chains to the test rules: fewer
# than SCAN_LENGTH_LIMIT flops, a lockup latch wherever the clock tree
# changes, and no end on a synchronizer's first stage.
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_STAGE ?= 6_final
SCAN_CPUS ?= 0-$$(($(CHECKS_THREADS) - 1))
SCAN_SLICE_DEF = $(SLICE_RESULTS)/$(SCAN_STAGE).def
SCAN_TOP_DEF = $(TOP_RESULTS)/$(SCAN_STAGE).def
SCAN_SLICE_LEF ?= $(SLICE_VIEWS)/lrc_slice.lef
SCAN_LENGTH_LIMIT ?= 1200
SCAN_SYNC_PATTERN ?= *sync*

# Each branch starts its own tree at its gate in the clock root
SCAN_TOP_TREES = $(foreach gate,phy core slice cfg,u_clock_root.u_$(gate)_gate.u_gate/GCLK)

SCAN_RULES = LENGTH_LIMIT=$(SCAN_LENGTH_LIMIT) SYNC_PATTERN='$(SCAN_SYNC_PATTERN)'
SCAN_SLICE_ENV = SCAN_CLOCK=clk_core SCAN_HIGH="scan_en rst_n"
SCAN_TOP_ENV = SCAN_CLOCK=scan_clk SCAN_HIGH="scan_en scan_mode rst_phy_n rst_core_n rst_cfg_n" \
  TREE_ROOTS="$(SCAN_TOP_TREES)" SLICE_LEF=$(SCAN_SLICE_LEF) SLICE_CLOCK=clk_core \
  SLICE_CHAINS=$(SCAN_DIR)/lrc_slice/chains.txt SLICE_NETLIST=$(SCAN_DIR)/lrc_slice/netlist.v

# Cell models from the Liberty functions; the clock gates are modelled in
# scripts/scan_shift.v, since the Liberty describes them by a state table
$(SCAN_DIR)/cells.v: $(STDCELL_LIB)
	mkdir -p $(@D)
	TMPDIR=/tmp $(YOSYS) -q -p 'read_liberty -ignore_miss_func -ignore_miss_dir $(STDCELL_LIB); write_verilog -noattr $@.part'
	mv $@.part $@

# Trace of one level: $(call scan_trace,LEVEL,DEF,ENVIRONMENT,FOLDER)
define scan_trace
	rm -rf $(4) && mkdir -p $(4)
	set -o pipefail; start=$$(date +%s); \
	  LEVEL=$(1) DEF=$(2) OUT=$(4) PLATFORM_DIR=$(CHECKS_PLATFORM) SRAM_DIR=$(SRAM_DIR) $(SCAN_RULES) $(3) \
	  taskset -c $(SCAN_CPUS) $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) scripts/scan_shift.tcl \
	  2>&1 | tee $(4)/trace.log | grep -E '^(chain|FAIL|lrc_|scan_shift)'; echo $$? > $(4)/trace.status; \
	  echo $$(($$(date +%s) - start)) > $(4)/trace.seconds
endef

# Trace, netlist, bench and simulation of one level:
# $(call scan_level,LEVEL,DEF,ENVIRONMENT,MORE_FILES)
define scan_level
	@if [ -z '$(value sim_four_state)' ]; then echo "FAIL scan shift: tools/tools.mk defines no sim_four_state"; exit 1; fi
	$(call scan_trace,$(1),$(2),$(3),$(SCAN_DIR)/$(1))
	test -s $(SCAN_DIR)/$(1)/bench.v
	printf '%s\n' $(SCAN_DIR)/cells.v $(abspath scripts/scan_shift.v) $(4) $(SCAN_DIR)/$(1)/stubs.v \
	  $(SCAN_DIR)/$(1)/netlist.v $(SCAN_DIR)/$(1)/bench.v > $(SCAN_DIR)/$(1)/files.f
	$(call scan_simulate,$(SCAN_DIR)/$(1))
	$(call scan_summary,$(SCAN_DIR)/$(1),$(1))
	$(call scan_passed,$(SCAN_DIR)/$(1))
	test "$$(cat $(SCAN_DIR)/$(1)/trace.status)" = 0
endef

# Simulation of a prepared folder; it passes only on the bench's PASS line
define scan_simulate
	start=$$(date +%s); $(call sim_four_state,$(1)/files.f,scan_shift_bench,$(1)/sim.log); \
	  echo $$(($$(date +%s) - start)) > $(1)/sim.seconds; true
	grep -E '^(chain|MISMATCH|SCAN SHIFT)' $(1)/sim.log
endef
scan_passed = ! grep -q -E '^MISMATCH|SCAN SHIFT FAIL' $(1)/sim.log && grep -q '^SCAN SHIFT PASS' $(1)/sim.log

# One line a chain from the trace and the simulation, in summary.txt
define scan_summary
	{ echo "chain out   flops  latches result"; \
	  awk '/^chain [0-9]+ in / { line[$$2] = sprintf("%-5s %-5s %-6s %-7s", $$2, $$6, $$8, $$12) } \
	    /^chain [0-9]+: [0-9]+ flops, / { sub(":", "", $$2); result[$$2] = ($$8 == 0 && $$5 > 0) ? "pass" : "FAIL" } \
	    END { for (chain in line) print line[chain], (chain in result ? result[chain] : "FAIL") }' \
	    $(1)/chains.txt $(1)/sim.log | sort -n; } > $(1)/summary.txt
	cat $(1)/summary.txt
	echo "scan shift $(2): trace $$(cat $(1)/trace.seconds) s, simulation $$(cat $(1)/sim.seconds) s" | tee -a $(1)/summary.txt
endef

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_DIR)/cells.v
	$(call scan_level,lrc_slice,$(SCAN_SLICE_DEF),$(SCAN_SLICE_ENV),)

# The top carries the slices' netlist, so its chains on scan_in[15:0] run
# through the slices as they are placed
scan-shift-top: $(SCAN_DIR)/cells.v scan-shift-slice
	$(call scan_level,lrc_top,$(SCAN_TOP_DEF),$(SCAN_TOP_ENV),$(SCAN_DIR)/lrc_slice/stubs.v $(SCAN_DIR)/lrc_slice/netlist.v)

# The slice netlist with the link into the middle flop of chain 0 cut (its
# SCD tied low) must fail
SCAN_BAD = $(SCAN_DIR)/bad

scan-shift-bad: scan-shift-slice
	rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)
	awk '$$1 == 0 && $$5 == "flop" { name[++count] = $$2 } END { print name[int(count / 2)] }' \
	  $(SCAN_DIR)/lrc_slice/members.txt | tr -d '\\' > $(SCAN_BAD)/cut.txt
	awk -v target="\\$$(cat $(SCAN_BAD)/cut.txt) " 'index($$0, target) { inside = 1 } \
	  inside && sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") { inside = 0; cut++ } { print } END { exit cut != 1 }' \
	  $(SCAN_DIR)/lrc_slice/netlist.v > $(SCAN_BAD)/netlist.v
	echo "cut: SCD of $$(cat $(SCAN_BAD)/cut.txt)"
	cp $(SCAN_DIR)/lrc_slice/stubs.v $(SCAN_DIR)/lrc_slice/bench.v $(SCAN_BAD)/
	printf '%s\n' $(SCAN_DIR)/cells.v $(abspath scripts/scan_shift.v) $(SCAN_BAD)/stubs.v \
	  $(SCAN_BAD)/netlist.v $(SCAN_BAD)/bench.v > $(SCAN_BAD)/files.f
	$(call scan_simulate,$(SCAN_BAD))
	if $(call scan_passed,$(SCAN_BAD)); then echo "scan shift passed a slice with a cut chain"; exit 1; fi
	grep -q '^SCAN SHIFT FAIL' $(SCAN_BAD)/sim.log
	grep -q '^chain 0: .* [1-9][0-9]* wrong$$' $(SCAN_BAD)/sim.log

# A copy of the top restitched against the rules must fail each of them:
# chains 16 to 19 joined into one of over 1,200 flops that runs from
# clk_cfg into clk_core without a lockup latch, the first stage of the phy
# reset synchronizer swapped with the flop that drives scan_out[20], and
# one flop without scan added beside the divider
SCAN_RULES_BAD = $(SCAN_DIR)/rules_bad

define scan_restitch
read_lef $$::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $$::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef [glob $$::env(SRAM_DIR)/lef/RM_IHPSG13_1P_256x*_c2_bm_bist.lef] { read_lef $$lef }
read_lef $$::env(SLICE_LEF)
read_def $$::env(DEF)
set block [ord::get_db_block]

foreach chain {16 17 18 19} {
  set scan_out [$$block findBTerm "scan_out\[$$chain\]"]
  set end_net [$$scan_out getNet]
  $$scan_out disconnect
  set next_net [[$$block findBTerm "scan_in\[[expr { $$chain + 1 }]\]"] getNet]
  foreach iterm [$$next_net getITerms] {
    $$iterm disconnect
    $$iterm connect $$end_net
  }
}

set net [[$$block findBTerm "scan_out\[20\]"] getNet]
while { 1 } {
  foreach iterm [$$net getITerms] {
    if { [$$iterm isOutputSignal] } { set last [$$iterm getInst] }
  }
  if { ![regexp {^sg13g2_(buf|dlygate|inv)} [[$$last getMaster] getName]] } { break }
  set net [[$$last findITerm A] getNet]
}
set first [$$block findInst {u_reset_ctrl.u_phy_sync.first$$_DFF_P_}]
set first_q [$$first findITerm Q]
set last_q [$$last findITerm Q]
set first_net [$$first_q getNet]
set last_net [$$last_q getNet]
$$first_q disconnect
$$last_q disconnect
$$first_q connect $$last_net
$$last_q connect $$first_net

set plain [odb::dbInst_create $$block [[ord::get_db] findMaster sg13g2_dfrbpq_1] u_clock_root.unscanned]
[$$plain findITerm CLK] connect [[[$$block findInst u_clock_root.u_core_gate.u_gate] findITerm CLK] getNet]
write_def $$::env(OUT)
endef

scan-shift-rules-bad: export SCAN_RESTITCH = $(scan_restitch)
scan-shift-rules-bad: scan-shift-slice
	rm -rf $(SCAN_RULES_BAD) && mkdir -p $(SCAN_RULES_BAD)
	printf '%s\n' "$$SCAN_RESTITCH" > $(SCAN_RULES_BAD)/restitch.tcl
	PLATFORM_DIR=$(CHECKS_PLATFORM) SRAM_DIR=$(SRAM_DIR) SLICE_LEF=$(SCAN_SLICE_LEF) DEF=$(SCAN_TOP_DEF) \
	  OUT=$(SCAN_RULES_BAD)/lrc_top.def taskset -c $(SCAN_CPUS) $(OPENROAD) -exit -no_init -threads $(CHECKS_THREADS) \
	  $(SCAN_RULES_BAD)/restitch.tcl > $(SCAN_RULES_BAD)/restitch.log 2>&1
	$(call scan_trace,lrc_top,$(SCAN_RULES_BAD)/lrc_top.def,$(SCAN_TOP_ENV),$(SCAN_RULES_BAD)/trace)
	test "$$(cat $(SCAN_RULES_BAD)/trace/trace.status)" != 0
	grep '^FAIL chain 16: [0-9]* flops, not under $(SCAN_LENGTH_LIMIT)$$' $(SCAN_RULES_BAD)/trace/trace.log
	grep '^FAIL chain 16: clock tree changes from u_clock_root.u_cfg_gate.u_gate/GCLK to u_clock_root.u_core_gate.u_gate/GCLK .* without a lockup latch' \
	  $(SCAN_RULES_BAD)/trace/trace.log
	grep '^FAIL chain [0-9]*: ends on the synchronizer first stage u_reset_ctrl.u_phy_sync.first' $(SCAN_RULES_BAD)/trace/trace.log
	grep '^FAIL sg13g2_dfrbpq_1 u_clock_root.unscanned is not scanned' $(SCAN_RULES_BAD)/trace/trace.log

# TOPMETAL2 SPACING
# The top's layout, DEF until the GDS is written (TM2_LAYOUT=.../6_final.gds)
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TM2_DIR = $(CHECKS_DIR)/tm2
TM2_LAYOUT ?= $(TOP_RESULTS)/6_final.def
TM2_LEFS = $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef $(CHECKS_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(foreach size,16 48 64,$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.lef) $(SLICE_VIEWS)/lrc_slice.lef

tm2-spacing:
	mkdir -p $(TM2_DIR)
	taskset -c 0 $(CHECKS_PYTHON) scripts/check_tm2_spacing.py $(TM2_LAYOUT) $(addprefix --lef ,$(TM2_LEFS)) \
	  --map $(CHECKS_PLATFORM)/sg13g2.map --report $(TM2_DIR)/lrc_top.txt

# Two 10 um straps 3 um apart over 300 um must fail, and nothing else in the case
tm2-spacing-bad:
	mkdir -p $(TM2_DIR)
	if taskset -c 0 $(CHECKS_PYTHON) scripts/check_tm2_spacing.py tests/cases/tm2_close_straps.def \
	  --lef $(CHECKS_PLATFORM)/lef/sg13g2_tech.lef --map $(CHECKS_PLATFORM)/sg13g2.map --report $(TM2_DIR)/bad.txt; then \
	  echo "TopMetal2 check passed two wide straps 3 um apart"; exit 1; \
	fi
	grep -q 'on a wide part 1$$' $(TM2_DIR)/bad.txt
	grep -q '^space 3.000 um, run 300.0 um' $(TM2_DIR)/bad.txt

# SLICE UTILIZATION AND CHANNELS
# scripts/check_floorplan.tcl measures both (make floorplan-check). These
# copies of the placed layouts must fail exactly those lines: the slice
# with every buf_1 made a buf_16 (about 57,000 um2 more cells), and the
# top with u_slice0 moved 20 um west (a channel of about 50 um).
FLOORPLAN_BAD = $(CHECKS_DIR)/floorplan

floorplan-util-bad:
	mkdir -p $(FLOORPLAN_BAD)
	sed 's/ sg13g2_buf_1 + / sg13g2_buf_16 + /' $(SLICE_RESULTS)/6_final.def > $(FLOORPLAN_BAD)/slice.def
	! cmp -s $(SLICE_RESULTS)/6_final.def $(FLOORPLAN_BAD)/slice.def
	LEVEL=lrc_slice DEF=$(FLOORPLAN_BAD)/slice.def CONFIG="flow/lrc_slice/config.mk flow/common/config.mk" $(CHECK_ENV) \
	  taskset -c 0 $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/slice.log 2>&1 || true
	grep '^FAIL utilization' $(FLOORPLAN_BAD)/slice.log
	grep -q '^check_floorplan lrc_slice: [0-9]* failed' $(FLOORPLAN_BAD)/slice.log

floorplan-channel-bad:
	mkdir -p $(FLOORPLAN_BAD)
	awk '$$2 == "u_slice0" && $$3 == "lrc_slice" && $$6 == "(" { $$7 -= 20000 } { print }' \
	  $(TOP_RESULTS)/6_final.def > $(FLOORPLAN_BAD)/top.def
	! cmp -s $(TOP_RESULTS)/6_final.def $(FLOORPLAN_BAD)/top.def
	LEVEL=lrc_top DEF=$(FLOORPLAN_BAD)/top.def CONFIG="flow/lrc_top/config.mk flow/common/config.mk" $(CHECK_ENV) \
	  taskset -c 0 $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/top.log 2>&1 || true
	grep '^FAIL channel u_slice0 to u_slice1' $(FLOORPLAN_BAD)/top.log
	grep -q '^check_floorplan lrc_top: [0-9]* failed' $(FLOORPLAN_BAD)/top.log

# UNKNOWN CONTROL OUTPUTS AFTER RESET
# The RTL of the top with the kit's models of the clock cells and SRAMs,
# every register starting unknown
XCHECK_DIR = $(CHECKS_DIR)/xcheck
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,64 16 48,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v)

# $(call xcheck_run,FOLDER,RTL_FILES). The bench runs clk_phy at 4.6296 ns unless XCHECK_PERIOD gives
# another period.
define xcheck_run
	@if [ -z '$(value sim_four_state)' ]; then echo "FAIL unknown outputs: tools/tools.mk defines no sim_four_state"; exit 1; fi
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(if $(XCHECK_PERIOD),+define+XCHECK_PHY_PERIOD=$(XCHECK_PERIOD) )$(KIT_VERILOG) $(2) $(abspath scripts/xcheck.sv) \
	  > $(1)/files.f
	-$(call sim_four_state,$(1)/files.f,lrc_xcheck_bench,$(1)/sim.log)
	grep -E '^(UNKNOWN|XCHECK)' $(1)/sim.log
endef
xcheck_passed = ! grep -q -E '^UNKNOWN|XCHECK FAIL' $(1)/sim.log && grep -q '^XCHECK PASS' $(1)/sim.log

xcheck:
	$(call xcheck_run,$(XCHECK_DIR)/lrc_top,$(abspath $(TOP_RTL)))
	$(call xcheck_passed,$(XCHECK_DIR)/lrc_top)

# sched_desc_open reset to x in a copy of the intake must fail
XCHECK_PLANT = rtl/top/lrc_intake.sv

xcheck-bad:
	mkdir -p $(XCHECK_DIR)
	sed "s/^\(      sched_desc_open <= \)1'b0;/\11'bx;/" $(XCHECK_PLANT) > $(XCHECK_DIR)/lrc_intake.sv
	! cmp -s $(XCHECK_PLANT) $(XCHECK_DIR)/lrc_intake.sv
	$(call xcheck_run,$(XCHECK_DIR)/bad,$(patsubst $(abspath $(XCHECK_PLANT)),$(XCHECK_DIR)/lrc_intake.sv,$(abspath $(TOP_RTL))))
	if $(call xcheck_passed,$(XCHECK_DIR)/bad); then echo "unknown-output check passed a planted x"; exit 1; fi
	grep -q '^UNKNOWN sched_desc_open' $(XCHECK_DIR)/bad/sim.log

# PIN SHAPES ON THE DRAWING GRID
# The kit's SRAM layouts carry Metal1 pin shapes off the 5 nm grid. Sign-off
# takes the SRAMs as black boxes, and at the top the slice too once its own
# run has passed on the same GDS; before that the top reported them (drc rule
# metal1_pin_Offgrid). This check counts those shapes and fails on any pin
# shape off the grid outside the kit's SRAMs.
OFFGRID_DIR = $(CHECKS_DIR)/offgrid

offgrid-check:
	mkdir -p $(OFFGRID_DIR)
	taskset -c 0 $(CHECKS_PYTHON) scripts/check_offgrid.py $(SLICE_RESULTS)/6_final.gds lrc_slice | tee $(OFFGRID_DIR)/slice.log
	taskset -c 0 $(CHECKS_PYTHON) scripts/check_offgrid.py $(TOP_RESULTS)/6_final.gds lrc_top | tee $(OFFGRID_DIR)/top.log

# A Metal1 pin shape 1 nm off the grid, added to the slice beside its SRAMs, must fail
offgrid-check-bad:
	mkdir -p $(OFFGRID_DIR)
	taskset -c 0 $(CHECKS_PYTHON) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("lrc_slice").shapes(layout.layer(8, 2)).insert(db.Box(1001, 1001, 1481, 1481)); layout.write(sys.argv[2])' \
	  $(SLICE_RESULTS)/6_final.gds $(OFFGRID_DIR)/bad.gds
	if taskset -c 0 $(CHECKS_PYTHON) scripts/check_offgrid.py $(OFFGRID_DIR)/bad.gds lrc_slice > $(OFFGRID_DIR)/bad.log; then \
	  echo "the off-grid check passed a pin shape 1 nm off the grid"; exit 1; fi
	grep '^FAIL 1 Metal1.pin shapes off the 5 nm grid outside' $(OFFGRID_DIR)/bad.log

