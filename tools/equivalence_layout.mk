# EQUIVALENCE OF THE LAYOUT
# The last netlist of the layout flow (6_final.v) of each level against the RTL, with scan held off.
# Include after flow/flow.mk, which gives SLICE_RESULTS and TOP_RESULTS.
.PHONY: equivalence-layout equivalence-layout-slice equivalence-layout-top
equivalence-layout: equivalence-layout-slice equivalence-layout-top
equivalence-layout-slice:
	EQUIV=$(EQUIV) sh tools/eqcheck_layout.sh lrc_slice $(SLICE_RESULTS) $(SYNTH_OUT)/lrc_slice $(THREADS) $(SLICE_RTL)
equivalence-layout-top:
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck_layout.sh lrc_top $(TOP_RESULTS) \
	  $(SYNTH_OUT)/lrc_top $(THREADS) $(TOP_RTL)

# The ECO slice's routed netlist against the patched RTL (eco/eco.mk)
.PHONY: eco-equivalence-layout
eco-equivalence-layout:
	EQUIV=$(EQUIV) sh tools/eqcheck_layout.sh lrc_slice $(ECO_SLICE_RESULTS) $(BUILD)/eco/synth/lrc_slice $(THREADS) \
	  $(ECO_SLICE_RTL)

# The ECO top's routed netlist against the patched RTL (eco/rule.mk)
.PHONY: rule-equivalence-layout
rule-equivalence-layout:
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck_layout.sh lrc_top $(RULE_RESULTS) \
	  $(BUILD)/rule/synth/lrc_top $(THREADS) $(RULE_TOP_RTL)

# The 240 MHz grade's routed netlists against its sources (flow/g240.mk)
.PHONY: g240-equivalence-layout
g240-equivalence-layout:
	EQUIV=$(EQUIV) sh tools/eqcheck_layout.sh lrc_slice $(G240_SLICE_RESULTS) $(G240_SYNTH_OUT)/lrc_slice $(THREADS) \
	  $(G240_SLICE_RTL)
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck_layout.sh lrc_top $(G240_TOP_RESULTS) \
	  $(G240_SYNTH_OUT)/lrc_top $(THREADS) $(G240_TOP_RTL)

# Release 1.8's ECO tops against their sources (flow/seq.mk)
.PHONY: seq-equivalence-layout g240-seq-equivalence-layout
seq-equivalence-layout:
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck_layout.sh lrc_top $(SEQ_RESULTS) \
	  $(SEQ_SYNTH_OUT)/lrc_top $(THREADS) $(SEQ_TOP_RTL)

g240-seq-equivalence-layout:
	EQUIV=$(EQUIV) TRACKED_BURSTS=$(TRACKED_BURSTS) sh tools/eqcheck_layout.sh lrc_top $(G240_SEQ_RESULTS) \
	  $(G240_SEQ_SYNTH_OUT)/lrc_top $(THREADS) $(G240_SEQ_TOP_RTL)
