# SETTINGS
# The simulator calls sim_power and sim_power_activity come from tools/tools.mk.
POWER_DIR = $(abspath $(BUILD))/power
POWER_SLICE = $(abspath $(call results,lrc_slice,$(SLICE_VARIANT)))
POWER_TOP = $(abspath $(call results,lrc_top,$(TOP_VARIANT)))
POWER_PLATFORM = $(FLOW_HOME)/platforms/$(PLATFORM_NAME)
POWER_CORNER ?= slow
POWER_MIN_ANNOTATED ?= 0.95
POWER_CPU ?= 0
POWER_TIMEOUT ?= 900
STA ?= $(shell command -v sta)

# The bench's sustained workload at the period of the design's first clock, as sign-off runs it
POWER_PERIOD = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' design.json)
POWER_PLUSARGS = +test=workload +period_ns=$(POWER_PERIOD)
POWER_BENCH = $(abspath $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  design.json))

.PHONY: power power-bad

# SRAM MODELS
# The simulator leaves modules marked as cells out of its activity file, so the kit's SRAM models are copied
# here without that mark and their pins get activity like every other cell's.
POWER_SRAMS = $(foreach size,16 48 64,$(POWER_DIR)/models/RM_IHPSG13_1P_256x$(size)_c2_bm_bist.v)

$(POWER_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	mkdir -p $(@D)
	sed -e '/^`celldefine/d' -e '/^`endcelldefine/d' $< > $@.part
	! grep -q celldefine $@.part
	mv $@.part $@

# FILE LIST
# Cell models from the Liberty functions with the clock gates of the scan shift check, the SRAM models, both
# routed netlists, the bench and the window marker
POWER_FILES = $(SCAN_DIR)/cells.v $(abspath scripts/scan_shift.v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(POWER_SRAMS) \
  $(POWER_SLICE)/6_final.v $(POWER_TOP)/6_final.v $(POWER_BENCH) $(abspath scripts/power_window.sv)

$(POWER_DIR)/files.f: $(POWER_FILES)
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

# WORKLOAD RUN
# The whole run must pass. Its window marker gives the start and end of the throughput window.
$(POWER_DIR)/workload.log: $(POWER_DIR)/files.f
	@if [ -z '$(value sim_power)' ]; then echo "FAIL power: tools/tools.mk defines no sim_power"; exit 1; fi
	rm -f $@ $@.part
	-/usr/bin/time -f 'wall %e s, peak %M kB' -o $(POWER_DIR)/workload.time timeout -k 10 $(POWER_TIMEOUT) \
	  taskset -c $(POWER_CPU) $(call sim_power,$<,$(POWER_PLUSARGS),$@.part)
	cat $(POWER_DIR)/workload.time
	grep -E '^(FIGURE|BENCH|POWER WINDOW)' $@.part
	grep -q '^BENCH PASS$$' $@.part
	! grep -q 'BENCH FAIL' $@.part
	grep -q '^POWER WINDOW END ' $@.part
	mv $@.part $@

# ACTIVITY RUN
# The same run again, writing the activity of the window and ending with it. Its window must be the first
# run's to the picosecond.
$(POWER_DIR)/activity_raw.saif: $(POWER_DIR)/workload.log
	@if [ -z '$(value sim_power_activity)' ]; then echo "FAIL power: tools/tools.mk defines no sim_power_activity"; exit 1; fi
	rm -f $@ $@.part
	start=$$(awk '/^POWER WINDOW START / { print $$4 }' $<); test -n "$$start"; \
	  /usr/bin/time -f 'wall %e s, peak %M kB' -o $(POWER_DIR)/activity.time timeout -k 10 $(POWER_TIMEOUT) \
	  taskset -c $(POWER_CPU) $(call sim_power_activity,$(POWER_DIR)/files.f,$(POWER_PLUSARGS) +window_stop,$(POWER_DIR)/activity.log,$$start,$@.part) \
	  || { echo "FAIL power: the activity run stopped with status $$?"; tail -5 $(POWER_DIR)/activity.log; exit 1; }
	cat $(POWER_DIR)/activity.time
	grep '^POWER WINDOW' $(POWER_DIR)/activity.log
	diff <(grep '^POWER WINDOW' $<) <(grep '^POWER WINDOW' $(POWER_DIR)/activity.log)
	grep -q '^(DURATION [1-9]' $@.part
	mv $@.part $@

# The activity file escapes every special character of an instance name, while the timer escapes only the
# brackets, so the other escapes are taken out of the instance lines.
$(POWER_DIR)/activity.saif: $(POWER_DIR)/activity_raw.saif
	sed -e '/^(INSTANCE /s/\\\([^][]\)/\1/g' $< > $@.part
	mv $@.part $@

# POWER AT THE CORNER
# Both netlists linked flat with their SPEF, the window's activity on every pin, and power per part
# $(call power_session,FOLDER,ACTIVITY)
define power_session
	mkdir -p $(1)
	export CORNER=$(POWER_CORNER) MODE=func OUT=$(1) PLATFORM_DIR=$(POWER_PLATFORM) SRAM_DIR=$(SRAM_DIR) \
	  TOP_NETLIST=$(POWER_TOP)/6_final.v TOP_SPEF=$(POWER_TOP)/6_final.spef \
	  SLICE_NETLIST=$(POWER_SLICE)/6_final.v SLICE_SPEF=$(POWER_SLICE)/6_final.spef \
	  ACTIVITY=$(2) SCOPE=lrc_tb/dut RUN_LOG=$(POWER_DIR)/workload.log RUN='lrc_tb $(POWER_PLUSARGS)' \
	  MIN_ANNOTATED=$(POWER_MIN_ANNOTATED); \
	  timeout -k 10 $(POWER_TIMEOUT) taskset -c $(POWER_CPU) $(STA) -no_init -no_splash -exit scripts/power.tcl \
	  > $(1)/power.log 2>&1; echo $$? > $(1)/power.status
	grep -E '^(FAIL|power )' $(1)/power.log
endef

power: $(POWER_DIR)/activity.saif
	$(call power_session,$(POWER_DIR),$(POWER_DIR)/activity.saif)
	test "$$(cat $(POWER_DIR)/power.status)" = 0
	grep -q '^power $(POWER_CORNER): pass$$' $(POWER_DIR)/report.txt

# The activity file as the simulator writes it, before its instance names are rewritten, annotates only the
# top's ports and the cells whose names hold no escaped character, and must fail the annotation share.
power-bad: $(POWER_DIR)/activity_raw.saif
	$(call power_session,$(POWER_DIR)/bad,$(POWER_DIR)/activity_raw.saif)
	if [ "$$(cat $(POWER_DIR)/bad/power.status)" = 0 ]; then echo "power passed an activity file that misses most cells"; exit 1; fi
	grep '^FAIL $(POWER_CORNER): .* of the pins have activity from the run' $(POWER_DIR)/bad/power.log
