# ----------------------------------------------------------------------------
# est.mk : estimator lint, unit test and out-of-context run
# ----------------------------------------------------------------------------

EST_BUILD := $(BUILD)/est
EST_RTL   := rtl/core/pim_est_angle.sv rtl/core/pim_est.sv
EST_SIM   := rtl/cells/sim/cell_sram_1r1w.sv
EST_FPGA  := rtl/cells/fpga/cell_sram_1r1w.sv
EST_RUN   := $(PYTHON) tb/unit/est/run_est.py

.PHONY: est-test est-lint est-sim est-ooc

est-test: est-lint est-sim

# ============================================================================
# lint, release 1 and release 2 sizes
# ============================================================================

est-lint:
	verilator --lint-only -Wall --top-module pim_est $(EST_RTL) $(EST_SIM)
	verilator --lint-only -Wall --top-module pim_est -GDEPTH=1127 -GWINDOW=282 $(EST_RTL) $(EST_SIM)

# ============================================================================
# unit test against model.fixed
# ============================================================================

EST_VFLAGS := --cc --exe --build -O2 -j 4 -Wno-fatal

$(EST_BUILD)/obj/tb_est: tb/unit/est/tb_est.cpp $(EST_RTL) $(EST_SIM)
	@mkdir -p $(EST_BUILD)
	verilator $(EST_VFLAGS) --top-module pim_est -Mdir $(EST_BUILD)/obj -o tb_est \
	  $(abspath $^) > $(EST_BUILD)/obj_build.log 2>&1 || { tail -30 $(EST_BUILD)/obj_build.log; exit 1; }

$(EST_BUILD)/obj1127/tb_est: tb/unit/est/tb_est.cpp $(EST_RTL) $(EST_SIM)
	@mkdir -p $(EST_BUILD)
	verilator $(EST_VFLAGS) --top-module pim_est -GDEPTH=1127 -GWINDOW=282 -Mdir $(EST_BUILD)/obj1127 \
	  -o tb_est $(abspath $^) > $(EST_BUILD)/obj1127_build.log 2>&1 \
	  || { tail -30 $(EST_BUILD)/obj1127_build.log; exit 1; }

$(EST_BUILD)/angle/tb_angle: tb/unit/est/tb_angle.cpp rtl/core/pim_est_angle.sv
	@mkdir -p $(EST_BUILD)
	verilator $(EST_VFLAGS) --top-module pim_est_angle -Mdir $(EST_BUILD)/angle -o tb_angle \
	  $(abspath $^) > $(EST_BUILD)/angle_build.log 2>&1 || { tail -30 $(EST_BUILD)/angle_build.log; exit 1; }

# every case must match the model; a flipped receive bit and a flipped
# angle operand bit must fail
est-sim: $(EST_BUILD)/obj/tb_est $(EST_BUILD)/obj1127/tb_est $(EST_BUILD)/angle/tb_angle
	$(EST_RUN) --angle-sim $(EST_BUILD)/angle/tb_angle --out $(EST_BUILD)/angle
	$(EST_RUN) --sim $(EST_BUILD)/obj/tb_est --out $(EST_BUILD)/cases
	$(EST_RUN) --sim $(EST_BUILD)/obj1127/tb_est --out $(EST_BUILD)/cases1127 --depth 1127 --window 282
	@if $(EST_RUN) --sim $(EST_BUILD)/obj/tb_est --out $(EST_BUILD)/corrupt --cases im3 --corrupt 100 \
	      > $(EST_BUILD)/corrupt.log 2>&1; then \
	    echo "est-sim: a corrupted receive sample passed"; exit 1; \
	fi; grep -m1 "FAIL im3" $(EST_BUILD)/corrupt.log
	@if $(EST_RUN) --angle-sim $(EST_BUILD)/angle/tb_angle --out $(EST_BUILD)/angle_corrupt --corrupt 500 \
	      > $(EST_BUILD)/angle_corrupt.log 2>&1; then \
	    echo "est-sim: a corrupted angle operand passed"; exit 1; \
	fi; grep -m1 "FAIL angle" $(EST_BUILD)/angle_corrupt.log

# ============================================================================
# out-of-context synthesis and timing (outside CI)
# ============================================================================

EST_OOC     := $(EST_BUILD)/ooc
EST_OOC_PNR := --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1

# pim_est alone at both sizes, then with its request and register control
est-ooc:
	@mkdir -p $(EST_OOC)
	@for size in 1024:256 1127:282; do \
	    depth=$${size%:*}; window=$${size#*:}; tag=pim_est_$$depth; \
	    echo "yosys: $$tag"; \
	    yosys -q -l $(EST_OOC)/$${tag}_synth.log -p "read_slang $(EST_RTL) $(EST_FPGA) --top pim_est \
	        -G DEPTH=$$depth -G WINDOW=$$window; synth_ecp5 -nowidelut -top pim_est \
	        -json $(EST_OOC)/$$tag.json; tee -q -o $(EST_OOC)/$${tag}_stat.txt stat" || exit 1; \
	    echo "nextpnr-ecp5: $$tag"; \
	    nextpnr-ecp5 $(EST_OOC_PNR) --json $(EST_OOC)/$$tag.json \
	        --log $(EST_OOC)/$${tag}_pnr.log -q || exit 1; \
	    echo "$$tag: $$(grep 'Max frequency' $(EST_OOC)/$${tag}_pnr.log | tail -1 | sed 's/^Info: //')"; \
	    grep -A30 'Device utilisation' $(EST_OOC)/$${tag}_pnr.log \
	        | grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D' | sed 's/^Info: */    /'; \
	done
	yosys -q -l $(EST_OOC)/pim_est_ctrl_synth.log -p "read_slang $(EST_RTL) rtl/core/pim_est_ctrl.sv $(EST_FPGA) \
	    --top pim_est_ctrl; synth_ecp5 -nowidelut -top pim_est_ctrl -json $(EST_OOC)/pim_est_ctrl.json; \
	    tee -q -o $(EST_OOC)/pim_est_ctrl_stat.txt stat"
	nextpnr-ecp5 $(EST_OOC_PNR) --json $(EST_OOC)/pim_est_ctrl.json --log $(EST_OOC)/pim_est_ctrl_pnr.log -q
	@echo "pim_est_ctrl: $$(grep 'Max frequency' $(EST_OOC)/pim_est_ctrl_pnr.log | tail -1 | sed 's/^Info: //')"
	@grep -A30 'Device utilisation' $(EST_OOC)/pim_est_ctrl_pnr.log \
	    | grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D' | sed 's/^Info: */    /'
