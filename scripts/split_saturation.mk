# SPLIT COUNT SATURATION
# The slice log's SPLIT count saturates at its 65,536th verdict, about 16 ms of simulated time after a
# core reset, which is far beyond the sign-off bench's time. This run of the bench drives every slice past
# that point and reads SLICE_VOTE back. It passes only on the bench's BENCH PASS line. The simulator call
# sim_bench comes from tools/tools.mk, and KIT_VERILOG from scripts/checks.mk.
SPLIT_DIR = $(CHECKS_DIR)/split_saturation
SPLIT_PERIOD ?= 4.6296
SPLIT_PLUSARGS = +test=split_saturation +seed=41 +period_ns=$(SPLIT_PERIOD)
SPLIT_CPU ?= 0
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: split-saturation split-saturation-bad

# $(call split_run,FOLDER,RTL_FILES)
define split_run
	@if [ -z '$(value sim_bench)' ]; then echo "FAIL split saturation: tools/tools.mk defines no sim_bench"; exit 1; fi
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(KIT_VERILOG) $(2) $(abspath $(BENCH_FILES)) > $(1)/files.f
	-/usr/bin/time -f 'wall %e s, peak %M kB' -o $(1)/time.txt taskset -c $(SPLIT_CPU) \
	  $(call sim_bench,$(1)/files.f,lrc_tb,$(SPLIT_PLUSARGS),$(1)/sim.log); echo $$? > $(1)/status
	cat $(1)/time.txt
	grep -E '^BENCH' $(1)/sim.log
endef
split_passed = [ "$$(cat $(1)/status)" = 0 ] && ! grep -q '^BENCH FAIL' $(1)/sim.log && grep -q '^BENCH PASS$$' $(1)/sim.log

split-saturation:
	$(call split_run,$(SPLIT_DIR)/good,$(abspath $(TOP_RTL)))
	$(call split_passed,$(SPLIT_DIR)/good)

# A copy of the slice log whose SPLIT count wraps instead of saturating must pass below saturation and
# fail on the read-back past it.
SPLIT_PLANT = rtl/slice/lrc_slice_log.sv

split-saturation-bad:
	mkdir -p $(SPLIT_DIR)
	sed "s/^\(      log_split <= \)split_sum\[16\] ? 16'hffff : \(split_sum\[15:0\];\)/\1\2/" $(SPLIT_PLANT) > $(SPLIT_DIR)/lrc_slice_log.sv
	! cmp -s $(SPLIT_PLANT) $(SPLIT_DIR)/lrc_slice_log.sv
	diff $(SPLIT_PLANT) $(SPLIT_DIR)/lrc_slice_log.sv || true
	$(call split_run,$(SPLIT_DIR)/bad,$(patsubst $(abspath $(SPLIT_PLANT)),$(SPLIT_DIR)/lrc_slice_log.sv,$(abspath $(TOP_RTL))))
	if $(call split_passed,$(SPLIT_DIR)/bad); then echo "split saturation passed a wrapping split count"; exit 1; fi
	! grep -q '^BENCH FAIL .* below saturation' $(SPLIT_DIR)/bad/sim.log
	grep -q '^BENCH FAIL .* past saturation: SLICE_VOTE\[0\] reads 0013' $(SPLIT_DIR)/bad/sim.log
