# RELEASE 1.5: THE COMPACT TOP
# The top is laid out again in the compact outline (TOP_OUTLINE=compact, in
# flow/flow.mk) around the ECO slice of release 1.4, from the same
# synthesized netlist. The slice stays exactly as that release built it.
COMPACT_VARIANT = compact
COMPACT_RESULTS = $(call results,lrc_top,$(COMPACT_VARIANT))
COMPACT_TOP_VIEWS = $(FLOW_BUILD)/compact/top_views
COMPACT_LAYOUT_NAME ?= top_compact_1
COMPACT_SETTINGS = $(filter-out TOP_VARIANT=% TOP_VIEWS=%,$(ECO_SETTINGS)) \
  TOP_OUTLINE=compact TOP_VARIANT=$(COMPACT_VARIANT) TOP_VIEWS=$(COMPACT_TOP_VIEWS)

.PHONY: compact compact-route compact-handoff compact-power-sources compact-frozen-table compact-check ci-compact

# The ECO slice's views must exist (make eco-layout).
compact-route:
	test -s $(ECO_VIEWS)/lrc_slice.lef
	$(MAKE) --no-print-directory top-route TOP_OUTLINE=compact LAYOUT_NAME=$(COMPACT_LAYOUT_NAME)

# The sign-off power sources follow the outline; the committed table must be
# the one this outline gives.
compact-power-sources:
	mkdir -p $(FLOW_BUILD)/compact
	python3 scripts/power_sources.py $(FLOW_BUILD)/lrc_top/size_$(COMPACT_VARIANT).mk $(FLOW_BUILD)/compact/power.toml
	diff signoff/lrc_top_compact.power.toml $(FLOW_BUILD)/compact/power.toml

compact-handoff:
	$(MAKE) --no-print-directory handoff $(COMPACT_SETTINGS)

compact: eco-layout
	$(MAKE) --no-print-directory compact-route compact-power-sources compact-frozen-table compact-handoff

# One own check on the compact top: make compact-check CHECK=flat-timing
compact-check: eco-src
	$(MAKE) --no-print-directory $(CHECK) $(COMPACT_SETTINGS)

# CONTINUOUS INTEGRATION
# The compact top through routing and GDS on the ECO slice, its router
# check, its power sources and its floorplan check
ci-compact: ci-eco
	$(MAKE) --no-print-directory compact-route compact-power-sources
	$(call ROUTE_CHECK,lrc_top,$(COMPACT_VARIANT),signoff/pending)
	$(MAKE) --no-print-directory floorplan-check-top TOP_OUTLINE=compact

# The [frozen] table of the compact top's configuration lists the registers
# whose scan data changed, with the scan outputs; the committed table must
# be the one this layout gives, apart from its last group, which the sign-off
# logic check reported.
compact-frozen-table:
	mkdir -p $(FLOW_BUILD)/compact
	python3 scripts/scan_frozen.py --start $(call results,lrc_top,base)/6_final.v --final $(COMPACT_RESULTS)/6_final.v \
	  --start-path build/lrc_top/results/$(PLATFORM_NAME)/lrc_top/base/6_final.v --output $(FLOW_BUILD)/compact/frozen.toml
	sed '/^  # added from the sign-off logic check/,/^]$$/{/^]$$/!d}' signoff/lrc_top_compact.frozen.toml \
	  | diff - $(FLOW_BUILD)/compact/frozen.toml
