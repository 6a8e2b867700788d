# ----------------------------------------------------------------------------
# Makefile : alavus-pim build, test and release targets
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
export TMPDIR ?= /tmp

.PHONY: all test release clean

all: test

include $(sort $(wildcard mk/*.mk))

# CI entry point
test: lint docs-check model-test host-test branch-test core-test link-test est-test trace-test mutants tb synth pack pack-planted

# Full-size runs, from a clean checkout
release: test bit pnr-seeds signoff-seeds signoff-lms-slice tb-long coverage icarus-4state netlist-smoke model \
         model-figures

clean:
	rm -rf $(BUILD)/*
