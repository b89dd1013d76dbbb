# Sokoto-LRC build. Tool programs and their options are defined in tools/tools.mk.

SHELL := /bin/bash
BUILD ?= build
TRACKED_BURSTS ?= 256

include tools/tools.mk
include model/model.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include tools/eqcheck_layout.mk

.PHONY: all test test-top test-slice early early-slice early-top ci ci-flow clean

all: test

# TESTBENCH AND LOCK
# The sign-off command runs the bench on the RTL at each level; the slice
# is tested where it stands in the top's bench.
SIGNOFF ?= signoff
CHECK_OUT := $(BUILD)/check

test: test-top test-slice

test-top:
	$(SIGNOFF) run signoff/lrc_top.toml --only lock,design,bench,mutants --out $(CHECK_OUT)/lrc_top

test-slice:
	$(SIGNOFF) run signoff/lrc_slice.toml --only lock,design,bench,mutants --out $(CHECK_OUT)/lrc_slice

# CONSTRAINTS ON THE PLACED LEVELS
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/lrc_slice.toml --early $(SLICE_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_slice.early

early-top:
	$(SIGNOFF) run signoff/lrc_top.toml --early $(TOP_RESULTS)/3_place.def --out $(CHECK_OUT)/lrc_top.early

# CONTINUOUS INTEGRATION
ci: test ci-flow

ci-flow: synth eqcheck flow-route route-check route-check-bad early floorplan-check floorplan-check-bad eqcheck-layout

clean:
	rm -rf $(BUILD)/*
