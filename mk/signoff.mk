# ----------------------------------------------------------------------------
# signoff.mk : hold, clock-bound, constraint and netlist-edit checks
# ----------------------------------------------------------------------------

SIGNOFF       := $(BUILD)/signoff
SIGNOFF_CASES := tests/cases/signoff
SIGNOFF_PNR   := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1
YOSYS_DATDIR  := $(shell yosys-config --datdir 2>/dev/null)
comma         := ,
space         := $(subst ,, )

.PHONY: signoff-test signoff-hold-planted signoff-clocks-planted signoff-global-order signoff-constraints \
        signoff-constraints-planted signoff-lms-slice signoff-netlist-edit signoff-netlist-edit-planted \
        signoff-clock-enable signoff-clock-enable-planted signoff-replicate signoff-replicate-planted \
        signoff-crossings-planted signoff-routed signoff-seeds

signoff-test: signoff-hold-planted signoff-clocks-planted signoff-global-order signoff-constraints \
              signoff-constraints-planted signoff-netlist-edit signoff-netlist-edit-planted signoff-clock-enable \
              signoff-clock-enable-planted signoff-replicate signoff-replicate-planted signoff-crossings-planted

# ============================================================================
# hold
# ============================================================================

# nextpnr prints a hold count only above zero, so a clean routed log counts
# only once nextpnr has reported the planted violation: a clock four LUTs
# behind its source, with a path each way between the two. nextpnr 0.11.1
# flags the wrong one of the two paths, because it applies the delay
# between related clocks with the wrong sign. It exits with an error on the
# violation, so the log is judged and not its status.
HOLD_BUILD    := $(SIGNOFF)/hold
HOLD_EVIDENCE := $(HOLD_BUILD)/evidence.json

signoff-hold-planted:
	@rm -rf $(HOLD_BUILD) && mkdir -p $(HOLD_BUILD)
	yosys -q -l $(HOLD_BUILD)/synth.log \
	  -p "read_verilog $(SIGNOFF_CASES)/hold_planted.v; synth_ecp5 -top hold_planted -json $(HOLD_BUILD)/hold_planted.json"
	$(SIGNOFF_PNR) --json $(HOLD_BUILD)/hold_planted.json --lpf $(SIGNOFF_CASES)/hold_planted.lpf \
	  --log $(HOLD_BUILD)/pnr.log -q > /dev/null 2>&1 || true
	$(PYTHON) scripts/hold_check.py planted $(HOLD_BUILD)/pnr.log --clocks "clk,chain[4]" --evidence $(HOLD_EVIDENCE)
	@if $(PYTHON) scripts/hold_check.py routed $(HOLD_BUILD)/pnr.log --evidence $(HOLD_EVIDENCE) \
	      > $(HOLD_BUILD)/routed_check.log; then \
	    echo "signoff-hold-planted: the routed check passed the planted log"; exit 1; fi
	@grep "FAIL" $(HOLD_BUILD)/routed_check.log

# ============================================================================
# core-derived clocks and DCC enables
# ============================================================================

# A small routed design with PLL A, the divide-by-two and a clock gate from
# the FPGA cell bodies. The clean copy must meet every bound; the planted
# copy adds a core flop straight into an lms flop and an enable through a
# LUT, and both must be reported, as must the clean copy checked with one
# DCC copy left out.
CLOCKS_BUILD := $(SIGNOFF)/clocks
CLOCKS_RTL   := rtl/shell/shell_clocks.sv rtl/cells/fpga/cell_clkdiv2.sv rtl/cells/fpga/cell_clkgate.sv

# $(1) folder, $(2) top, $(3) sources, $(4) constraints, $(5) more read_slang options
define routed_case
	@mkdir -p $(1)
	yosys -q -l $(1)/synth.log \
	  -p "read_slang $(ECP5_CELLS) $(3) $(5) --top $(2); chformal -remove; synth_ecp5 -nowidelut -top $(2) -json $(1)/$(2).json"
	$(SIGNOFF_PNR) --json $(1)/$(2).json --lpf $(4) --report $(1)/report.json --detailed-timing-report \
	  --write $(1)/routed.json --log $(1)/pnr.log -q
	CLOCK_PROBE_OUT=$(1)/probe.json $(SIGNOFF_PNR) --json $(1)/routed.json --lpf $(4) \
	  --run scripts/clock_probe.py --log $(1)/probe.log -q
endef

CLOCK_BOUNDS = $(PYTHON) scripts/clock_bounds.py $(1)/report.json $(1)/probe.json --derived $(2) --out $(1)/bounds.txt

signoff-clocks-planted:
	@rm -rf $(CLOCKS_BUILD)
	$(call routed_case,$(CLOCKS_BUILD)/clean,clock_pair,$(CLOCKS_RTL) $(SIGNOFF_CASES)/clock_pair.sv,$(SIGNOFF_CASES)/clock_pair.lpf,)
	$(call routed_case,$(CLOCKS_BUILD)/planted,clock_pair,$(CLOCKS_RTL) $(SIGNOFF_CASES)/clock_pair.sv,$(SIGNOFF_CASES)/clock_pair.lpf,-D PLANTED_FAULTS)
	$(call CLOCK_BOUNDS,$(CLOCKS_BUILD)/clean,clk_lms$(comma)clk_gated)
	@if $(call CLOCK_BOUNDS,$(CLOCKS_BUILD)/planted,clk_lms$(comma)clk_gated) > /dev/null; then \
	    cat $(CLOCKS_BUILD)/planted/bounds.txt; echo "signoff-clocks-planted: planted copy passed"; exit 1; fi
	@grep -E "^    hold .* lms_direct_" $(CLOCKS_BUILD)/planted/bounds.txt \
	  || { echo "signoff-clocks-planted: direct core-to-lms flop not reported"; exit 1; }
	@grep -E "^clk_gated .*NOT FROM A FLOP" $(CLOCKS_BUILD)/planted/bounds.txt \
	  || { echo "signoff-clocks-planted: enable through a LUT not reported"; exit 1; }
	@if $(call CLOCK_BOUNDS,$(CLOCKS_BUILD)/clean,clk_lms) > $(CLOCKS_BUILD)/clean/undeclared.txt; then \
	    echo "signoff-clocks-planted: a DCC copy left out of --derived passed"; exit 1; fi
	@grep "not named in --derived: clk_gated" $(CLOCKS_BUILD)/clean/undeclared.txt \
	  || { echo "signoff-clocks-planted: undeclared DCC copy not reported"; exit 1; }

# The LMS engine routed between core registers on the real clocks, outside
# CI (about 2 minutes): the crossing bound on real engine inputs.
LMS_SLICE_BUILD := $(SIGNOFF)/lms_slice

signoff-lms-slice:
	@rm -rf $(LMS_SLICE_BUILD)
	$(call routed_case,$(LMS_SLICE_BUILD),lms_slice,$(CLOCKS_RTL) rtl/cells/fpga/cell_sram_1r1w.sv \
	  rtl/core/pim_lms.sv $(SIGNOFF_CASES)/lms_slice.sv,$(SIGNOFF_CASES)/lms_slice.lpf,)
	$(call CLOCK_BOUNDS,$(LMS_SLICE_BUILD),clk_lms)

# ============================================================================
# global networks
# ============================================================================

# Ten global clocks, of which the two last in nextpnr's order have fabric
# loads. Routed as nextpnr leaves them, both nets must be reported
# unrouted; routed with scripts/global_order.py before routing, every DCC
# net must be routed.
GLOBAL_BUILD := $(SIGNOFF)/global_order

signoff-global-order:
	@rm -rf $(GLOBAL_BUILD) && mkdir -p $(GLOBAL_BUILD)
	yosys -q -l $(GLOBAL_BUILD)/synth.log \
	  -p "read_verilog $(SIGNOFF_CASES)/global_order.v; synth_ecp5 -top global_order -json $(GLOBAL_BUILD)/global_order.json"
	@for mode in plain ordered; do \
	    extra=""; [ $$mode = plain ] || extra="--pre-route scripts/global_order.py"; \
	    $(SIGNOFF_PNR) --json $(GLOBAL_BUILD)/global_order.json --lpf $(SIGNOFF_CASES)/global_order.lpf $$extra \
	        --write $(GLOBAL_BUILD)/$$mode.json --log $(GLOBAL_BUILD)/$$mode.log -q > $(GLOBAL_BUILD)/$$mode.out 2>&1 \
	        || { cat $(GLOBAL_BUILD)/$$mode.out; echo "signoff-global-order: nextpnr failed ($$mode)"; exit 1; }; \
	    CLOCK_PROBE_OUT=$(GLOBAL_BUILD)/$$mode.probe.json $(SIGNOFF_PNR) --json $(GLOBAL_BUILD)/$$mode.json \
	        --lpf $(SIGNOFF_CASES)/global_order.lpf --run scripts/clock_probe.py --log $(GLOBAL_BUILD)/$$mode.probe.log -q \
	        || { echo "signoff-global-order: clock probe failed ($$mode)"; exit 1; }; \
	done
	@if $(PYTHON) scripts/clock_bounds.py - $(GLOBAL_BUILD)/plain.probe.json --dcc-only > $(GLOBAL_BUILD)/plain.check; then \
	    cat $(GLOBAL_BUILD)/plain.check; echo "signoff-global-order: the unordered run passed"; exit 1; fi
	@grep -q "gclk_a not routed" $(GLOBAL_BUILD)/plain.check && grep -q "gclk_b not routed" $(GLOBAL_BUILD)/plain.check \
	  || { cat $(GLOBAL_BUILD)/plain.check; echo "signoff-global-order: the skipped nets were not both reported"; exit 1; }
	$(PYTHON) scripts/clock_bounds.py - $(GLOBAL_BUILD)/ordered.probe.json --dcc-only
	@echo "signoff-global-order: both skipped nets caught unordered, every DCC net routed in order"

# ============================================================================
# asynchronous crossings
# ============================================================================

# Two clock domains with a Gray count, a toggle with a held field, a level,
# a reset synchronizer and a divided copy of one clock, about 16 s in all.
# The clean copy must pass. A flop taken straight across without a
# synchronizer must be reported as in no row of the table, the Gray bit
# placed across the die from its synchronizer must miss its bound, and a
# copy of the clean report with one arrival made 1 ns later than the check's
# must fail the comparison with nextpnr.
CROSSINGS_BUILD := $(SIGNOFF)/crossings
CROSSINGS_CASES := tests/cases/crossings
CROSSINGS_RTL   := rtl/cells/fpga/cell_sync.sv rtl/cells/fpga/cell_rstsync.sv rtl/cells/fpga/cell_clkdiv2.sv
CROSSING_CHECK   = $(PYTHON) scripts/crossing_check.py

# $(1) folder, $(2) more read_slang options, $(3) more nextpnr options
define crossing_case
	@rm -rf $(1) && mkdir -p $(1)
	yosys -q -l $(1)/synth.log -p "read_slang $(ECP5_CELLS) $(CROSSINGS_RTL) $(CROSSINGS_CASES)/crossing_pair.sv $(2) \
	  --top crossing_pair; synth_ecp5 -nowidelut -top crossing_pair -json $(1)/crossing_pair.json"
	$(SIGNOFF_PNR) --json $(1)/crossing_pair.json --lpf $(CROSSINGS_CASES)/crossing_pair.lpf $(3) \
	  --report $(1)/report.json --detailed-timing-report --write $(1)/routed.json --log $(1)/pnr.log -q
	CROSSING_PROBE_OUT=$(1)/graph.json $(SIGNOFF_PNR) --json $(1)/routed.json --lpf $(CROSSINGS_CASES)/crossing_pair.lpf \
	  --run scripts/crossing_probe.py --log $(1)/probe.log -q
endef

CROSSING_PAIR = $(CROSSING_CHECK) $(1)/graph.json $(1)/report.json --table $(CROSSINGS_CASES)/crossing_pair.txt --out $(1)/crossings.txt

signoff-crossings-planted:
	$(call crossing_case,$(CROSSINGS_BUILD)/clean,,)
	$(call crossing_case,$(CROSSINGS_BUILD)/unlisted,-D PLANTED_UNLISTED,)
	$(call crossing_case,$(CROSSINGS_BUILD)/far,,--pre-place $(CROSSINGS_CASES)/far_apart.py)
	$(call CROSSING_PAIR,$(CROSSINGS_BUILD)/clean)
	@if $(call CROSSING_PAIR,$(CROSSINGS_BUILD)/unlisted) > $(CROSSINGS_BUILD)/unlisted/check.log; then \
	    echo "signoff-crossings-planted: the unlisted crossing passed"; exit 1; fi
	@grep -q "in no row of the table" $(CROSSINGS_BUILD)/unlisted/check.log \
	  && grep "stray.M from pattern\[2\]" $(CROSSINGS_BUILD)/unlisted/check.log \
	  || { cat $(CROSSINGS_BUILD)/unlisted/check.log; echo "signoff-crossings-planted: unlisted crossing not reported"; exit 1; }
	@if $(call CROSSING_PAIR,$(CROSSINGS_BUILD)/far) > $(CROSSINGS_BUILD)/far/check.log; then \
	    echo "signoff-crossings-planted: the long Gray route passed"; exit 1; fi
	@grep -E "FAIL: row 1, gray: gray\[0\] -> gray_sync" $(CROSSINGS_BUILD)/far/check.log \
	  || { cat $(CROSSINGS_BUILD)/far/check.log; echo "signoff-crossings-planted: long Gray route not reported"; exit 1; }
	@$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); \
	    entry = next(e for e in report['detailed_net_timings'] if e['net'] == 'gray[1]'); \
	    entry['endpoints'][0]['delay'][1] += 1.0; json.dump(report, open(sys.argv[2], 'w'))" \
	    $(CROSSINGS_BUILD)/clean/report.json $(CROSSINGS_BUILD)/clean/report_late.json
	@if $(CROSSING_CHECK) $(CROSSINGS_BUILD)/clean/graph.json $(CROSSINGS_BUILD)/clean/report_late.json \
	      --table $(CROSSINGS_CASES)/crossing_pair.txt > $(CROSSINGS_BUILD)/clean/late.log; then \
	    echo "signoff-crossings-planted: a report later than the check passed"; exit 1; fi
	@grep "FAIL: nextpnr's arrival at gray_sync" $(CROSSINGS_BUILD)/clean/late.log \
	  || { cat $(CROSSINGS_BUILD)/clean/late.log; echo "signoff-crossings-planted: later report not caught"; exit 1; }
	@echo "signoff-crossings-planted: clean copy passed, unlisted crossing, long Gray route and late report caught"

# ============================================================================
# routed run (outside CI)
# ============================================================================

# ROUTED names a folder with the pnr.log, pnr_report.json (written with
# --detailed-timing-report) and alavus_routed.json of one run. Every check
# runs and reports before the verdict.
ROUTED         ?= $(FLOW)
ROUTED_BUILD    = $(SIGNOFF)/routed/$(subst /,_,$(ROUTED))
CORE_CLOCK      = $(firstword $(subst $(comma), ,$(CORE_CLOCKS)))
DERIVED_CLOCKS  = $(subst $(space),$(comma),$(wordlist 2,99,$(subst $(comma), ,$(CORE_CLOCKS))))

# The crossing check reads the routed design again in nextpnr (about 90 s)
# and writes crossings.txt beside the clock bounds.
signoff-routed: signoff-hold-planted signoff-crossings-planted
	@mkdir -p $(ROUTED_BUILD)
	@status=0; \
	$(PYTHON) scripts/hold_check.py routed $(ROUTED)/pnr.log --evidence $(HOLD_EVIDENCE) || status=1; \
	if CLOCK_PROBE_OUT=$(ROUTED_BUILD)/probe.json nextpnr-ecp5 $(PNR_FLAGS) --json $(ROUTED)/alavus_routed.json \
	       --lpf $(LPF) --run scripts/clock_probe.py --log $(ROUTED_BUILD)/probe.log -q; then \
	    $(PYTHON) scripts/clock_bounds.py $(ROUTED)/pnr_report.json $(ROUTED_BUILD)/probe.json \
	        --core $(CORE_CLOCK) --derived "$(DERIVED_CLOCKS)" --out $(ROUTED_BUILD)/bounds.txt || status=1; \
	    $(PYTHON) scripts/global_networks.py $(ROUTED)/alavus_routed.json --probe $(ROUTED_BUILD)/probe.json \
	        > $(ROUTED_BUILD)/globals.txt || { cat $(ROUTED_BUILD)/globals.txt; status=1; }; \
	else echo "signoff-routed: clock probe failed on $(ROUTED)/alavus_routed.json"; status=1; fi; \
	rm -f $(ROUTED_BUILD)/crossings.txt $(ROUTED_BUILD)/graph.json; \
	if CROSSING_PROBE_OUT=$(ROUTED_BUILD)/graph.json nextpnr-ecp5 $(PNR_FLAGS) --json $(ROUTED)/alavus_routed.json \
	       --lpf $(LPF) --run scripts/crossing_probe.py --log $(ROUTED_BUILD)/crossing_probe.log -q; then \
	    $(CROSSING_CHECK) $(ROUTED_BUILD)/graph.json $(ROUTED)/pnr_report.json --spec-rows \
	        --out $(ROUTED_BUILD)/crossings.txt || status=1; \
	else echo "signoff-routed: crossing probe failed on $(ROUTED)/alavus_routed.json"; status=1; fi; \
	exit $$status

# every seed folder of make pnr-seeds, each needing its routed JSON
signoff-seeds: signoff-hold-planted signoff-crossings-planted
	@status=0; for seed in $(PNR_SEEDS); do \
	    echo "== seed $$seed"; \
	    $(MAKE) --no-print-directory ROUTED=$(FLOW)/seed_$$seed signoff-routed || status=1; \
	done; exit $$status

# ============================================================================
# constraints as nextpnr reads them
# ============================================================================

# nextpnr packs the netlist with the constraints applied, io_probe.py writes
# every I/O cell and the log keeps the clock targets. A planted-fault copy
# passes SIGNOFF_NETLIST so that it need not synthesize again.
CONSTRAINTS_BUILD   := $(SIGNOFF)/constraints
CONSTRAINTS_NETLIST  = $(or $(SIGNOFF_NETLIST),$(FLOW)/alavus.json)

signoff-constraints: $(if $(SIGNOFF_NETLIST),,synth)
	@rm -rf $(CONSTRAINTS_BUILD) && mkdir -p $(CONSTRAINTS_BUILD)
	IO_PROBE_OUT=$(CONSTRAINTS_BUILD)/io.json nextpnr-ecp5 $(PNR_FLAGS) --json $(CONSTRAINTS_NETLIST) \
	  --lpf $(LPF) --run scripts/io_probe.py --log $(CONSTRAINTS_BUILD)/pack.log -q
	$(PYTHON) scripts/constraints_check.py $(CONSTRAINTS_BUILD)/io.json $(CONSTRAINTS_BUILD)/pack.log

# A copy of the netlist in which one SDRAM and one USB data pin have lost
# their output driver, as synthesis leaves an output enable tied to 0, must
# fail on the direction of both pins, and one more of each, whose buffer is
# kept with its enable tied to 0, on the constant enable. About 60 s on the
# whole design.
CONSTRAINTS_PLANTED := $(SIGNOFF)/constraints_planted

signoff-constraints-planted: synth
	@rm -rf $(CONSTRAINTS_PLANTED) && mkdir -p $(CONSTRAINTS_PLANTED)
	$(PYTHON) scripts/tristate_plant.py $(FLOW)/alavus.json $(CONSTRAINTS_PLANTED)/alavus.json \
	  --pin "sdram_dq[7]" --pin "usb_d[2]" --tie "sdram_dq[20]" --tie "usb_d[5]"
	@if $(MAKE) --no-print-directory SIGNOFF_NETLIST=$(CONSTRAINTS_PLANTED)/alavus.json \
	      CONSTRAINTS_BUILD=$(CONSTRAINTS_PLANTED)/check signoff-constraints > $(CONSTRAINTS_PLANTED)/check.log 2>&1; then \
	    cat $(CONSTRAINTS_PLANTED)/check.log; echo "signoff-constraints-planted: the undriven pins passed"; exit 1; fi
	@grep "sdram_dq\[7\]: direction INPUT, interface gives inout" $(CONSTRAINTS_PLANTED)/check.log \
	  && grep "usb_d\[2\]: direction INPUT, interface gives inout" $(CONSTRAINTS_PLANTED)/check.log \
	  && grep "sdram_dq\[20\]: output enable constant" $(CONSTRAINTS_PLANTED)/check.log \
	  && grep "usb_d\[5\]: output enable constant" $(CONSTRAINTS_PLANTED)/check.log \
	  || { cat $(CONSTRAINTS_PLANTED)/check.log; echo "signoff-constraints-planted: undriven pins not reported"; exit 1; }
	@rm -f $(CONSTRAINTS_PLANTED)/alavus.json

# ============================================================================
# netlist edit
# ============================================================================

# The synthesized netlist as yosys wrote it, kept by make synth before the
# LSR edit, against the netlist after that edit (kept before the clock
# enable edit). About 10 s on the whole design.
NETLIST_BEFORE ?= $(FLOW)/alavus_synth.json
NETLIST_LSR    ?= $(FLOW)/alavus_lsr.json
EDIT_BUILD     := $(SIGNOFF)/netlist_edit
EDIT_CHECK      = $(PYTHON) scripts/netlist_edit_check.py

signoff-netlist-edit: synth
	@test -f $(NETLIST_BEFORE) || { echo "signoff-netlist-edit: $(NETLIST_BEFORE) missing, make synth must keep it"; exit 1; }
	@test -f $(NETLIST_LSR) || { echo "signoff-netlist-edit: $(NETLIST_LSR) missing, make synth must keep it"; exit 1; }
	@rm -rf $(EDIT_BUILD)/proof && mkdir -p $(EDIT_BUILD)
	$(EDIT_CHECK) check $(NETLIST_BEFORE) $(NETLIST_LSR) --work $(EDIT_BUILD)/proof --yosys-share $(YOSYS_DATDIR)

# wrong edits planted in copies of the edited netlist must each fail
signoff-netlist-edit-planted: signoff-netlist-edit
	@for fault in polarity source dangling; do \
	    $(EDIT_CHECK) plant $(NETLIST_BEFORE) $(NETLIST_LSR) $(EDIT_BUILD)/$$fault.json --fault $$fault || exit 1; \
	    if $(EDIT_CHECK) check $(NETLIST_BEFORE) $(EDIT_BUILD)/$$fault.json --work $(EDIT_BUILD)/$$fault \
	          --yosys-share $(YOSYS_DATDIR) > $(EDIT_BUILD)/$$fault.log; then \
	        echo "signoff-netlist-edit-planted: $$fault edit passed"; exit 1; fi; \
	    grep -m1 -E "NOT PROVED|FAIL" $(EDIT_BUILD)/$$fault.log; \
	done
	@rm -f $(EDIT_BUILD)/*.json

# ============================================================================
# branch copies of broadcast flip-flops
# ============================================================================

# Every copy has its original's inputs and every moved load reads a copy of
# the flop it read before. About 30 s on the whole design.
REPLICATE_BUILD := $(SIGNOFF)/replicate
REPLICATE_EDIT   = $(PYTHON) scripts/replicate_edit.py

signoff-replicate: synth
	@test -f $(FLOW)/alavus_unreplicated.json || { echo "signoff-replicate: $(FLOW)/alavus_unreplicated.json missing"; exit 1; }
	@if [ "$(REPLICATE)" = 1 ]; then \
	    $(REPLICATE_EDIT) check $(FLOW)/alavus_unreplicated.json $(FLOW)/alavus.json; \
	else echo "signoff-replicate: REPLICATE=0, nothing to check"; fi

signoff-replicate-planted: signoff-replicate
	@mkdir -p $(REPLICATE_BUILD)
	@[ "$(REPLICATE)" = 1 ] || { echo "signoff-replicate-planted: needs REPLICATE=1"; exit 1; }
	@for fault in input load; do \
	    $(REPLICATE_EDIT) plant $(FLOW)/alavus.json $(REPLICATE_BUILD)/$$fault.json --fault $$fault || exit 1; \
	    if $(REPLICATE_EDIT) check $(FLOW)/alavus_unreplicated.json $(REPLICATE_BUILD)/$$fault.json \
	          > $(REPLICATE_BUILD)/$$fault.log; then \
	        echo "signoff-replicate-planted: $$fault fault passed"; exit 1; fi; \
	    grep -m1 "FAIL" $(REPLICATE_BUILD)/$$fault.log; \
	done
	@rm -f $(REPLICATE_BUILD)/*.json

# ============================================================================
# clock enable edit
# ============================================================================

# The netlist after the LSR edit against the netlist after the clock enable
# edit, which make synth writes whether or not it is placed. Each distinct flip-flop configuration is proved with sby, two proofs
# at a time, and the EBR ports are compared on their enables. About 15 s on
# the whole design.
CLOCK_ENABLE_BUILD  := $(SIGNOFF)/clock_enable
CLOCK_ENABLE_CHECK   = $(PYTHON) scripts/clock_enable_check.py
CLOCK_ENABLE_FAULTS := polarity ungated-reset enable clock ebr ebr-mux

signoff-clock-enable: synth
	@test -f $(NETLIST_LSR) || { echo "signoff-clock-enable: $(NETLIST_LSR) missing, make synth must keep it"; exit 1; }
	@test -f $(FLOW)/alavus_enable.json || { echo "signoff-clock-enable: the clock enable edit refused the netlist"; exit 1; }
	@rm -rf $(CLOCK_ENABLE_BUILD)/proof && mkdir -p $(CLOCK_ENABLE_BUILD)
	$(CLOCK_ENABLE_CHECK) check $(NETLIST_LSR) $(FLOW)/alavus_enable.json --work $(CLOCK_ENABLE_BUILD)/proof \
	  --yosys-share $(YOSYS_DATDIR)

# Wrong edits planted in copies of the edited netlist must each fail. The
# logical ones must fail in a proof, the clock and EBR ones in the structure.
signoff-clock-enable-planted: signoff-clock-enable
	@for fault in $(CLOCK_ENABLE_FAULTS); do \
	    case $$fault in clock|ebr|ebr-mux) caught="structure:";; *) caught="NOT PROVED";; esac; \
	    $(CLOCK_ENABLE_CHECK) plant $(NETLIST_LSR) $(FLOW)/alavus_enable.json $(CLOCK_ENABLE_BUILD)/$$fault.json \
	        --fault $$fault || exit 1; \
	    rm -rf $(CLOCK_ENABLE_BUILD)/$$fault; \
	    if $(CLOCK_ENABLE_CHECK) check $(NETLIST_LSR) $(CLOCK_ENABLE_BUILD)/$$fault.json \
	          --work $(CLOCK_ENABLE_BUILD)/$$fault --yosys-share $(YOSYS_DATDIR) > $(CLOCK_ENABLE_BUILD)/$$fault.log; then \
	        echo "signoff-clock-enable-planted: $$fault edit passed"; exit 1; fi; \
	    grep -q "$$caught" $(CLOCK_ENABLE_BUILD)/$$fault.log \
	      || { cat $(CLOCK_ENABLE_BUILD)/$$fault.log; echo "signoff-clock-enable-planted: $$fault not caught as expected"; exit 1; }; \
	    grep -m1 "$$caught" $(CLOCK_ENABLE_BUILD)/$$fault.log; \
	    grep -m1 "FAIL" $(CLOCK_ENABLE_BUILD)/$$fault.log; \
	done
	@$(CLOCK_ENABLE_CHECK) plant-input $(NETLIST_LSR) $(CLOCK_ENABLE_BUILD)/ram.json
	@if $(PYTHON) scripts/clock_enable_edit.py $(CLOCK_ENABLE_BUILD)/ram.json --out $(CLOCK_ENABLE_BUILD)/ram_edit.json \
	      > $(CLOCK_ENABLE_BUILD)/ram.log; then \
	    echo "signoff-clock-enable-planted: the edit took a distributed RAM on the divided clock"; exit 1; fi
	@grep -q "TRELLIS_DPR16X4) uses the divided clock" $(CLOCK_ENABLE_BUILD)/ram.log \
	  || { cat $(CLOCK_ENABLE_BUILD)/ram.log; echo "signoff-clock-enable-planted: refusal not reported"; exit 1; }
	@cat $(CLOCK_ENABLE_BUILD)/ram.log
	@rm -f $(CLOCK_ENABLE_BUILD)/*.json
