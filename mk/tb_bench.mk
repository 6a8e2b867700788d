# ----------------------------------------------------------------------------
# tb_bench.mk : bench package tests and its simulated board
# ----------------------------------------------------------------------------

BENCH_BUILD  := $(BUILD)/bench
BENCH_SIM    := $(BENCH_BUILD)/obj/tb_bench
BENCH_HOST   := tb/models/ft245_pipe.sv tb/models/ft245_pipe.c
BENCH_PATH   := PYTHONPATH=$(CURDIR)/host:$(CURDIR)
BENCH_CASE   := $(BENCH_BUILD)/case
BENCH_WALL   ?= 1200

.PHONY: bench-unit bench-unit-planted bench-sim bench-sim-build bench-case bench-guide-check

# ============================================================================
# Unit tests of the package
# ============================================================================
bench-unit:
	@mkdir -p $(BENCH_BUILD)
	$(BENCH_PATH) $(PYTHON) -m pytest -q -p no:cacheprovider host/tests \
	  --ignore=host/tests/test_replay.py

# Each planted fault of the package (byte order, status, time-out, field
# positions, plan rules, readout split) must fail the unit tests.
bench-unit-planted:
	$(PYTHON) host/tests/plant_faults.py

# ============================================================================
# Simulated board: the top-level testbench with its host port on a socket
# ============================================================================
bench-sim-build: $(BENCH_SIM)

$(BENCH_SIM): $(TB_PRIMS) $(TB_MODELS) $(BENCH_HOST) $(TB_TOP) $(TB_FILELIST) $(TB_RTL) $(TB_BUILD_ID)
	@test -s $(TB_FILELIST) || { echo "bench: $(TB_FILELIST) missing"; exit 1; }
	@mkdir -p $(BENCH_BUILD)
	$(TB_VERILATOR) --binary --timing -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_top +define+TB_PIPE \
	  -GBUILD_ID=$$((0x$$(cat $(TB_BUILD_ID)))) \
	  -Mdir $(BENCH_BUILD)/obj -o tb_bench -j $(TB_JOBS) \
	  $(TB_PRIMS) $(TB_MODELS) $(abspath $(BENCH_HOST)) $(TB_RTL) $(TB_TOP) \
	  > $(BENCH_BUILD)/build.log 2>&1 \
	  || { grep -E "%Error" $(BENCH_BUILD)/build.log | head -20; exit 1; }

# far-end stimulus of the ci_short scenario, long enough for the bench guide
$(BENCH_CASE)/tx.hex: $(TB_MODEL_SOURCES)
	$(PYTHON) -m model.gen_case --scenario ci_short --samples 65536 --out $(BENCH_CASE)

bench-case: $(BENCH_CASE)/tx.hex

# One bench session through the simulation transport on the RTL, with a
# link test, an eye scan and a short memory test at its end (BENCH_BRINGUP
# empty leaves them out).
BENCH_BRINGUP ?= --bringup

bench-sim: $(BENCH_SIM) $(BENCH_CASE)/tx.hex
	$(BENCH_PATH) timeout $(BENCH_WALL) $(PYTHON) host/tests/bench_session.py \
	  --binary $(BENCH_SIM) --case $(BENCH_CASE) --out $(BENCH_BUILD)/session \
	  --build-id $$(cat $(TB_BUILD_ID)) $(BENCH_BRINGUP)

# ============================================================================
# Bench guide tried as a new user
# ============================================================================
# Every '$ ' command of the guide runs in order from a clean clone of the
# committed HEAD, with no make state or package path, outside CI (about ten
# minutes with the model's build).
bench-guide-check:
	@mkdir -p $(BENCH_BUILD)/guide
	$(PYTHON) scripts/bench_guide_check.py --guide doc/bench_guide.rst --source . --work $(BENCH_BUILD)/guide
