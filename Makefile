# ----------------------------------------------------------------------------
# Makefile : alavus-pim build, test and release targets
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
PYTHON    ?= python3
export TMPDIR ?= /tmp

.PHONY: all test test-all test-rtl test-netlist release clean

all: test

include $(sort $(wildcard mk/*.mk))

# CI entry point. Both chains run as one make with -k, so every check runs
# and every failure is listed, and -O keeps each check's output in one
# piece. The longest paths are started first: the top-level model and its
# cases, the bench session on its own build of the model, then the
# synthesis with the planted faults and the clock enable proofs behind it. The top-level tests take make's job slots as the other
# checks free them (TB_PARALLEL empty).
TEST_JOBS    ?= $(shell nproc 2>/dev/null || echo 4)
TEST_FIRST   = tb-build tb-cases bench-sim synth mutants signoff-clock-enable-planted
TEST_RTL     = lint docs-check model-test host-test branch-test core-test link-test est-test trace-test tb \
               bench-unit bench-unit-planted bench-sim replay-test tb-prim
TEST_NETLIST = synth signoff-test pack pack-planted mutants

test:
	@mkdir -p $(BUILD)
	@set -o pipefail; \
	$(MAKE) --no-print-directory -k -O -j $(TEST_JOBS) TB_PARALLEL= test-all 2>&1 | tee $(BUILD)/test.log; \
	status=$$?; \
	failed=$$(sed -n 's/^make\[[0-9]*\]: \*\*\* \[[^]]*: \([^]]*\)\] Error [0-9]*$$/\1/p' $(BUILD)/test.log | sort -u | tr '\n' ' '); \
	if [ $$status -eq 0 ]; then echo "test: every check passed"; \
	else echo "test: the last lines of each failed target's output:"; \
	     awk '{ tail[NR % 12] = $$0 } /^make\[[0-9]+\]: \*\*\* \[/ { \
	          for (i = NR - 11; i <= NR; i++) if (i > 0) print "  | " tail[i % 12]; print "" }' $(BUILD)/test.log; \
	     echo "test: FAILED (make exit $$status): $${failed:-see $(BUILD)/test.log}"; fi; \
	exit $$status

test-all: $(TEST_FIRST) $(TEST_RTL) $(TEST_NETLIST)
test-rtl: $(TEST_RTL)
test-netlist: $(TEST_NETLIST)

# Full-size runs, from a clean checkout: make test, then the routing lane
# and the simulation lane side by side; every target runs and its outcome
# and wall time go to $(BUILD)/release/summary.txt
release:
	@BUILD=$(BUILD) MAKE="$(MAKE)" scripts/release_run.sh

clean:
	rm -rf $(BUILD)/*
