# ----------------------------------------------------------------------------
# release.mk : coverage, four-state run and netlist smoke test
# ----------------------------------------------------------------------------

REL_BUILD := $(BUILD)/release

.PHONY: release-checks release-planted coverage coverage-planted icarus-4state \
        icarus-4state-planted netlist-synth netlist-build netlist-reference netlist-smoke \
        netlist-smoke-planted

release-checks: coverage icarus-4state netlist-smoke

release-planted: coverage-planted icarus-4state-planted netlist-smoke-planted

# ============================================================================
# Line coverage of the RTL over the CI test list
# ============================================================================
# The testbench's own rules build and run every CI test in a separate
# folder, with --coverage-line added to the Verilator call.
COV_BUILD    := $(REL_BUILD)/coverage
COV_BINARY   := $(COV_BUILD)/top/obj/tb_top
COV_SIM      := $(COV_BUILD)/coverage_sim
COV_TARGET   ?= 90
COV_WALL     ?= 1200
COV_MAKE      = $(MAKE) --no-print-directory TB_BUILD=$(COV_BUILD) \
                TB_VERILATOR="$(TB_VERILATOR) --coverage-line"
COV_DATA      = $(foreach test,$(TB_CI_TESTS),$(COV_BUILD)/run/$(test)/coverage.dat)
COV_REPORT    = $(PYTHON) scripts/coverage_report.py --filelist $(TB_FILELIST) --target $(COV_TARGET)

# The wrapper is copied after the build, so the tests see a simulator
# newer than its sources and do not rebuild it.
coverage:
	@mkdir -p $(COV_BUILD)
	$(COV_MAKE) tb-build $(COV_BUILD)/cases/short/config.script $(COV_BUILD)/cases/long/config.script
	install -m 755 scripts/coverage_sim.py $(COV_SIM)
	rm -rf $(COV_BUILD)/run
	-COVERAGE_BINARY=$(abspath $(COV_BINARY)) $(COV_MAKE) -k -j $(TB_JOBS) TB_SIM=$(COV_SIM) \
	  TB_WALL=$(COV_WALL) $(addprefix tb-,$(TB_CI_TESTS))
	@status=0; \
	tb/summary.sh $(COV_BUILD)/run $(TB_CI_TESTS) || status=1; \
	$(COV_REPORT) --out $(COV_BUILD)/report $(COV_DATA) || status=1; \
	exit $$status

# A test without data, a truncated data file and a target above the
# figure must each fail the report.
coverage-planted:
	@test -s $(COV_BUILD)/run/smoke/coverage.dat || { echo "coverage-planted: run make coverage first"; exit 1; }
	@rm -rf $(COV_BUILD)/planted && mkdir -p $(COV_BUILD)/planted
	head -c 20000 $(COV_BUILD)/run/smoke/coverage.dat > $(COV_BUILD)/planted/truncated.dat
	@planted() { \
	    if $(COV_REPORT) --out $(COV_BUILD)/planted/report "$${@:2}" > $(COV_BUILD)/planted/log 2>&1; then \
	        echo "coverage-planted: $$1 passed the report"; exit 1; fi; \
	    grep -q "coverage: FAIL: $$1" $(COV_BUILD)/planted/log || { tail -3 $(COV_BUILD)/planted/log; exit 1; }; \
	    echo "coverage-planted: caught, $$(tail -1 $(COV_BUILD)/planted/log)"; }; \
	planted "coverage data missing" $(COV_DATA) $(COV_BUILD)/planted/absent/coverage.dat; \
	planted ".*unparsable line" $(COV_BUILD)/planted/truncated.dat; \
	planted "RTL line coverage" --target 99.9 $(COV_DATA)

# ============================================================================
# Four-state run under Icarus
# ============================================================================
ICARUS_BUILD  := $(REL_BUILD)/icarus
ICARUS_PRIMS  ?= $(sort $(wildcard tb/primitives/*.sv))
ICARUS_CYCLES ?= 4096

icarus-4state:
	tb/icarus/run_4state.sh $(ICARUS_BUILD)/run $(TB_FILELIST) $(ICARUS_CYCLES) $(ICARUS_PRIMS)

# trig_out left undriven in a copy of the top level must be reported
ICARUS_PLANTED := $(ICARUS_BUILD)/planted

icarus-4state-planted:
	@rm -rf $(ICARUS_PLANTED) && mkdir -p $(ICARUS_PLANTED)
	sed -e '/assign *trig_out/d' -e 's/\.trig_out *(trig_out)/.trig_out ()/' rtl/shell/alavus_top.sv \
	  > $(ICARUS_PLANTED)/alavus_top.sv
	@! cmp -s rtl/shell/alavus_top.sv $(ICARUS_PLANTED)/alavus_top.sv \
	  || { echo "icarus-4state-planted: no driver of trig_out found to remove"; exit 1; }
	sed 's#^rtl/shell/alavus_top.sv$$#$(ICARUS_PLANTED)/alavus_top.sv#' $(TB_FILELIST) > $(ICARUS_PLANTED)/filelist.f
	@if tb/icarus/run_4state.sh $(ICARUS_PLANTED)/run $(ICARUS_PLANTED)/filelist.f 512 $(ICARUS_PRIMS) \
	      > $(ICARUS_PLANTED)/log 2>&1; then \
	    echo "icarus-4state-planted: passed with trig_out undriven"; exit 1; fi
	@grep -m1 "trig_out has an unknown bit" $(ICARUS_PLANTED)/run/run.log \
	  || { tail -5 $(ICARUS_PLANTED)/log; echo "icarus-4state-planted: undriven trig_out not reported"; exit 1; }
	@echo "icarus-4state-planted: undriven trig_out caught"

# ============================================================================
# Netlist smoke test
# ============================================================================
# The netlist comes from the synthesis script of flow.mk, with only its
# output folder changed, and gets the same reset edit as the netlist that
# make pnr places before it is written as Verilog. Yosys' ECP5 models are
# read where they are installed; NO_INCLUDES keeps cells_sim.v from reading
# its flip-flop and I/O wrappers twice.
NETLIST_BUILD  := $(REL_BUILD)/netlist
NETLIST        := $(NETLIST_BUILD)/alavus_netlist.v
NETLIST_SIM    := $(NETLIST_BUILD)/obj/tb_top
NETLIST_WALL   ?= 14400
YOSYS_SHARE    := $(shell yosys-config --datdir 2>/dev/null)
NETLIST_SCRIPT  = $(subst $(FLOW)/,$(NETLIST_BUILD)/,$(SYNTH_SCRIPT))
NETLIST_TAG     = "$$(yosys -V)" --tag "$(NETLIST_SCRIPT)" --tag "clock enable $(CLOCK_ENABLE)" \
                  --tag "replicate $(REPLICATE)"

netlist-synth:
	@test -d "$(YOSYS_SHARE)/ecp5" || { echo "netlist-synth: yosys share folder not found"; exit 1; }
	@mkdir -p $(NETLIST_BUILD)
	$(call build_id_files,$(NETLIST_BUILD))
	@if $(STAGE) check $(NETLIST_BUILD)/synth.hash --out $(NETLIST) --tag $(NETLIST_TAG) $(SYNTH_INPUTS); then \
	    echo "netlist-synth: inputs unchanged, keeping $(NETLIST)"; \
	else \
	    rm -f $(NETLIST_BUILD)/synth.hash $(NETLIST) && \
	    echo "yosys: synthesis script of make synth, log in $(NETLIST_BUILD)/synth.log" && \
	    yosys -q -l $(NETLIST_BUILD)/synth.log -p "$(NETLIST_SCRIPT)" && \
	    $(PYTHON) scripts/absorb_lsr_inverters.py $(NETLIST_BUILD)/alavus.json && \
	    { [ "$(CLOCK_ENABLE)" != 1 ] || $(PYTHON) scripts/clock_enable_edit.py $(NETLIST_BUILD)/alavus.json; } && \
	    { [ "$(REPLICATE)" != 1 ] || $(PYTHON) scripts/replicate_edit.py edit $(NETLIST_BUILD)/alavus.json \
	          --out $(NETLIST_BUILD)/alavus.json; } && \
	    yosys -q -p "read_json $(NETLIST_BUILD)/alavus.json; write_verilog -noattr $(NETLIST)" && \
	    $(STAGE) write $(NETLIST_BUILD)/synth.hash --tag $(NETLIST_TAG) $(SYNTH_INPUTS); \
	fi

NETLIST_TB = $(TB_MODELS) $(TB_HOST) $(TB_TOP) tb/netlist/tb_netlist_probe.sv \
             $(NETLIST_BUILD)/probe_bind.sv

# $(1) object folder, $(2) netlist. Any duplicate module other than the
# waived blackbox declarations fails the build, because Verilator would
# silently keep the first one. A call that finds the model up to date keeps
# the log of the build that made it.
define netlist_verilate
	$(TB_VERILATOR) --binary --timing -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_top \
	  +define+NO_INCLUDES +define+TB_NETLIST -I$(YOSYS_SHARE)/ecp5 -Mdir $(1) -o tb_top -j $(TB_JOBS) \
	  $(NETLIST_BUILD)/models.vlt $$(cat $(NETLIST_BUILD)/models.f) $(NETLIST_TB) $(2) \
	  > $(1).new.log 2>&1 || { grep -E "%Error" $(1).new.log | head -20; exit 1; }
	@if grep -q "sources in 0 modules" $(1).new.log; then \
	    rm $(1).new.log; echo "netlist: $(1) up to date"; else mv $(1).new.log $(1).log; fi
	@! grep -E "%Warning-MODDUP" $(1).log || { echo "netlist: duplicate module definitions"; exit 1; }
endef

netlist-build: netlist-synth
	$(PYTHON) scripts/netlist_prepare.py --mode netlist --netlist $(NETLIST) \
	  --yosys-ecp5 $(YOSYS_SHARE)/ecp5 --simcells $(YOSYS_SHARE)/simcells.v --out $(NETLIST_BUILD)
	$(call netlist_verilate,$(NETLIST_BUILD)/obj,$(NETLIST))

# The probe is first bound into the RTL on both tests, where the rebuilt
# presence is compared with the core's own bits and the capture latency
# must hold on every pair. The RTL run of smoke-units writes the streams
# its trace capture was compared with, and the netlist run compares its own
# capture with them.
NETLIST_REF     = $(NETLIST_BUILD)/reference
NETLIST_TESTS   = smoke smoke-units smoke-relock bringup-smoke
NETLIST_RECORD  = $(NETLIST_REF)/streams.txt
NETLIST_PROBE_OK = netlist probe against the RTL: [1-9][0-9]* presence samples, latency pairs( [1-9][0-9]*){4}, 0 mismatches

netlist-reference:
	$(PYTHON) scripts/netlist_prepare.py --mode rtl --out $(NETLIST_REF)
	rm -f $(NETLIST_RECORD)
	-$(MAKE) --no-print-directory -k -j 2 TB_BUILD=$(NETLIST_REF) TB_WALL=1800 \
	  TB_TOP="$(TB_TOP) tb/netlist/tb_netlist_probe.sv $(NETLIST_REF)/probe_bind.sv" \
	  TB_TRACE_RECORD=+trace_record_out=$(NETLIST_RECORD) $(addprefix tb-,$(NETLIST_TESTS))
	@tb/summary.sh $(NETLIST_REF)/run $(NETLIST_TESTS)
	@for test in $(NETLIST_TESTS); do \
	    grep -E "$(NETLIST_PROBE_OK)" $(NETLIST_REF)/run/$$test/sim.log \
	      || { echo "netlist-reference: rebuilt signals differ from the RTL in $$test"; exit 1; }; \
	done
	@test -s $(NETLIST_RECORD) || { echo "netlist-reference: no recorded streams written"; exit 1; }
	$(RELOCK_FACTS) $(NETLIST_REF)/run/smoke-relock/sim.log

# Besides the testbench's own checks, smoke-units must show the estimate
# applied, the capture read back in full against the recorded streams, and
# an lms release onto a capture write.
NETLIST_UNITS_OK = "stream words of the RTL run loaded" \
                   "first capture write in core cycle 1$$" \
                   "host: trace post0: 10 streams, held 102, 1020 words compared, first difference at -1"

# smoke-relock must show the RX error, all four branches in bypass within
# the specification's 16 samples of it and out again within its relock
# bound of D + 167 samples, with D read from each branch of the run.
RELOCK_FACTS = $(PYTHON) scripts/relock_facts.py --group RX --branches 0123 --window 16 --bound 167

netlist-smoke: netlist-reference netlist-build
	-$(MAKE) --no-print-directory -k -j 2 TB_BUILD=$(NETLIST_BUILD) TB_SIM=$(NETLIST_SIM) \
	  TB_WALL=$(NETLIST_WALL) TB_TRACE_RECORD=+trace_record=$(NETLIST_RECORD) $(addprefix tb-,$(NETLIST_TESTS))
	@tb/summary.sh $(NETLIST_BUILD)/run $(NETLIST_TESTS)
	@for test in $(NETLIST_TESTS); do \
	    grep -E "^tb: latency checked [1-9][0-9]* [1-9][0-9]* [1-9][0-9]* [1-9][0-9]*," \
	      $(NETLIST_BUILD)/run/$$test/sim.log || { echo "netlist-smoke: latency not measured in $$test"; exit 1; }; \
	done
	@for fact in $(NETLIST_UNITS_OK); do \
	    grep -E "$$fact" $(NETLIST_BUILD)/run/smoke-units/sim.log \
	      || { echo "netlist-smoke: smoke-units has no line matching '$$fact'"; exit 1; }; \
	done
	$(RELOCK_FACTS) $(NETLIST_BUILD)/run/smoke-relock/sim.log
	@grep -h "walltime" $(addsuffix /sim.log,$(addprefix $(NETLIST_BUILD)/run/,$(NETLIST_TESTS)))

# The latency assertion must fire on the netlist when told to expect 47
# cycles, and the model comparison must fail on a copy of the netlist with
# the LUT in front of one residual register bit inverted. Both runs stop at
# sample 2700, once every branch has had an LMS window (the testbench needs
# a latency check on each), with the end-of-run presence rule off. The
# trace readout of smoke-units must fail on a copy with the LUT in front of
# one bit of the capture's FIFO word inverted, which nothing else reads.
NETLIST_PLANTED := $(NETLIST_BUILD)/planted
NETLIST_SHORT    = $(NETLIST_BUILD)/cases/short
NETLIST_QUICK    = $(NETLIST_WALL) $(NETLIST_SHORT)/config.script $(TB_START) -- \
                   +timeout_us=600 +samples=2700 +final_present=0
NETLIST_EST      = $(NETLIST_BUILD)/cases/est_base
TRACE_PLANTED    = $(NETLIST_PLANTED)/trace

# smoke-relock must fail on a netlist copy whose RX port never flags a CRC
# error (the LUT in front of ev_crc set to a constant 0). The port still
# retrains, because synthesis keeps the retrain decision on a copy of the
# CRC result that has no name, so the run fails on its read of the RX CRC
# error count. The relock bound must fire on the netlist when cut to
# D + 116, and the relock facts must fail on the log of the smoke test,
# which has no relock.
RELOCK_PLANTED   = $(NETLIST_PLANTED)/relock
RELOCK_NET       = links.rx_group[2].port.group.ev_crc
RELOCK_RUN       = $(NETLIST_WALL) $(NETLIST_SHORT)/config.script $(TB_START) $(TB_RELOCK_SCRIPT) -- \
                   $(TB_RELOCK_ARGS)

netlist-smoke-planted: netlist-build
	@test -s $(NETLIST_RECORD) || { echo "netlist-smoke-planted: run make netlist-smoke first"; exit 1; }
	@rm -rf $(NETLIST_PLANTED)/latency_47 $(NETLIST_PLANTED)/residual_lut $(TRACE_PLANTED)/run
	$(MAKE) --no-print-directory TB_BUILD=$(NETLIST_BUILD) $(NETLIST_SHORT)/config.script $(NETLIST_EST)/config.script
	@if tb/run_test.sh latency_47 $(NETLIST_SIM) $(NETLIST_SHORT) $(NETLIST_PLANTED)/latency_47 \
	      $(NETLIST_QUICK) +latency=47; then \
	    echo "netlist-smoke-planted: passed while expecting 47 cycles"; exit 1; fi
	@grep -m1 "cycles after its u, 47 expected" $(NETLIST_PLANTED)/latency_47/sim.log \
	  || { echo "netlist-smoke-planted: latency assertion did not fire"; exit 1; }
	$(PYTHON) scripts/netlist_plant.py $(NETLIST) $(NETLIST_PLANTED)/alavus_netlist.v
	$(call netlist_verilate,$(NETLIST_PLANTED)/obj,$(NETLIST_PLANTED)/alavus_netlist.v)
	@if tb/run_test.sh residual_lut $(NETLIST_PLANTED)/obj/tb_top $(NETLIST_SHORT) \
	      $(NETLIST_PLANTED)/residual_lut $(NETLIST_QUICK); then \
	    echo "netlist-smoke-planted: passed with an inverted residual LUT"; exit 1; fi
	@grep -m1 "model.check.*mismatch" $(NETLIST_PLANTED)/residual_lut/result.txt \
	  || { echo "netlist-smoke-planted: inverted LUT not caught by the model comparison"; exit 1; }
	@mkdir -p $(TRACE_PLANTED)
	$(PYTHON) scripts/netlist_plant.py --net trace.unit.capture.push_data $(NETLIST) $(TRACE_PLANTED)/alavus_netlist.v
	$(call netlist_verilate,$(TRACE_PLANTED)/obj,$(TRACE_PLANTED)/alavus_netlist.v)
	@if tb/run_test.sh trace_lut $(TRACE_PLANTED)/obj/tb_top $(NETLIST_EST) $(TRACE_PLANTED)/run $(NETLIST_WALL) \
	      $(NETLIST_EST)/config.script $(NETLIST_EST)/start.script $(TB_UNITS_SCRIPT) -- \
	      $(TB_UNITS_ARGS) +trace_record=$(NETLIST_RECORD); then \
	    echo "netlist-smoke-planted: smoke-units passed with an inverted trace LUT"; exit 1; fi
	@grep -m1 -E "trace post0 .* failed: word [0-9]+ at" $(TRACE_PLANTED)/run/sim.log \
	  || { echo "netlist-smoke-planted: inverted trace LUT not caught by the readout compare"; exit 1; }
	@rm -rf $(NETLIST_PLANTED)/relock_bound $(RELOCK_PLANTED)/run
	@if tb/run_test.sh relock_bound $(NETLIST_SIM) $(NETLIST_SHORT) $(NETLIST_PLANTED)/relock_bound \
	      $(RELOCK_RUN) +relock_lead=100; then \
	    echo "netlist-smoke-planted: smoke-relock passed a bound of D + 116"; exit 1; fi
	@grep -m1 -E "TB ERROR.*branch [0-3]: left bypass [0-9]+ samples after the RX far-end event" \
	    $(NETLIST_PLANTED)/relock_bound/sim.log \
	  || { echo "netlist-smoke-planted: relock bound not checked on the netlist"; exit 1; }
	@test -s $(NETLIST_BUILD)/run/smoke/sim.log || { echo "netlist-smoke-planted: run make netlist-smoke first"; exit 1; }
	@if $(RELOCK_FACTS) $(NETLIST_BUILD)/run/smoke/sim.log; then \
	    echo "netlist-smoke-planted: relock facts found in the smoke test"; exit 1; fi
	@mkdir -p $(RELOCK_PLANTED)
	$(PYTHON) scripts/netlist_plant.py --net '$(RELOCK_NET)' --init 0000 $(NETLIST) $(RELOCK_PLANTED)/alavus_netlist.v
	$(call netlist_verilate,$(RELOCK_PLANTED)/obj,$(RELOCK_PLANTED)/alavus_netlist.v)
	@if tb/run_test.sh relock_crc $(RELOCK_PLANTED)/obj/tb_top $(NETLIST_SHORT) $(RELOCK_PLANTED)/run $(RELOCK_RUN); then \
	    echo "netlist-smoke-planted: smoke-relock passed with the RX CRC error flag stuck at 0"; exit 1; fi
	@grep -m1 -E "TB ERROR.*script line 'R 0014 00010001' failed: read 00010000" $(RELOCK_PLANTED)/run/sim.log \
	  || { echo "netlist-smoke-planted: stuck CRC error flag not caught by the error count read"; exit 1; }
	@if $(RELOCK_FACTS) $(RELOCK_PLANTED)/run/sim.log; then \
	    echo "netlist-smoke-planted: relock facts passed with the RX CRC error flag stuck at 0"; exit 1; fi
	@rm -rf $(NETLIST_PLANTED)/bringup_clean
	@if tb/run_test.sh bringup_clean $(NETLIST_SIM) $(NETLIST_SHORT) $(NETLIST_PLANTED)/bringup_clean \
	      $(NETLIST_WALL) $(NETLIST_SHORT)/config.script $(TB_START) $(TB_CASES)/tb_bringup_smoke.script -- \
	      $(TB_BRINGUP_SMOKE_ARGS); then \
	    echo "netlist-smoke-planted: bringup-smoke passed without its board and far-end faults"; exit 1; fi
	@grep -m1 "script line '#! wait 00A4 00000006 0000001f 300' failed" $(NETLIST_PLANTED)/bringup_clean/sim.log \
	  || { echo "netlist-smoke-planted: memory test passed on a clean board"; exit 1; }
	@grep -m1 "script line 'R 0065 00000000 00080000' failed" $(NETLIST_PLANTED)/bringup_clean/sim.log \
	  || { echo "netlist-smoke-planted: lane 5 not seen locked without its fault"; exit 1; }
	@echo "netlist-smoke-planted: all seven planted faults caught"
