export DESIGN_NAME = lrc_slice
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(FLOW_VARIANT)/1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_BUILD)/lrc_slice/results/ihp-sg13g2/lrc_slice/$(FLOW_VARIANT)/1_2_yosys.sdc

# SRAMS
SLICE_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS ?= slow fast

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, written by flow.mk.
include $(SIZE_MK)
export SLICE_UTILIZATION = 0.63
export SLICE_SRAM_HALO = 20
export SLICE_MACRO_STYLE ?= columns
# The macros are placed by script; the macro placer only adds its halo as
# soft blockages, so that halo is kept to 1 um.
export MACRO_PLACE_HALO = 1 1
export MAKE_TRACKS = $(FLOW_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/common/fastroute.tcl
export IO_CONSTRAINTS = $(FLOW_ROOT)/flow/lrc_slice/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/lrc_slice/macros.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_ROOT)/flow/lrc_slice/pdn.tcl

# SRAM instances by name, west to east: the beat-k pair, then the beat-k+4
# pair; the check-bit SRAMs of channel A and B.
SLICE_SRAM_COLUMNS ?= *channel_a*low_sram* *channel_b*low_sram* *channel_a*high_sram* *channel_b*high_sram*
SLICE_SRAM_CHECKS ?= *channel_a*check_sram* *channel_b*check_sram*
export SLICE_SRAM_COLUMNS SLICE_SRAM_CHECKS

# SCAN
# The SDC leaves scan_en free with this set, so that shift paths get hold
# repair; sign-off holds it at 0 in functional mode.
export LRC_SCAN_EN_FREE = 1
export SCAN_ENABLE = scan_en
export SCAN_CHAINS = 4
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_FIRST_BIT = 0
export SCAN_CLOCKS = clk_core
export SCAN_MAX_LENGTH = 1200
export SCAN_NO_END = *sync*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_ROOT)/flow/common/scan_stitch.tcl

# PLACE
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/common/place_repair.tcl
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.1
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
