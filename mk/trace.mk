# ----------------------------------------------------------------------------
# trace.mk : trace capture and SDRAM unit tests, standalone timing
# ----------------------------------------------------------------------------

TRACE_BUILD := $(BUILD)/trace
TRACE_VL    := verilator --binary --timing -O2 -j 0 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

TRACE_CELLS := rtl/cells/sim/cell_sync.sv rtl/cells/sim/cell_rstsync.sv
TRACE_RTL   := rtl/shell/trace_afifo.sv rtl/shell/trace_capture.sv rtl/shell/trace_writer.sv \
               rtl/shell/trace_readout.sv rtl/shell/sdram_ctrl.sv rtl/shell/sdram_test.sv \
               rtl/shell/trace_unit.sv
TRACE_PINS  := rtl/shell/sdram_phy.sv rtl/shell/trace_subsystem.sv
TRACE_TB    := tb/primitives/ODDRX1F.sv tb/models/sdram_model.sv tb/models/sdram_board.sv

.PHONY: trace-test trace-lint trace-model trace-ctrl trace-sim trace-bad trace-timing trace-pins trace-long

# CI entry

trace-test: trace-lint trace-model trace-ctrl trace-sim trace-bad

# The usb half samples its crossing's reset through a synchronizer on
# purpose, which Verilator reports as SYNCASYNCNET.
trace-lint:
	verilator --lint-only -Wall -Wno-SYNCASYNCNET --top-module trace_unit $(TRACE_CELLS) $(TRACE_RTL)
	verilator --lint-only --top-module trace_subsystem $(TRACE_CELLS) $(TRACE_RTL) $(TRACE_PINS) -v $(ECP5_CELLS)

# every check of the SDRAM model against a sequence that breaks it
trace-model:
	@mkdir -p $(TRACE_BUILD)/model
	$(TRACE_VL) --top-module tb_sdram_model -Mdir $(TRACE_BUILD)/model/obj \
	  $(abspath tb/models/sdram_model.sv tb/unit/trace/tb_sdram_model.sv) \
	  > $(TRACE_BUILD)/model/build.log 2>&1 || { tail -30 $(TRACE_BUILD)/model/build.log; exit 1; }
	timeout 60 $(TRACE_BUILD)/model/obj/Vtb_sdram_model > $(TRACE_BUILD)/model/run.log 2>&1 \
	  || { tail -30 $(TRACE_BUILD)/model/run.log; exit 1; }
	grep -q "tb_sdram_model PASSED" $(TRACE_BUILD)/model/run.log

# controller alone: traffic, bandwidth, and benches with broken timing
trace-ctrl:
	@mkdir -p $(TRACE_BUILD)/ctrl
	$(TRACE_VL) --top-module tb_sdram_ctrl -Mdir $(TRACE_BUILD)/ctrl/obj \
	  $(abspath rtl/cells/sim/cell_rstsync.sv rtl/shell/sdram_ctrl.sv rtl/shell/sdram_phy.sv $(TRACE_TB) \
	    tb/unit/trace/sdram_bench.sv tb/unit/trace/tb_sdram_ctrl.sv) \
	  > $(TRACE_BUILD)/ctrl/build.log 2>&1 || { tail -30 $(TRACE_BUILD)/ctrl/build.log; exit 1; }
	for corner in slow fast; do \
	    timeout 120 $(TRACE_BUILD)/ctrl/obj/Vtb_sdram_ctrl +corner=$$corner > $(TRACE_BUILD)/ctrl/$$corner.log 2>&1 \
	      || { tail -30 $(TRACE_BUILD)/ctrl/$$corner.log; exit 1; }; \
	    grep -q "tb_sdram_ctrl PASSED" $(TRACE_BUILD)/ctrl/$$corner.log || { tail -30 $(TRACE_BUILD)/ctrl/$$corner.log; exit 1; }; \
	    grep "bandwidth" $(TRACE_BUILD)/ctrl/$$corner.log; \
	done

# whole unit at full rate, both corners, sustained run of 20000 samples
trace-sim:
	@mkdir -p $(TRACE_BUILD)/sim
	$(TRACE_VL) --top-module tb_trace -Mdir $(TRACE_BUILD)/sim/obj \
	  $(abspath $(TRACE_CELLS) $(TRACE_RTL) $(TRACE_PINS) $(TRACE_TB) tb/unit/trace/tb_trace.sv) \
	  > $(TRACE_BUILD)/sim/build.log 2>&1 || { tail -30 $(TRACE_BUILD)/sim/build.log; exit 1; }
	for corner in slow fast; do \
	    timeout 120 $(TRACE_BUILD)/sim/obj/Vtb_trace +corner=$$corner > $(TRACE_BUILD)/sim/$$corner.log 2>&1 \
	      || { tail -30 $(TRACE_BUILD)/sim/$$corner.log; exit 1; }; \
	    grep -q "tb_trace PASSED" $(TRACE_BUILD)/sim/$$corner.log || { grep FAIL $(TRACE_BUILD)/sim/$$corner.log | head; exit 1; }; \
	    grep "^H:" $(TRACE_BUILD)/sim/$$corner.log; \
	done

# bad inputs: a flipped word, and read capture moved out of its window in
# each corner; every run must fail on the readout compare
trace-bad: trace-sim
	! timeout 60 $(TRACE_BUILD)/sim/obj/Vtb_trace +corner=slow +samples=500 +corrupt=1000 \
	  > $(TRACE_BUILD)/sim/bad_corrupt.log 2>&1
	grep -q "readout word .* at 000003e8" $(TRACE_BUILD)/sim/bad_corrupt.log
	! timeout 60 $(TRACE_BUILD)/sim/obj/Vtb_trace +corner=slow +samples=500 +shift=1500 \
	  > $(TRACE_BUILD)/sim/bad_early.log 2>&1
	grep -q "FAIL .* readout word" $(TRACE_BUILD)/sim/bad_early.log
	! timeout 60 $(TRACE_BUILD)/sim/obj/Vtb_trace +corner=fast +samples=500 +shift=4500 \
	  > $(TRACE_BUILD)/sim/bad_late.log 2>&1
	grep -q "FAIL .* readout word" $(TRACE_BUILD)/sim/bad_late.log
	@echo "trace-bad: flipped word and both misplaced capture edges caught"

# ============================================================================
# out-of-context timing (outside CI)
# ============================================================================

# The pins need pinned I/O, so trace_unit is timed without sdram_phy: the
# controller clock at 164 MHz, core at 66 MHz, usb at 80 MHz.
TRACE_OOC_SEED ?= 1

trace-timing:
	@mkdir -p $(TRACE_BUILD)/ooc
	printf 'ctx.addClock("clk_shift", 164)\nctx.addClock("clk_core", 66)\nctx.addClock("clk_usb", 80)\n' \
	    > $(TRACE_BUILD)/ooc/clocks.py
	yosys -q -l $(TRACE_BUILD)/ooc/synth.log \
	    -p "read_slang $(ECP5_CELLS) $(subst sim,fpga,$(TRACE_CELLS)) $(TRACE_RTL) --top trace_unit" \
	    -p "synth_ecp5 -nowidelut -top trace_unit -json $(TRACE_BUILD)/ooc/trace_unit.json" \
	    -p "tee -q -o $(TRACE_BUILD)/ooc/trace_unit.stat stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(TRACE_OOC_SEED) \
	    --json $(TRACE_BUILD)/ooc/trace_unit.json --pre-pack $(TRACE_BUILD)/ooc/clocks.py \
	    --report $(TRACE_BUILD)/ooc/report.json --log $(TRACE_BUILD)/ooc/pnr.log -q
	grep -E "Max frequency" $(TRACE_BUILD)/ooc/pnr.log | tail -3

# The controller alone on the board's SDRAM pins with PLL A: every SDRAM
# pin must get its register in its I/O logic, and the shifted clock must
# meet 122.88 MHz through those registers.
trace-pins:
	@mkdir -p $(TRACE_BUILD)/pins
	{ grep -E '^FREQUENCY PORT "(ref_clk|usb_clk)"' $(LPF); \
	  grep -E '"(ref_clk|usb_clk|sdram_[a-z_]+(\[[0-9]+\])?)"' $(LPF) | grep -v FREQUENCY; \
	  grep -E '"led\[0\]"' $(LPF) | sed 's/led\[0\]/led/'; } > $(TRACE_BUILD)/pins/pins.lpf
	yosys -q -l $(TRACE_BUILD)/pins/synth.log \
	    -p "read_slang $(ECP5_CELLS) rtl/cells/fpga/cell_rstsync.sv rtl/shell/shell_clocks.sv \
	        rtl/shell/sdram_ctrl.sv rtl/shell/sdram_phy.sv tb/unit/trace/sdram_pin_check.sv --top sdram_pin_check" \
	    -p "synth_ecp5 -nowidelut -top sdram_pin_check -json $(TRACE_BUILD)/pins/pin_check.json"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --json $(TRACE_BUILD)/pins/pin_check.json \
	    --lpf $(TRACE_BUILD)/pins/pins.lpf --write $(TRACE_BUILD)/pins/routed.json \
	    --report $(TRACE_BUILD)/pins/report.json --log $(TRACE_BUILD)/pins/pnr.log -q
	$(PYTHON) tb/unit/trace/check_iologic.py $(TRACE_BUILD)/pins/routed.json $(TRACE_BUILD)/pins/pins.lpf \
	    --fabric-ok phy.dq_oe_q
	! $(PYTHON) tb/unit/trace/check_iologic.py $(TRACE_BUILD)/pins/routed.json $(TRACE_BUILD)/pins/pins.lpf \
	    --pattern 'sdram_\w+(\[\d+\])?|led' --fabric-ok phy.dq_oe_q > $(TRACE_BUILD)/pins/bad.log
	grep -q "led has no I/O logic" $(TRACE_BUILD)/pins/bad.log
	grep "SIOLOGIC:" $(TRACE_BUILD)/pins/pnr.log
	grep "Max frequency" $(TRACE_BUILD)/pins/pnr.log | tail -1

# Sustained run over more than one 64 ms refresh period (outside CI): the
# model's retention check then covers every refresh row.
TRACE_LONG_SAMPLES ?= 420000

trace-long: trace-sim
	timeout 1200 $(TRACE_BUILD)/sim/obj/Vtb_trace +corner=slow +samples=$(TRACE_LONG_SAMPLES) \
	  > $(TRACE_BUILD)/sim/long.log 2>&1 || { tail -30 $(TRACE_BUILD)/sim/long.log; exit 1; }
	grep -q "tb_trace PASSED" $(TRACE_BUILD)/sim/long.log
	grep "^H:" $(TRACE_BUILD)/sim/long.log
