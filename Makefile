# ----------------------------------------------------------------------------
# Makefile : alavus-pim build, test and release targets
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
export TMPDIR ?= /tmp

.PHONY: all test test-rtl test-netlist release clean

all: test

include $(sort $(wildcard mk/*.mk))

# CI entry point. The netlist checks (synthesis, its edits and their
# proofs, pack, planted faults) share no file with the RTL checks, so they
# run beside them; their output follows in one piece, and test fails if
# either chain fails.
TEST_RTL     = lint docs-check model-test host-test branch-test core-test link-test est-test trace-test tb
TEST_NETLIST = synth signoff-test pack pack-planted mutants

test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory test-netlist > $(BUILD)/test_netlist.log 2>&1 & netlist=$$!; \
	$(MAKE) --no-print-directory test-rtl; rtl=$$?; \
	wait $$netlist; net=$$?; \
	echo "==== netlist checks (log $(BUILD)/test_netlist.log)"; cat $(BUILD)/test_netlist.log; \
	echo "test: RTL checks exit $$rtl, netlist checks exit $$net"; \
	[ $$rtl -eq 0 ] && [ $$net -eq 0 ]

test-rtl: $(TEST_RTL)
test-netlist: $(TEST_NETLIST)

# Full-size runs, from a clean checkout: make test, then the routing lane
# and the simulation lane side by side; every target runs and its outcome
# and wall time go to $(BUILD)/release/summary.txt
release:
	@BUILD=$(BUILD) MAKE="$(MAKE)" scripts/release_run.sh

clean:
	rm -rf $(BUILD)/*
