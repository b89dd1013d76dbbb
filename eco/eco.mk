# RELEASE 1.4 ECO
# The frozen RTL, bench and flow stay as they are. The ECO's RTL and bench
# changes are patches, applied here to a copy, and its layout changes are a
# script on the routed slice database (flow/eco).
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/slice_log.patch $(wildcard eco/bench.patch)

# PATCHED COPY
# The copy's design files name its own sources, from the project's root,
# and its top RTL is gathered in bench_rtl for the four-state bench.
.PHONY: eco-src
eco-src: $(ECO_SRC)/.applied

# $(call patched_copy,DIR,PATCHES): every later release's copy is made the same way
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb designs design.json $(1)/
	for patch in $(2); do patch -p1 --forward --no-backup-if-mismatch -d $(1) < $$patch || exit 1; done
	python3 eco/design_files.py $(1) design.json designs/lrc_slice.json
endef

$(ECO_SRC)/.applied: $(ECO_PATCHES) eco/design_files.py design.json designs/lrc_slice.json $(wildcard rtl/*/*.sv tb/*.sv)
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@

# The copy exists only once eco-src has run; until then these lists are empty.
eco_design_files = $(if $(wildcard $(1)),$(call design_files,$(1)))
eco_bench_files = $(if $(wildcard $(1)),$(shell python3 -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1)))
ECO_SLICE_RTL = $(call eco_design_files,$(ECO_SRC)/designs/lrc_slice.json)

# SLICE LAYOUT ECO
# The routed slice of the frozen build is the start. The changed registers'
# cones come from the patched netlist (cone.py); apply.tcl places only the new
# cells, hangs the new registers on the tree and in the chains, and routes
# what changed.
ECO_LAYOUT = $(FLOW_BUILD)/eco/layout
ECO_VARIANT = eco
ECO_SLICE_RESULTS = $(call results,lrc_slice,$(ECO_VARIANT))
ECO_THREADS ?= 8

.PHONY: eco-slice-edit
eco-slice-edit: $(BUILD)/eco/synth/lrc_slice/synth.v $(SLICE_RESULTS)/6_final.odb
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT) $(ECO_SLICE_RESULTS)
	python3 flow/eco/cone.py --netlist $(BUILD)/eco/synth/lrc_slice/synth.v \
	  --registers $(BUILD)/eco/synth/lrc_slice/registers.tsv --old-registers $(BUILD)/synth/lrc_slice/registers.tsv \
	  --scope u_log. --edits $(ECO_LAYOUT)/edits.tcl --report $(ECO_LAYOUT)/cone.txt
	python3 flow/eco/port_wires.py $(SLICE_RESULTS)/6_final.def $(ECO_LAYOUT)/port_wires.tcl
	$(call orfs,lrc_slice,$(ECO_VARIANT),SIZE_MK=$(SLICE_SIZE) NUM_CORES=$(ECO_THREADS) \
	  ECO_START_DB=$(SLICE_RESULTS)/6_final.odb ECO_SDC=$(SLICE_RESULTS)/6_final.sdc ECO_EDITS=$(ECO_LAYOUT)/edits.tcl \
	  ECO_REPORT=$(ECO_LAYOUT)/apply.txt ECO_DIR=$(ECO_LAYOUT) ECO_PORT_WIRES=$(ECO_LAYOUT)/port_wires.tcl ECO_SCOPE=u_log. ECO_CLOCK_REACH_UM=60 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/apply.tcl RUN_LOG_NAME_STEM=5_1_grt,run)
	test -s $(ECO_LAYOUT)/eco_grt.odb

.PHONY: eco-slice-route
eco-slice-route:
	test -s $(ECO_LAYOUT)/eco_grt.odb
	rm -f $(ECO_SLICE_RESULTS)/5_route.odb
	$(call orfs,lrc_slice,$(ECO_VARIANT),SIZE_MK=$(SLICE_SIZE) NUM_CORES=$(ECO_THREADS) \
	  ECO_SDC=$(SLICE_RESULTS)/6_final.sdc ECO_DIR=$(ECO_LAYOUT) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco/route.tcl RUN_LOG_NAME_STEM=5_2_route,run)
	test -s $(ECO_SLICE_RESULTS)/5_route.odb
	cp $(SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_RESULTS)/5_route.sdc

# The stock flow's finish and GDS steps on the routed ECO database, and the
# routed timing report by mode and corner. The slice keeps its frozen size.
.PHONY: eco-slice-finish
eco-slice-finish:
	test -s $(ECO_SLICE_RESULTS)/5_route.odb
	cp $(SLICE_SIZE) $(FLOW_BUILD)/lrc_slice/size_$(ECO_VARIANT).mk
	rm -f $(ECO_SLICE_RESULTS)/6_*
	$(call orfs,lrc_slice,$(ECO_VARIANT),SIZE_MK=$(SLICE_SIZE),do-finish)
	$(call orfs,lrc_slice,$(ECO_VARIANT),SIZE_MK=$(SLICE_SIZE),do-gds)
	test -s $(ECO_SLICE_RESULTS)/6_final.gds
	$(call layout_record,lrc_slice,$(ECO_VARIANT),$(or $(ECO_SLICE_NAME),slice_eco_1),$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes'))
	$(MAKE) --no-print-directory final-report LEVEL=lrc_slice VARIANT=$(ECO_VARIANT)

# The [frozen] table of the slice's ECO configuration lists what the ECO
# removed; the committed table must be the one this layout gives.
.PHONY: eco-frozen-table
eco-frozen-table:
	python3 flow/eco/frozen.py --report $(ECO_LAYOUT)/apply.txt --start build/lrc_slice/results/$(PLATFORM_NAME)/lrc_slice/$(SLICE_VARIANT)/6_final.def \
	  --registers "u_log.held_*" "u_log.low_syndrome*" "u_log.high_syndrome*" --output $(ECO_LAYOUT)/frozen.toml
	diff signoff/lrc_slice_eco.frozen.toml $(ECO_LAYOUT)/frozen.toml

# VIEWS AND THE TOP
# The ECO slice's abstract and timing views, one corner a session. Its
# abstract must equal the frozen one, so the top's database stays as it is:
# its DEF is written again from that database and merged with the new slice
# GDS.
ECO_VIEWS = $(FLOW_BUILD)/eco/views
ECO_TOP_RESULTS = $(call results,lrc_top,$(ECO_VARIANT))

.PHONY: eco-slice-views eco-top
eco-slice-views:
	rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS)
	for corner in slow typ fast; do \
	  $(call orfs,lrc_slice,$(ECO_VARIANT),SIZE_MK=$(SLICE_SIZE) CORNERS=$$corner VIEWS_STAGE=6_final \
	    VIEWS_SDC=$(SLICE_SDC) VIEWS_DIR=$(ECO_VIEWS) RUN_SCRIPT=$(FLOW_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner,run) || exit 1; \
	  test -s $(ECO_VIEWS)/lrc_slice_$$corner.lib || exit 1; \
	done
	test -s $(ECO_VIEWS)/lrc_slice.spef
	cmp $(SLICE_VIEWS)/lrc_slice.lef $(ECO_VIEWS)/lrc_slice.lef

eco-top: eco-slice-views
	test -s $(TOP_RESULTS)/6_final.odb
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS) $(FLOW_BUILD)/lrc_top/logs/$(PLATFORM_NAME)/lrc_top/$(ECO_VARIANT)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef \
	  $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(ECO_TOP_RESULTS)/
	cp $(TOP_SIZE) $(FLOW_BUILD)/lrc_top/size_$(ECO_VARIANT).mk
	$(call orfs,lrc_top,$(ECO_VARIANT),SIZE_MK=$(TOP_SIZE) STAGE=6_final \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/common/write_def.tcl RUN_LOG_NAME_STEM=write_def,run)
	test -s $(ECO_TOP_RESULTS)/6_final.def
	$(call orfs,lrc_top,$(ECO_VARIANT),SIZE_MK=$(TOP_SIZE) SLICE_VARIANT=$(ECO_VARIANT),do-gds)
	test -s $(ECO_TOP_RESULTS)/6_final.gds
	cmp $(TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_final.odb
	cmp $(TOP_RESULTS)/6_final.v $(ECO_TOP_RESULTS)/6_final.v
	cmp $(TOP_RESULTS)/6_final.spef $(ECO_TOP_RESULTS)/6_final.spef
	printf 'layout %s\ncommit %s\n' "$$(sed -n 's/^layout //p' $(TOP_RESULTS)/6_final.record)_$$(sed -n 's/^layout //p' $(ECO_SLICE_RESULTS)/6_final.record)" \
	  "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(ECO_TOP_RESULTS)/6_final.record
	cat $(ECO_TOP_RESULTS)/6_final.record
	$(MAKE) --no-print-directory final-report LEVEL=lrc_top VARIANT=$(ECO_VARIANT) SLICE_VIEWS=$(ECO_VIEWS)

# THE WHOLE ECO
# From the frozen routed levels to the ECO's hand-off: the patched sources and
# their synthesis, the slice's layout ECO and its frozen table, the slice's
# views and the top's merge, and the hand-off of both levels with the ECO
# layouts. The own checks of make signoff run on the ECO with these settings.
ECO_TOP_VIEWS = $(FLOW_BUILD)/eco/top_views
ECO_TOP_RTL = $(call eco_design_files,$(ECO_SRC)/design.json)
ECO_BENCH_FILES = $(call eco_bench_files,$(ECO_SRC)/design.json)
ECO_SETTINGS = SLICE_VARIANT=$(ECO_VARIANT) TOP_VARIANT=$(ECO_VARIANT) SLICE_VIEWS=$(ECO_VIEWS) TOP_VIEWS=$(ECO_TOP_VIEWS) \
  SLICE_RTL="$(ECO_SLICE_RTL)" TOP_RTL="$(ECO_TOP_RTL)" BENCH_FILES="$(ECO_BENCH_FILES)" \
  POWER_BENCH="$(abspath $(ECO_BENCH_FILES))" SPLIT_PLANT=$(ECO_SRC)/rtl/slice/lrc_slice_log.sv \
  XCHECK_PLANT=$(ECO_SRC)/rtl/top/lrc_intake.sv \
  BENCH_RTL_DIR=$(abspath $(ECO_SRC))/bench_rtl

.PHONY: eco eco-layout eco-handoff
eco-layout: eco-src eco-synth
	$(MAKE) --no-print-directory eco-slice-edit eco-slice-route eco-slice-finish eco-frozen-table eco-top

eco: eco-layout
	$(MAKE) --no-print-directory eco-handoff

eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_SETTINGS)

# One own check on the ECO: make eco-check CHECK=scan-shift
.PHONY: eco-check
eco-check: eco-src
	$(MAKE) --no-print-directory $(CHECK) $(ECO_SETTINGS)

# CONTINUOUS INTEGRATION
# The patched bench with coverage and mutants on the slice, the ECO from the
# frozen routed levels, both proofs, and the router check of the ECO slice
.PHONY: test-eco ci-eco
test-eco: eco-src
	$(SIGNOFF) run signoff/lrc_slice_eco.toml --only lock,design,bench,mutants,coverage --out $(CHECK_OUT)/lrc_slice-eco

ci-eco: eco-layout eco-equivalence eco-equivalence-layout
	$(call ROUTE_CHECK,lrc_slice,$(ECO_VARIANT),signoff/pending)
