# Sokoto-LRC build. Tool programs and their options are defined in tools/tools.mk.

SHELL := /bin/bash
BUILD ?= build
TRACKED_BURSTS ?= 256

-include tools/tools.mk
-include model/model.mk
-include flow/flow.mk

.PHONY: all test model synth flow signoff clean

all: test

clean:
	rm -rf $(BUILD)/*
