# Settings shared by both levels, included at the end of each level's
# config.mk. A level's own value, set before, wins where one is given here
# with ?=.

# HEAD
export PLATFORM = ihp-sg13g2
LEVEL_RESULTS = $(FLOW_BUILD)/$(DESIGN_NAME)/results/ihp-sg13g2/$(DESIGN_NAME)/$(FLOW_VARIANT)
export SYNTH_NETLIST_FILES = $(LEVEL_RESULTS)/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(LEVEL_RESULTS)/1_2_yosys.sdc
export CORNERS ?= slow fast
export ESTIMATE_HOOK

# FLOORPLAN
export MACRO_PLACE_HALO = 1 1
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/common/parasitics.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/$(DESIGN_NAME)/pdn.tcl

# SCAN
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_MAX_LENGTH = 1200
export SCAN_NO_END = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl

# PLACE
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export MIN_ROUTING_LAYER = Metal2

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks and the root is buffered every 100 um. The flags
# are repeated in CTS_ARGS, which replaces them.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE ?= 100
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -max_skew $(CTS_MAX_SKEW) -repair_clock_nets $(CTS_MORE_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(LEVEL_RESULTS)/1_2_yosys.sdc
export POST_CTS_TCL = $(FLOW_ROOT)/flow/common/cts_repair.tcl

# ROUTE
# The report's path search does not end where an input selects the clock
# ahead of a reference pin (the top's scan clock mux), so its metrics are
# left out. The router's own repair on extracted wires runs where
# tools/tools.mk names one.
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export POST_DETAIL_ROUTE_TCL = $(ROUTE_REPAIR_HOOK)
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_OUTPUT_HOLD_MARGIN = 0.15
# Flat timing counts the shift-mode input budgets from a mean arrival that
# takes in the slices' registers: axi_rready met hold by 36 ps at the top
# alone and missed by 24 ps flat (top_route_44).
export ROUTED_INPUT_HOLD_MARGIN = 0.1
# Sign-off's slow corner has 12% more capacitance than the extraction rules.
export ROUTED_SETUP_MARGIN = 0.1
# Skew the routed trees are held to, under the 0.8 ns limit within a domain
export ROUTED_CLOCK_SKEW = 0.4
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/flow/common/hold_fix.tcl

# FINISH
# Decap cells break the kit's rule M1.b, so rows are filled with fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
