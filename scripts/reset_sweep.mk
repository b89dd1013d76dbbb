# SETTINGS
# The routed layouts of both levels, by variant (SLICE_VARIANT=snap TOP_VARIANT=snap for the frozen copy).
# The simulator calls sim_timed and sim_sdf come from tools/tools.mk.
RESET_SWEEP_DIR = $(abspath $(BUILD))/reset-sweep
RESET_SWEEP_SLICE = $(abspath $(call results,lrc_slice,$(SLICE_VARIANT)))
RESET_SWEEP_TOP = $(abspath $(call results,lrc_top,$(TOP_VARIANT)))
RESET_SWEEP_SLICE_LIB ?= $(SLICE_VIEWS)/lrc_slice_slow.lib
RESET_SWEEP_CPUS ?= 10-11
RESET_SWEEP_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)

# Offsets of the pin edge after a clk_cfg_out edge: 186 steps of 100 ps cover 18.5 ns
RESET_SWEEP_FIRST ?= 0
RESET_SWEEP_LAST ?= 185
RESET_SWEEP_STEPS = $(shell echo $$(($(RESET_SWEEP_LAST) - $(RESET_SWEEP_FIRST) + 1)))
RESET_SWEEP_CORE_CYCLES ?= 2048
RESET_SWEEP_PERIOD ?= 4.630
RESET_SWEEP_TAG ?=

# The bench drives the PHY side at the mean clk_phy arrival of the layout's registers, from the
# top's final report at the slow corner
RESET_SWEEP_PHY_INSERTION ?= $(shell awk '/^insertion clk_phy / { print ($$6 + $$8) / 2 }' \
  $(call reports,lrc_top,$(TOP_VARIANT))/final_func_slow.txt 2>/dev/null)

.PHONY: reset-sweep reset-sweep-core reset-sweep-cfg reset-sweep-bad reset-sweep-held-bad reset-sweep-sdf

reset-sweep: reset-sweep-core reset-sweep-cfg

# SLOW-CORNER DELAYS
# One SDF a level. The top's rows for the slice instances are dropped, since every slice is
# simulated from its own netlist with its own SDF.
RESET_SWEEP_SDF = $(RESET_SWEEP_DIR)/sdf

$(RESET_SWEEP_SDF)/lrc_slice.sdf: $(RESET_SWEEP_SLICE)/6_final.odb $(RESET_SWEEP_SLICE)/6_final.spef scripts/reset_sweep_sdf.tcl
	mkdir -p $(@D)
	LEVEL=lrc_slice STAGE_DIR=$(RESET_SWEEP_SLICE) PLATFORM_DIR=$(RESET_SWEEP_PLATFORM) SRAM_DIR=$(SRAM_DIR) OUT=$@.part \
	  taskset -c $(RESET_SWEEP_CPUS) $(PNR) -exit -no_init -threads 1 scripts/reset_sweep_sdf.tcl > $(@D)/lrc_slice.log 2>&1
	grep -q '^reset_sweep_sdf lrc_slice: written' $(@D)/lrc_slice.log
	mv $@.part $@

$(RESET_SWEEP_SDF)/lrc_top.sdf: $(RESET_SWEEP_TOP)/6_final.odb $(RESET_SWEEP_TOP)/6_final.spef scripts/reset_sweep_sdf.tcl
	mkdir -p $(@D)
	LEVEL=lrc_top STAGE_DIR=$(RESET_SWEEP_TOP) PLATFORM_DIR=$(RESET_SWEEP_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	  SLICE_LIB=$(RESET_SWEEP_SLICE_LIB) OUT=$@.full \
	  taskset -c $(RESET_SWEEP_CPUS) $(PNR) -exit -no_init -threads 1 scripts/reset_sweep_sdf.tcl > $(@D)/lrc_top.log 2>&1
	grep -q '^reset_sweep_sdf lrc_top: written' $(@D)/lrc_top.log
	awk '/^ \(CELL$$/ { if (block !~ /CELLTYPE "lrc_slice"/) printf "%s", block; block = $$0 "\n"; inside = 1; next } \
	  inside && /^\)$$/ { if (block !~ /CELLTYPE "lrc_slice"/) printf "%s", block; inside = 0 } \
	  inside { block = block $$0 "\n"; next } { print }' $@.full > $@.part
	! grep -q 'CELLTYPE "lrc_slice"' $@.part
	test $$(grep -c '(CELLTYPE' $@.part) -gt 10000
	mv $@.part $@
	rm $@.full

reset-sweep-sdf: $(RESET_SWEEP_SDF)/lrc_slice.sdf $(RESET_SWEEP_SDF)/lrc_top.sdf

# HELD-IN-RESET PROBES
# One probe per register of the top netlist with an asynchronous reset, on the nets that drive its
# pins with the SDF's wire delays. The slices' registers are in their own netlist and get none.
# $(call reset_sweep_probes,NETLIST,OUTPUT)
RESET_SWEEP_HELD = $(RESET_SWEEP_DIR)/held_probes.sv
reset_sweep_probes = python3 scripts/reset_sweep_held.py --netlist $(1) --sdf $(RESET_SWEEP_SDF)/lrc_top.sdf \
  --scope reset_sweep_tb.dut --output $(2)

$(RESET_SWEEP_HELD): $(RESET_SWEEP_TOP)/6_final.v $(RESET_SWEEP_SDF)/lrc_top.sdf scripts/reset_sweep_held.py
	mkdir -p $(@D)
	$(call reset_sweep_probes,$<,$@)

# FILE LIST
# The kit's cell and SRAM models with their specify blocks, both netlists, the bench and its probes
RESET_SWEEP_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,16 48 64,$(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v)
RESET_SWEEP_FILES = $(RESET_SWEEP_MODELS) $(RESET_SWEEP_SLICE)/6_final.v $(RESET_SWEEP_TOP)/6_final.v \
  $(abspath tb/lrc_ref_pkg.sv) $(abspath tb/reset_sweep_tb.sv) $(RESET_SWEEP_HELD)

RESET_SWEEP_SDF_OPTIONS = $(call sim_sdf,reset_sweep_tb.dut,$(RESET_SWEEP_SDF)/lrc_top.sdf) \
  $(foreach slice,0 1 2 3,$(call sim_sdf,reset_sweep_tb.dut.u_slice$(slice),$(RESET_SWEEP_SDF)/lrc_slice.sdf))

# Run of one sweep: $(call reset_sweep_simulate,FOLDER,FILE_LIST,SWEEP,CPU)
define reset_sweep_simulate
	@if [ -z '$(value sim_timed)' ]; then echo "FAIL reset sweep: tools/tools.mk defines no sim_timed"; exit 1; fi
	@if [ -z '$(RESET_SWEEP_PHY_INSERTION)' ]; then echo "FAIL reset sweep: no clk_phy insertion in the top's final report"; exit 1; fi
	mkdir -p $(1)
	rm -f $(1)/sim.log $(1)/checks.tsv $(1)/report.txt
	-/usr/bin/time -f 'wall %e s, peak %M kB' -o $(1)/time.txt taskset -c $(4) \
	  $(call sim_timed,$(2),reset_sweep_tb,$(RESET_SWEEP_SDF_OPTIONS),$(1)/checks.tsv,+sweep=$(3) \
	  +first_step=$(RESET_SWEEP_FIRST) +last_step=$(RESET_SWEEP_LAST) +core_cycles=$(RESET_SWEEP_CORE_CYCLES) \
	  +period_ns=$(RESET_SWEEP_PERIOD) +phy_insertion_ns=$(RESET_SWEEP_PHY_INSERTION),$(1)/sim.log)
	cat $(1)/time.txt
	-grep -E '^(SWEEP (START|END|OUTPUT)|HELD_IN_RESET_PROBES|\[tchk\])' $(1)/sim.log
endef

# Judgement of a run, which allows violations on the first synchronizer flop of the swept reset, and
# setup or hold violations on a register that its probe saw held in reset at that very clock edge:
# $(call reset_sweep_judge,FOLDER,FIRST_SYNCHRONIZER_FLOP,PROBES)
reset_sweep_judge = python3 scripts/reset_sweep_report.py --log $(1)/sim.log --checks $(1)/checks.tsv \
  --probes $(3) --steps $(RESET_SWEEP_STEPS) --allow $(2) --report $(1)/report.txt

$(RESET_SWEEP_DIR)/files.f: $(RESET_SWEEP_FILES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

reset-sweep-core: reset-sweep-sdf $(RESET_SWEEP_DIR)/files.f
	$(call reset_sweep_simulate,$(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG),$(RESET_SWEEP_DIR)/files.f,core,$(firstword $(subst -, ,$(RESET_SWEEP_CPUS))))
	$(call reset_sweep_judge,$(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG),u_reset_ctrl.u_core_sync.first,$(RESET_SWEEP_HELD))

reset-sweep-cfg: reset-sweep-sdf $(RESET_SWEEP_DIR)/files.f
	$(call reset_sweep_simulate,$(RESET_SWEEP_DIR)/cfg$(RESET_SWEEP_TAG),$(RESET_SWEEP_DIR)/files.f,cfg,$(lastword $(subst -, ,$(RESET_SWEEP_CPUS))))
	$(call reset_sweep_judge,$(RESET_SWEEP_DIR)/cfg$(RESET_SWEEP_TAG),u_reset_ctrl.u_cfg_sync.first,$(RESET_SWEEP_HELD))

# BYPASSED SYNCHRONIZER
# A copy of the top netlist whose second core synchronizer flop takes rst_core_n straight from the
# pin buffer must fail with a timing-check violation on that flop. Its pulses are 64 clk_core cycles
# long to keep the run short; the violation comes at the pin edges, not in between.
RESET_SWEEP_BAD = $(RESET_SWEEP_DIR)/bad$(RESET_SWEEP_TAG)

reset-sweep-bad: RESET_SWEEP_CORE_CYCLES = 64
reset-sweep-bad: reset-sweep-sdf
	mkdir -p $(RESET_SWEEP_BAD)
	awk '/u_reset_ctrl\.u_core_sync\.first\$$_DFF_P_ / { first = 1 } first && match($$0, /\.D\([^)]*\)/) { \
	  print substr($$0, RSTART + 3, RLENGTH - 4); exit }' $(RESET_SWEEP_TOP)/6_final.v > $(RESET_SWEEP_BAD)/pin_net.txt
	test -s $(RESET_SWEEP_BAD)/pin_net.txt
	awk -v pin="$$(cat $(RESET_SWEEP_BAD)/pin_net.txt)" '/u_reset_ctrl\.u_core_sync\.q\$$_DFF_P_ / { second = 1 } \
	  second && sub(/\.D\([^)]*\)/, ".D(" pin ")") { second = 0; done++ } { print } \
	  END { exit done != 1 }' $(RESET_SWEEP_TOP)/6_final.v > $(RESET_SWEEP_BAD)/lrc_top.v
	echo "second core synchronizer flop fed from $$(cat $(RESET_SWEEP_BAD)/pin_net.txt)"
	$(call reset_sweep_probes,$(RESET_SWEEP_BAD)/lrc_top.v,$(RESET_SWEEP_BAD)/held_probes.sv)
	printf '%s\n' $(patsubst $(RESET_SWEEP_HELD),$(RESET_SWEEP_BAD)/held_probes.sv,$(patsubst \
	  $(RESET_SWEEP_TOP)/6_final.v,$(RESET_SWEEP_BAD)/lrc_top.v,$(RESET_SWEEP_FILES))) > $(RESET_SWEEP_BAD)/files.f
	$(call reset_sweep_simulate,$(RESET_SWEEP_BAD),$(RESET_SWEEP_BAD)/files.f,core,$(firstword $(subst -, ,$(RESET_SWEEP_CPUS))))
	if $(call reset_sweep_judge,$(RESET_SWEEP_BAD),u_reset_ctrl.u_core_sync.first,$(RESET_SWEEP_BAD)/held_probes.sv); then \
	  echo "reset sweep passed a bypassed synchronizer stage"; exit 1; fi
	grep '^violations on .*u_reset_ctrl\.u_core_sync\.q\$$' $(RESET_SWEEP_BAD)/report.txt

# PROBES REMOVED
# The core run's report again, on a copy of its log without the probes' lines, must fail on the
# violations that they classified.
RESET_SWEEP_HELD_BAD = $(RESET_SWEEP_DIR)/held-bad$(RESET_SWEEP_TAG)

reset-sweep-held-bad:
	test -s $(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG)/sim.log
	test -s $(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG)/checks.tsv
	test -s $(RESET_SWEEP_HELD)
	mkdir -p $(RESET_SWEEP_HELD_BAD)
	grep -c '^HELD_IN_RESET ' $(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG)/sim.log
	grep -v '^HELD_IN_RESET ' $(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG)/sim.log > $(RESET_SWEEP_HELD_BAD)/sim.log
	cp $(RESET_SWEEP_DIR)/core$(RESET_SWEEP_TAG)/checks.tsv $(RESET_SWEEP_HELD_BAD)/checks.tsv
	if $(call reset_sweep_judge,$(RESET_SWEEP_HELD_BAD),u_reset_ctrl.u_core_sync.first,$(RESET_SWEEP_HELD)); then \
	  echo "reset sweep passed setup or hold violations with no probe line"; exit 1; fi
	grep '^FAIL reset sweep: [0-9]* timing-check violations$$' $(RESET_SWEEP_HELD_BAD)/report.txt
