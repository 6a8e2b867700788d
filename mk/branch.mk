# ----------------------------------------------------------------------------
# branch.mk : pim_branch lint, unit test and out-of-context runs
# ----------------------------------------------------------------------------

BRANCH_BUILD := $(BUILD)/branch
BRANCH_RTL   := rtl/core/pim_br_pkg.sv rtl/core/pim_br_mul.sv rtl/core/pim_br_round.sv \
                rtl/core/pim_br_round_var.sv rtl/core/pim_br_delay.sv rtl/core/pim_br_basis.sv \
                rtl/core/pim_br_nco.sv rtl/core/pim_br_halfband.sv rtl/core/pim_br_fir.sv \
                rtl/core/pim_br_coef.sv rtl/core/pim_br_ctrl.sv rtl/core/pim_br_residual.sv \
                rtl/core/pim_branch.sv
BRANCH_SIM   := rtl/cells/sim/cell_sram_1r1w.sv rtl/cells/sim/cell_rom_2r.sv
BRANCH_FPGA  := $(wildcard rtl/cells/fpga/cell_sram_1r1w.sv rtl/cells/fpga/cell_rom_2r.sv)
BRANCH_CELLS := $(if $(BRANCH_FPGA),$(BRANCH_FPGA),$(BRANCH_SIM))
BRANCH_TABLE := $(abspath rtl/core/nco_table.hex)
BRANCH_RUN   := $(PYTHON) tb/unit/branch/run_branch.py

.PHONY: branch-test branch-lint branch-sim branch-ooc

branch-test: branch-lint branch-sim

# ============================================================================
# lint, both delay-line depths; a loop latency too short must not elaborate
# ============================================================================

branch-lint:
	verilator --lint-only -Wall --top-module pim_branch $(BRANCH_RTL) $(BRANCH_SIM)
	verilator --lint-only -Wall --top-module pim_branch -GDEPTH=1127 $(BRANCH_RTL) $(BRANCH_SIM)
	@mkdir -p $(BRANCH_BUILD)
	@if verilator --lint-only -Wall --top-module pim_branch -GLOOP_LATENCY=8 $(BRANCH_RTL) $(BRANCH_SIM) \
	      > $(BRANCH_BUILD)/lint_short.log 2>&1; then \
	    echo "branch-lint: LOOP_LATENCY=8 elaborated"; exit 1; \
	fi; grep -m1 -o "LOOP_LATENCY 8 is shorter.*" $(BRANCH_BUILD)/lint_short.log

# ============================================================================
# unit test against model.fixed
# ============================================================================

BRANCH_VFLAGS := --cc --exe --build -O3 -j 4 --top-module pim_branch -Wno-fatal

$(BRANCH_BUILD)/obj/tb_branch: tb/unit/branch/tb_branch.cpp $(BRANCH_RTL) $(BRANCH_SIM)
	@mkdir -p $(BRANCH_BUILD)
	verilator $(BRANCH_VFLAGS) -GNCO_TABLE='"$(BRANCH_TABLE)"' -Mdir $(BRANCH_BUILD)/obj -o tb_branch \
	  $(abspath $^) > $(BRANCH_BUILD)/obj_build.log 2>&1 \
	  || { tail -30 $(BRANCH_BUILD)/obj_build.log; exit 1; }

$(BRANCH_BUILD)/obj1127/tb_branch: tb/unit/branch/tb_branch.cpp $(BRANCH_RTL) $(BRANCH_SIM)
	@mkdir -p $(BRANCH_BUILD)
	verilator $(BRANCH_VFLAGS) -GDEPTH=1127 -GNCO_TABLE='"$(BRANCH_TABLE)"' -Mdir $(BRANCH_BUILD)/obj1127 \
	  -o tb_branch $(abspath $^) > $(BRANCH_BUILD)/obj1127_build.log 2>&1 \
	  || { tail -30 $(BRANCH_BUILD)/obj1127_build.log; exit 1; }

# the directed case three ways (release 2, then release 1 sizes) and the
# CI scenario on every branch must pass; a flipped receive bit, a wrong
# latency and writes held by a plan move expected where they were issued
# must fail
branch-sim: $(BRANCH_BUILD)/obj/tb_branch $(BRANCH_BUILD)/obj1127/tb_branch
	$(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/large --seed 3 --depth 1127
	$(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/small --seed 5 --scale 64 --depth 1127
	$(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj/tb_branch --out $(BRANCH_BUILD)/depth1024 --seed 7 --depth 1024
	@for b in 0 1 2 3; do \
	    echo "$(BRANCH_RUN) --scenario ci_short --branch $$b"; \
	    $(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/ci_short$$b \
	        --scenario ci_short --branch $$b --samples 6144 --depth 1127 || exit 1; \
	done
	@if $(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/corrupt --corrupt 5000 \
	      --depth 1127 > $(BRANCH_BUILD)/corrupt.log 2>&1; then \
	    echo "branch-sim: a corrupted receive sample passed"; exit 1; \
	fi; grep -m1 "n=5000" $(BRANCH_BUILD)/corrupt.log
	@if $(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/latency --latency 47 \
	      --depth 1127 > $(BRANCH_BUILD)/latency.log 2>&1; then \
	    echo "branch-sim: a 47-cycle latency expectation passed"; exit 1; \
	fi; grep -m1 "FAIL latency" $(BRANCH_BUILD)/latency.log
	@if $(BRANCH_RUN) --sim $(BRANCH_BUILD)/obj1127/tb_branch --out $(BRANCH_BUILD)/early_held --seed 3 --early-held \
	      --depth 1127 > $(BRANCH_BUILD)/early_held.log 2>&1; then \
	    echo "branch-sim: writes held by a plan move expected at their issue passed"; exit 1; \
	fi; grep -m1 -A1 "^FAIL err_r" $(BRANCH_BUILD)/early_held.log

# ============================================================================
# out-of-context synthesis and timing (outside CI): the branch, the basis
# generator and the NCO with its half-band decimator
# ============================================================================

BRANCH_OOC     := $(BRANCH_BUILD)/ooc
BRANCH_OOC_PNR := --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1
BRANCH_UNITS   := pim_branch pim_br_basis pim_br_nco pim_br_halfband

branch-ooc:
	@mkdir -p $(BRANCH_OOC)
	@for unit in $(BRANCH_UNITS); do \
	    params=""; [ $$unit = pim_branch ] && params="-G NCO_TABLE=\"$(BRANCH_TABLE)\""; \
	    [ $$unit = pim_br_nco ] && params="-G ROM_FILE=\"$(BRANCH_TABLE)\""; \
	    echo "yosys: $$unit"; \
	    yosys -q -l $(BRANCH_OOC)/$${unit}_synth.log -p "read_slang $(BRANCH_RTL) $(BRANCH_CELLS) \
	        --top $$unit $$params; synth_ecp5 -nowidelut -top $$unit -json $(BRANCH_OOC)/$$unit.json; \
	        tee -q -o $(BRANCH_OOC)/$${unit}_stat.txt stat" || exit 1; \
	    echo "nextpnr-ecp5: $$unit"; \
	    nextpnr-ecp5 $(BRANCH_OOC_PNR) --json $(BRANCH_OOC)/$$unit.json \
	        --log $(BRANCH_OOC)/$${unit}_pnr.log -q || exit 1; \
	done
	@for unit in $(BRANCH_UNITS); do \
	    echo "$$unit: $$(grep 'Max frequency' $(BRANCH_OOC)/$${unit}_pnr.log | tail -1 | sed 's/^Info: //')"; \
	    grep -A30 'Device utilisation' $(BRANCH_OOC)/$${unit}_pnr.log \
	        | grep -E 'TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW|DP16KD|MULT18X18D' | sed 's/^Info: */    /'; \
	done
