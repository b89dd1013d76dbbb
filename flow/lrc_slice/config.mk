export DESIGN_NAME = lrc_slice

# SRAMS
SLICE_SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SLICE_SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# FLOORPLAN
# DIE_AREA and CORE_AREA come from size.tcl, written by flow.mk. The macros
# are placed by script; the macro placer only adds its halo as soft
# blockages, so that halo is kept to 1 um.
include $(SIZE_MK)
export SLICE_UTILIZATION = 0.63
export SLICE_SRAM_HALO = 20
export SLICE_SRAM_GAP = 3.84
export SLICE_MACRO_STYLE ?= columns

# SRAM instances by name, west to east: the beat-k pair, then the beat-k+4
# pair; the check-bit SRAMs of channel A and B.
SLICE_SRAM_COLUMNS ?= *channel_a*low_sram* *channel_b*low_sram* *channel_a*high_sram* *channel_b*high_sram*
SLICE_SRAM_CHECKS ?= *channel_a*check_sram* *channel_b*check_sram*
export SLICE_SRAM_COLUMNS SLICE_SRAM_CHECKS

# SCAN
export SCAN_CHAINS = 4
export SCAN_FIRST_BIT = 0
export SCAN_CLOCKS = clk_core
export SCAN_RETURN = 1

# PLACE
# A lower target spreads the packed cells beside the SRAM and keep-out edges,
# where the last overflowing gcell edges are (runs/gate_enables.rst).
export PLACE_DENSITY = 0.62
export MAX_ROUTING_LAYER = Metal5

# CLOCK TREE
export CTS_MAX_SKEW = 0.15

# VIEWS
# TopMetal1 holds only the supply straps, so the top may cross the slice
# on it between them.
export VIEWS_OPEN_LAYERS = TopMetal1

include $(FLOW_ROOT)/flow/common/config.mk
