# CLOCK PHASE CHECK
# The bench with its clock phase checker (LRC_PHASE_CHECK) on the RTL, in the four-state simulator from
# an unknown and a random start, through tools/bench_4state.sh. A run is named TEST.SEED.
PHASE_DIR = $(abspath $(BUILD))/tb-phase
PHASE_RUNS = latency.1 resets.17 core_reset.11 lockstep.13 registers.19
phase_bench = tools/bench_4state.sh $(subst .,,$(suffix $(1))) $(basename $(1)) LRC_PHASE_CHECK tb/lrc_phase_check.sv

.PHONY: phase-check phase-check-bad phase-always

phase-check: $(foreach run,$(PHASE_RUNS),$(PHASE_DIR)/runs/$(run).log)

$(PHASE_DIR)/runs/%.log: phase-always
	mkdir -p $(@D)
	start=$$(date +%s); BENCH_WORK=$(@D) $(call phase_bench,$*) > $@ 2>&1; status=$$?; \
	  grep -E '^(BENCH (FAIL|PASS|NOTE phase)|four-state)' $@ | sed 's/^/$* /'; \
	  echo "$* $$(($$(date +%s) - start)) s"; exit $$status

# The same runs on a copy of the RTL with core_first complemented must each fail from both starts, and
# the checker must report a core_first mismatch in each of them.
PHASE_BAD_DIR = $(PHASE_DIR)/bad
PHASE_PLANT = rtl/top/lrc_clock_phase.sv

phase-check-bad: $(foreach run,$(PHASE_RUNS),$(PHASE_BAD_DIR)/$(run).log)

$(PHASE_BAD_DIR)/plant/lrc_clock_phase.sv: $(PHASE_PLANT) scripts/phase_check_bad.sed phase-always
	mkdir -p $(@D)
	sed -f scripts/phase_check_bad.sed $(PHASE_PLANT) > $@
	test "$$(diff $(PHASE_PLANT) $@ | grep -c '^>')" = 1
	grep -q '^  assign core_first = ~(core_toggle ^ core_seen);$$' $@

$(PHASE_BAD_DIR)/%.log: $(PHASE_BAD_DIR)/plant/lrc_clock_phase.sv phase-always
	if BENCH_WORK=$(@D) BENCH_RTL_DIR=$(@D)/plant $(call phase_bench,$*) > $@ 2>&1; then \
	  echo "phase check passed $* with core_first complemented"; exit 1; fi
	awk '/^BENCH FAIL [0-9]+ phase mismatch [0-9]+: core_first / && !seen { seen = 1; print "$* " $$0 } \
	  /^four-state bench run \((unknown|random) start\) failed/ { print "$* " $$0; runs++; if (seen) caught++; seen = 0 } \
	  END { exit !(runs == 2 && caught == 2) }' $@
