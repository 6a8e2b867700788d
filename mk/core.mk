# ----------------------------------------------------------------------------
# core.mk : pim_core unit tests and out-of-context timing
# ----------------------------------------------------------------------------

CORE_BUILD  := $(BUILD)/core
CORE_CELLS  := rtl/cells/sim/cell_sram_1r1w.sv rtl/cells/sim/cell_clkdiv2.sv \
               rtl/cells/sim/cell_rstsync.sv rtl/cells/sim/cell_sync.sv
CORE_LMS    := rtl/core/pim_lms_sched.sv rtl/core/pim_lms.sv
CORE_CTL    := rtl/core/pim_ctl_fifo.sv rtl/core/pim_stager.sv rtl/core/pim_regs.sv
CORE_EST    := rtl/core/pim_est_angle.sv rtl/core/pim_est.sv rtl/core/pim_est_ctrl.sv
CORE_RTL    := rtl/core/pim_core.sv $(CORE_CTL) $(CORE_LMS) $(CORE_EST)
CORE_VFLAGS := --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style

# checks planted in tb_core; each must make the run fail
CORE_PLANTED := presence out regerr pop full sticky

.PHONY: core-test core-lint core-tb core-lms core-branch core-est-ctrl core-timing

core-test: core-lint core-tb core-lms core-branch core-est-ctrl

core-lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_lms $(CORE_LMS) $(CORE_CELLS)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_lms_sched $(CORE_LMS)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_stager $(CORE_CTL) $(CORE_CELLS)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_regs $(CORE_CTL)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_est_ctrl $(CORE_EST) $(CORE_CELLS)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module pim_est_ctrl -GDEPTH=1127 -GWINDOW=282 $(CORE_EST) $(CORE_CELLS)

# ============================================================================
# pim_core with the branch test double
# ============================================================================

$(CORE_BUILD)/obj_core/tb_core: tb/unit/core/tb_core.sv tb/unit/core/branch_double.sv $(CORE_RTL) $(CORE_CELLS)
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VFLAGS) --top-module tb_core -Mdir $(CORE_BUILD)/obj_core -o tb_core \
	  $(abspath $^) > $(CORE_BUILD)/tb_core_build.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_core_build.log; exit 1; }

core-tb: $(CORE_BUILD)/obj_core/tb_core
	cd $(CORE_BUILD) && timeout 300 ./obj_core/tb_core +blocks=lms_blocks.txt > tb_core.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_core.log; exit 1; }
	@grep "^tb_core:" $(CORE_BUILD)/tb_core.log
	$(PYTHON) tb/unit/core/lms_check.py --core-blocks $(CORE_BUILD)/lms_blocks.txt
	@for check in $(CORE_PLANTED); do \
	    if (cd $(CORE_BUILD) && timeout 300 ./obj_core/tb_core +bad=$$check +blocks=planted.txt \
	          > planted_$$check.log 2>&1); then \
	        echo "core-tb: planted $$check was not caught"; exit 1; \
	    fi; \
	    grep -q "^ERROR" $(CORE_BUILD)/planted_$$check.log \
	        || { echo "core-tb: planted $$check failed without a check"; exit 1; }; \
	done; echo "core-tb: $(words $(CORE_PLANTED)) planted wrong expectations caught"

# ============================================================================
# estimator requests that meet at one branch: host and relock at one index,
# relock at the retry index, a request during a retry wait, a core reset
# with an estimate running
# ============================================================================

EST_CTRL_PLANTED := host source retry reset

$(CORE_BUILD)/obj_est_ctrl/tb_est_ctrl: tb/unit/core/tb_est_ctrl.sv $(CORE_EST) rtl/cells/sim/cell_sram_1r1w.sv
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VFLAGS) --top-module tb_est_ctrl -Mdir $(CORE_BUILD)/obj_est_ctrl -o tb_est_ctrl \
	  $(abspath $^) > $(CORE_BUILD)/tb_est_ctrl_build.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_est_ctrl_build.log; exit 1; }

core-est-ctrl: $(CORE_BUILD)/obj_est_ctrl/tb_est_ctrl
	cd $(CORE_BUILD) && timeout 120 ./obj_est_ctrl/tb_est_ctrl > tb_est_ctrl.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_est_ctrl.log; exit 1; }
	@grep "^tb_est_ctrl:" $(CORE_BUILD)/tb_est_ctrl.log
	@for check in $(EST_CTRL_PLANTED); do \
	    if (cd $(CORE_BUILD) && timeout 120 ./obj_est_ctrl/tb_est_ctrl +bad=$$check \
	          > est_ctrl_planted_$$check.log 2>&1); then \
	        echo "core-est-ctrl: planted $$check was not caught"; exit 1; \
	    fi; \
	    grep -q "^ERROR" $(CORE_BUILD)/est_ctrl_planted_$$check.log \
	        || { echo "core-est-ctrl: planted $$check failed without a check"; exit 1; }; \
	done; echo "core-est-ctrl: $(words $(EST_CTRL_PLANTED)) planted wrong expectations caught"

# ============================================================================
# LMS schedule and engine against model.fixed
# ============================================================================

$(CORE_BUILD)/obj_lms/tb_lms: tb/unit/core/tb_lms.sv $(CORE_LMS) $(CORE_CELLS)
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VFLAGS) --top-module tb_lms -Mdir $(CORE_BUILD)/obj_lms -o tb_lms \
	  $(abspath $^) > $(CORE_BUILD)/tb_lms_build.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_lms_build.log; exit 1; }

core-lms: $(CORE_BUILD)/obj_lms/tb_lms
	@for seed in 1 2; do \
	    $(PYTHON) tb/unit/core/lms_check.py --sim $(CORE_BUILD)/obj_lms/tb_lms \
	        --dir $(CORE_BUILD)/lms_seed$$seed --slots 40 --seed $$seed > $(CORE_BUILD)/lms_seed$$seed.log 2>&1; \
	    status=$$?; grep -v "^- " $(CORE_BUILD)/lms_seed$$seed.log; [ $$status -eq 0 ] || exit 1; \
	done
	@if $(PYTHON) tb/unit/core/lms_check.py --sim $(CORE_BUILD)/obj_lms/tb_lms \
	      --dir $(CORE_BUILD)/lms_corrupt --slots 8 --corrupt > $(CORE_BUILD)/lms_corrupt.log 2>&1; then \
	    echo "core-lms: a corrupted delta passed the comparison"; exit 1; \
	fi; grep -m1 "got" $(CORE_BUILD)/lms_corrupt.log \
	    || { echo "core-lms: the corrupted run failed without a mismatch"; exit 1; }
	@if $(PYTHON) tb/unit/core/lms_check.py --sim $(CORE_BUILD)/obj_lms/tb_lms \
	      --dir $(CORE_BUILD)/lms_old_scales --slots 8 --scales 16 34 24 > $(CORE_BUILD)/lms_old_scales.log 2>&1; then \
	    echo "core-lms: the first model scaling (16 34 24) passed the comparison"; exit 1; \
	fi; grep -m1 "got" $(CORE_BUILD)/lms_old_scales.log \
	    || { echo "core-lms: the old-scaling run failed without a mismatch"; exit 1; }
	@if $(PYTHON) tb/unit/core/lms_check.py --sim $(CORE_BUILD)/obj_lms/tb_lms \
	      --dir $(CORE_BUILD)/lms_starve --slots 12 --starve 9 > $(CORE_BUILD)/lms_starve.log 2>&1; then \
	    echo "core-lms: a starved block passed the deadline check"; exit 1; \
	fi; grep -m1 "not computed before" $(CORE_BUILD)/lms_starve.log

# ============================================================================
# out-of-context timing (outside CI): the engine alone, and pim_core with the
# branches replaced by register shells and the lms clock tied to the core
# clock, so that every core-to-lms path is timed against one core period
# ============================================================================

CORE_OOC      := $(CORE_BUILD)/timing
CORE_OOC_PNR  := --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1
CORE_OOC_LMS  := rtl/cells/fpga/cell_sram_1r1w.sv $(CORE_LMS)
CORE_OOC_CORE := rtl/cells/fpga/cell_sram_1r1w.sv rtl/cells/fpga/cell_rstsync.sv \
                 rtl/cells/fpga/cell_sync.sv tb/unit/core/timing/timing_clkdiv2.sv \
                 tb/unit/core/timing/timing_branch.sv $(CORE_RTL)

core-timing:
	@mkdir -p $(CORE_OOC)
	yosys -q -l $(CORE_OOC)/lms_synth.log -p "read_slang --ignore-assertions $(CORE_OOC_LMS) --top pim_lms; \
	    synth_ecp5 -nowidelut -top pim_lms -json $(CORE_OOC)/lms.json; tee -q -o $(CORE_OOC)/lms_stat.txt stat"
	nextpnr-ecp5 $(CORE_OOC_PNR) --json $(CORE_OOC)/lms.json --log $(CORE_OOC)/lms_pnr.log -q
	yosys -q -l $(CORE_OOC)/core_synth.log -p "read_slang --ignore-assertions $(ECP5_CELLS) $(CORE_OOC_CORE) \
	    --top pim_core; synth_ecp5 -nowidelut -top pim_core -json $(CORE_OOC)/core.json; \
	    tee -q -o $(CORE_OOC)/core_stat.txt stat"
	nextpnr-ecp5 $(CORE_OOC_PNR) --json $(CORE_OOC)/core.json --log $(CORE_OOC)/core_pnr.log -q
	@for unit in lms core; do \
	    echo "$$unit: $$(grep 'Max frequency' $(CORE_OOC)/$${unit}_pnr.log | tail -1 | sed 's/^Info: //')"; \
	    grep -A30 'Device utilisation' $(CORE_OOC)/$${unit}_pnr.log \
	        | grep -E 'TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_RAMW' | sed 's/^Info: *//'; \
	done

# ============================================================================
# pim_core with the datapath branches: loop latency, commit rules and the
# engine's deltas from the recorded capture streams
# ============================================================================

CORE_BRANCH := rtl/core/pim_br_pkg.sv $(filter-out rtl/core/pim_br_pkg.sv,$(sort $(wildcard rtl/core/pim_br_*.sv))) \
               rtl/core/pim_branch.sv

$(CORE_BUILD)/obj_branch/tb_core_branch: tb/unit/core/tb_core_branch.sv $(CORE_BRANCH) $(CORE_RTL) $(CORE_CELLS) rtl/cells/sim/cell_rom_2r.sv
	@mkdir -p $(CORE_BUILD)
	verilator $(CORE_VFLAGS) --top-module tb_core_branch -Mdir $(CORE_BUILD)/obj_branch -o tb_core_branch \
	  $(abspath $^) > $(CORE_BUILD)/tb_core_branch_build.log 2>&1 \
	  || { tail -30 $(CORE_BUILD)/tb_core_branch_build.log; exit 1; }

core-branch: $(CORE_BUILD)/obj_branch/tb_core_branch
	@mkdir -p $(CORE_BUILD)/branch_run
	timeout 600 $(CORE_BUILD)/obj_branch/tb_core_branch +out=$(CORE_BUILD)/branch_run +samples=3000 \
	  > $(CORE_BUILD)/tb_core_branch.log 2>&1 || { tail -30 $(CORE_BUILD)/tb_core_branch.log; exit 1; }
	@grep "^tb_core_branch:" $(CORE_BUILD)/tb_core_branch.log
	$(PYTHON) tb/unit/core/lms_check.py --recorded $(CORE_BUILD)/branch_run/streams.txt \
	  $(CORE_BUILD)/branch_run/blocks.txt
	@if $(PYTHON) tb/unit/core/lms_check.py --recorded $(CORE_BUILD)/branch_run/streams.txt \
	      $(CORE_BUILD)/branch_run/blocks.txt --corrupt > $(CORE_BUILD)/branch_corrupt.log; then \
	    echo "core-branch: a corrupted delta passed the comparison"; exit 1; \
	fi
	@mkdir -p $(CORE_BUILD)/branch_loop47
	@if timeout 600 $(CORE_BUILD)/obj_branch/tb_core_branch +out=$(CORE_BUILD)/branch_loop47 +samples=400 \
	      +loop=47 > $(CORE_BUILD)/branch_loop47.log 2>&1; then \
	    echo "core-branch: a 47-cycle loop expectation passed"; exit 1; \
	fi; grep -m1 "cycles after its basis sample" $(CORE_BUILD)/branch_loop47.log
