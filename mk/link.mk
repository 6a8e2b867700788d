# ----------------------------------------------------------------------------
# link.mk : link port unit tests and out-of-context timing
# ----------------------------------------------------------------------------

LINK_BUILD  := $(BUILD)/link
LINK_VL     := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

LINK_CORE   := rtl/core/link_pkg.sv rtl/core/link_framer.sv rtl/core/link_deframer.sv
LINK_CELLS  := rtl/cells/sim/cell_sync.sv rtl/cells/sim/cell_rstsync.sv
LINK_GROUPS := rtl/shell/link_test_pkg.sv rtl/shell/link_frame_fifo.sv rtl/shell/link_phy_start.sv \
               rtl/shell/link_rx_bitalign.sv rtl/shell/link_rx_align.sv \
               rtl/shell/link_rx_group.sv rtl/shell/link_tx_group.sv
LINK_TESTS  := rtl/shell/link_lane_check.sv rtl/shell/link_scan.sv rtl/shell/link_rx_test.sv \
               rtl/shell/link_test_regs.sv
LINK_PORTS  := rtl/shell/link_rx_phy.sv rtl/shell/link_rx_port.sv \
               rtl/shell/link_tx_phy.sv rtl/shell/link_tx_port.sv rtl/shell/link_subsystem.sv

.PHONY: link-test link-frames link-fifo link-bridge link-idle link-phy link-lint link-checks

# CI entry

link-test: link-lint link-frames link-fifo link-bridge link-idle link-phy link-checks

link-lint:
	$(PYTHON) scripts/check_silicon_rtl.py --core rtl/core $(LINK_CORE)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module link_rx_group \
	  $(LINK_CELLS) $(LINK_CORE) $(LINK_GROUPS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module link_tx_group \
	  $(LINK_CELLS) $(LINK_CORE) $(LINK_GROUPS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module link_rx_test \
	  $(LINK_CELLS) rtl/shell/link_test_pkg.sv $(LINK_TESTS)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-PROCASSINIT --top-module link_test_regs \
	  $(LINK_CELLS) rtl/shell/link_test_pkg.sv $(LINK_TESTS)

# framer and deframer against independently computed frames; a second run
# with wrong CRCs in the reference must fail
link-frames:
	@mkdir -p $(LINK_BUILD)/frames
	$(PYTHON) tb/unit/link/gen_frames.py --good $(LINK_BUILD)/frames/good.txt --bad $(LINK_BUILD)/frames/bad.txt
	$(PYTHON) tb/unit/link/gen_frames.py --good $(LINK_BUILD)/frames/broken.txt --bad $(LINK_BUILD)/frames/bad.txt \
	  --break-crc
	$(LINK_VL) --top-module tb_link_frames -Mdir $(LINK_BUILD)/frames/obj \
	  $(abspath $(LINK_CORE) tb/unit/link/tb_link_frames.sv) > $(LINK_BUILD)/frames/build.log 2>&1 \
	  || { tail -30 $(LINK_BUILD)/frames/build.log; exit 1; }
	timeout 120 $(LINK_BUILD)/frames/obj/Vtb_link_frames +good=$(LINK_BUILD)/frames/good.txt \
	  +bad=$(LINK_BUILD)/frames/bad.txt > $(LINK_BUILD)/frames/run.log 2>&1 \
	  || { tail -20 $(LINK_BUILD)/frames/run.log; exit 1; }
	grep -q "tb_link_frames PASSED" $(LINK_BUILD)/frames/run.log
	! timeout 120 $(LINK_BUILD)/frames/obj/Vtb_link_frames +good=$(LINK_BUILD)/frames/broken.txt \
	  +bad=$(LINK_BUILD)/frames/bad.txt > $(LINK_BUILD)/frames/broken.log 2>&1
	grep -q "tb_link_frames FAILED" $(LINK_BUILD)/frames/broken.log
	! timeout 120 $(LINK_BUILD)/frames/obj/Vtb_link_frames +good=$(LINK_BUILD)/frames/good.txt \
	  +bad=$(LINK_BUILD)/frames/bad.txt +framer_latency=12 > $(LINK_BUILD)/frames/latency.log 2>&1
	grep -q "header 11 clocks after its load, 12 specified" $(LINK_BUILD)/frames/latency.log
	@echo "link-frames: reference frames pass, broken reference and wrong latency caught"

# the receive groups' FIFO in EBR, then OUT's in LUT RAM
link-fifo:
	@mkdir -p $(LINK_BUILD)/fifo
	for ram in 1 0; do \
	    $(LINK_VL) --top-module tb_link_fifo -GBLOCK_RAM=$$ram -Mdir $(LINK_BUILD)/fifo/obj$$ram \
	      $(abspath $(LINK_CELLS) rtl/shell/link_frame_fifo.sv tb/unit/link/tb_link_fifo.sv) \
	      > $(LINK_BUILD)/fifo/build$$ram.log 2>&1 || { tail -30 $(LINK_BUILD)/fifo/build$$ram.log; exit 1; }; \
	    timeout 300 $(LINK_BUILD)/fifo/obj$$ram/Vtb_link_fifo > $(LINK_BUILD)/fifo/run$$ram.log 2>&1 \
	      || { tail -20 $(LINK_BUILD)/fifo/run$$ram.log; exit 1; }; \
	    grep -q "tb_link_fifo PASSED" $(LINK_BUILD)/fifo/run$$ram.log || exit 1; \
	done

link-bridge:
	@mkdir -p $(LINK_BUILD)/bridge
	$(LINK_VL) --top-module tb_link_bridge -Mdir $(LINK_BUILD)/bridge/obj \
	  $(abspath tb/primitives/ECLKSYNCB.sv $(LINK_CELLS) $(LINK_CORE) $(LINK_GROUPS) \
	    tb/unit/link/link_lane_emu.sv tb/unit/link/link_far_end.sv tb/unit/link/tb_link_bridge.sv) \
	  > $(LINK_BUILD)/bridge/build.log 2>&1 || { tail -30 $(LINK_BUILD)/bridge/build.log; exit 1; }
	timeout 600 $(LINK_BUILD)/bridge/obj/Vtb_link_bridge > $(LINK_BUILD)/bridge/run.log 2>&1 \
	  || { tail -30 $(LINK_BUILD)/bridge/run.log; exit 1; }
	grep -q "tb_link_bridge PASSED" $(LINK_BUILD)/bridge/run.log

# idle status bits of a receive group entering test mode while up, aligned,
# restarting and at every clock of the start of a hunt, and leaving it
LINK_IDLE_TB := tb/primitives/ECLKSYNCB.sv $(LINK_CELLS) $(LINK_CORE) $(LINK_GROUPS) \
                tb/unit/link/link_lane_emu.sv tb/unit/link/link_far_end.sv tb/unit/link/tb_link_idle_test.sv

link-idle:
	@mkdir -p $(LINK_BUILD)/idle
	$(LINK_VL) --top-module tb_link_idle_test -Mdir $(LINK_BUILD)/idle/obj $(abspath $(LINK_IDLE_TB)) \
	  > $(LINK_BUILD)/idle/build.log 2>&1 || { tail -30 $(LINK_BUILD)/idle/build.log; exit 1; }
	timeout 300 $(LINK_BUILD)/idle/obj/Vtb_link_idle_test > $(LINK_BUILD)/idle/run.log 2>&1 \
	  || { grep "^FAIL" $(LINK_BUILD)/idle/run.log | head -10; tail -8 $(LINK_BUILD)/idle/run.log; exit 1; }
	grep -q "tb_link_idle_test PASSED" $(LINK_BUILD)/idle/run.log
	@grep "^tb_link_idle_test:" $(LINK_BUILD)/idle/run.log

# lane checkers and eye scan of one group against the specification's
# patterns and a delay line model with two eyes a lane; a wrong tap set in
# the reference, an input latency beyond the settle time and an eye moved
# by one tap must each fail
LINK_CHECKS_TB := $(LINK_CELLS) $(LINK_CORE) rtl/shell/link_test_pkg.sv rtl/shell/link_lane_check.sv \
                  rtl/shell/link_scan.sv rtl/shell/link_rx_test.sv rtl/shell/link_test_regs.sv \
                  rtl/shell/link_frame_fifo.sv rtl/shell/link_phy_start.sv rtl/shell/link_tx_group.sv \
                  tb/unit/link/tb_link_test.sv

link-checks:
	@mkdir -p $(LINK_BUILD)/checks
	$(LINK_VL) --top-module tb_link_test -Mdir $(LINK_BUILD)/checks/obj $(abspath $(LINK_CHECKS_TB)) \
	  > $(LINK_BUILD)/checks/build.log 2>&1 || { tail -30 $(LINK_BUILD)/checks/build.log; exit 1; }
	timeout 300 $(LINK_BUILD)/checks/obj/Vtb_link_test > $(LINK_BUILD)/checks/run.log 2>&1 \
	  || { tail -30 $(LINK_BUILD)/checks/run.log; exit 1; }
	grep -q "tb_link_test PASSED" $(LINK_BUILD)/checks/run.log
	for bad in +bad_taps +latency=14 +eye_shift=1; do \
	    timeout 300 $(LINK_BUILD)/checks/obj/Vtb_link_test $$bad > $(LINK_BUILD)/checks/bad.log 2>&1; \
	    grep -q "tb_link_test FAILED" $(LINK_BUILD)/checks/bad.log || { echo "link-checks: $$bad passed"; exit 1; }; \
	    grep "^FAIL" $(LINK_BUILD)/checks/bad.log | head -2; \
	done
	@echo "link-checks: checkers and scan pass, wrong taps, late input and a moved eye caught"

# link_subsystem at the pins, primitive models and the far-end models: a
# clean run, then line errors on every receive group
LINK_PHY_TB := tb/primitives/*.sv $(LINK_CELLS) $(LINK_CORE) \
               $(LINK_GROUPS) $(LINK_TESTS) $(LINK_PORTS) tb/models/tb_link_pkg.sv tb/models/tb_bringup_pkg.sv tb/models/far_tx.sv \
               tb/models/far_rx.sv tb/unit/link/tb_link_phy.sv

link-phy:
	@mkdir -p $(LINK_BUILD)/phy/clean $(LINK_BUILD)/phy/errors
	$(PYTHON) tb/unit/link/gen_frames.py --streams $(LINK_BUILD)/phy --samples 4000
	$(LINK_VL) --top-module tb_link_phy -Mdir $(LINK_BUILD)/phy/obj $(abspath $(wildcard $(LINK_PHY_TB))) \
	  > $(LINK_BUILD)/phy/build.log 2>&1 || { tail -30 $(LINK_BUILD)/phy/build.log; exit 1; }
	timeout 600 $(LINK_BUILD)/phy/obj/Vtb_link_phy +tx_hex=$(LINK_BUILD)/phy/tx.hex \
	  +rx_hex=$(LINK_BUILD)/phy/rx.hex +samples=1500 +out_dir=$(LINK_BUILD)/phy/clean \
	  > $(LINK_BUILD)/phy/clean.log 2>&1 \
	  || { tail -30 $(LINK_BUILD)/phy/clean.log; exit 1; }
	grep -q "tb_link_phy PASSED" $(LINK_BUILD)/phy/clean.log
	timeout 900 $(LINK_BUILD)/phy/obj/Vtb_link_phy +tx_hex=$(LINK_BUILD)/phy/tx.hex \
	  +rx_hex=$(LINK_BUILD)/phy/rx.hex +samples=4000 +inject=tests/cases/link_phy_errors.inject \
	  +out_dir=$(LINK_BUILD)/phy/errors \
	  +min_retrains=2,1,2 +min_crc=1,1,1 > $(LINK_BUILD)/phy/errors.log 2>&1 \
	  || { tail -30 $(LINK_BUILD)/phy/errors.log; exit 1; }
	grep -q "tb_link_phy PASSED" $(LINK_BUILD)/phy/errors.log

# ============================================================================
# out-of-context timing of each port's logic (outside CI)
# ============================================================================

# The PHY cells need pinned I/O, so the ports' logic is timed without them:
# link clock at 184 MHz (138.24 MHz plus a third), core clock at 66 MHz.
LINK_OOC_TOPS := link_rx_group link_tx_group link_rx_test link_test_regs
LINK_OOC_SEED ?= 1

.PHONY: link-timing

link-timing:
	@mkdir -p $(LINK_BUILD)/ooc
	printf 'ctx.addClock("clk_link", 184)\nctx.addClock("clk_core", 66)\n' > $(LINK_BUILD)/ooc/clocks.py
	for top in $(LINK_OOC_TOPS); do \
	    yosys -q -l $(LINK_BUILD)/ooc/$$top.synth.log -p " \
	        read_slang $(ECP5_CELLS) $(subst sim,fpga,$(LINK_CELLS)) $(LINK_CORE) $(LINK_GROUPS) $(LINK_TESTS) \
	            --top $$top; \
	        synth_ecp5 -nowidelut -top $$top -json $(LINK_BUILD)/ooc/$$top.json; \
	        tee -q -o $(LINK_BUILD)/ooc/$$top.stat stat" || exit 1; \
	    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed $(LINK_OOC_SEED) \
	        --json $(LINK_BUILD)/ooc/$$top.json --pre-pack $(LINK_BUILD)/ooc/clocks.py \
	        --report $(LINK_BUILD)/ooc/$$top.report.json --log $(LINK_BUILD)/ooc/$$top.pnr.log -q; \
	    echo "$$top: exit $$?"; \
	    grep -E "Max frequency" $(LINK_BUILD)/ooc/$$top.pnr.log | tail -2; \
	done

# link_subsystem on the pins of the plan with both PLLs, in context, to
# check I/O cell packing, edge clock and divider assignment and the timing
# of every link clock (outside CI)
LINK_PINNED_PORTS := ref_clk|rst_btn_n|txa_clk|txa_d|txb_clk|txb_d|rx_clk|rx_d|out_clk|out_d|led

.PHONY: link-pinned

link-pinned:
	@mkdir -p $(LINK_BUILD)/pinned
	grep -E '"($(LINK_PINNED_PORTS))[\["]' $(LPF) > $(LINK_BUILD)/pinned/link.lpf
	yosys -q -l $(LINK_BUILD)/pinned/synth.log -p " \
	    read_slang $(ECP5_CELLS) $(subst sim,fpga,$(LINK_CELLS)) $(LINK_CORE) $(LINK_GROUPS) $(LINK_TESTS) $(LINK_PORTS) \
	        tb/unit/link/link_pinned_top.sv --top link_pinned_top; \
	    synth_ecp5 -nowidelut -top link_pinned_top -json $(LINK_BUILD)/pinned/link.json; \
	    tee -q -o $(LINK_BUILD)/pinned/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed $(LINK_OOC_SEED) \
	    --json $(LINK_BUILD)/pinned/link.json --lpf $(LINK_BUILD)/pinned/link.lpf \
	    --report $(LINK_BUILD)/pinned/report.json --textcfg $(LINK_BUILD)/pinned/link.config \
	    --log $(LINK_BUILD)/pinned/pnr.log -q
	grep -E "Promoted|Constrain|Max frequency" $(LINK_BUILD)/pinned/pnr.log

# ============================================================================
# planted faults: each copy of a link file carries one fault, and the unit
# test that covers it must fail (outside CI)
# ============================================================================

LINK_BRIDGE_TB := tb/primitives/ECLKSYNCB.sv $(LINK_CELLS) $(LINK_CORE) $(LINK_GROUPS) \
                  tb/unit/link/link_lane_emu.sv tb/unit/link/link_far_end.sv tb/unit/link/tb_link_bridge.sv
LINK_FIFO_TB   := $(LINK_CELLS) rtl/shell/link_frame_fifo.sv tb/unit/link/tb_link_fifo.sv

LINK_PHY_SRCS := $(wildcard $(LINK_PHY_TB))

.PHONY: link-planted

link-planted:
	@mkdir -p $(LINK_BUILD)/planted
	$(PYTHON) tb/unit/link/gen_frames.py --streams $(LINK_BUILD)/planted --samples 2000
	$(PYTHON) tb/unit/link/run_planted.py --out $(LINK_BUILD)/planted --verilator "$(LINK_VL)" \
	  --bridge "$(LINK_BRIDGE_TB)" --fifo "$(LINK_FIFO_TB)" --phy "$(LINK_PHY_SRCS)"
