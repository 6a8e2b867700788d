# ----------------------------------------------------------------------------
# tb.mk : top-level testbench, far-end models and primitive checks
# ----------------------------------------------------------------------------

TB_BUILD     := $(BUILD)/tb
TB_VERILATOR ?= verilator
TB_JOBS      ?= 12

# Wall-clock guard of each top-level test. In make test beside fifteen
# other jobs the estimator tests took up to 842 s and the replay capture,
# 699 s on its own, passed 900 s, so the guard is twice that.
TB_WALL      ?= 1800
TB_PRIMS     := $(sort $(wildcard tb/primitives/*.sv))
TB_MODELS    := tb/models/tb_link_pkg.sv tb/models/tb_trace_pkg.sv tb/models/tb_bringup_pkg.sv tb/models/far_tx.sv tb/models/far_rx.sv \
                tb/models/sdram_model.sv tb/models/sdram_board.sv
TB_HOST      := tb/models/ft245_host.sv
TB_TOP       := tb/top/tb_probes.sv tb/top/tb_est_bound.sv tb/top/tb_top.sv
TB_FILELIST  := scripts/filelist_sim.f
TB_SIM       := $(TB_BUILD)/top/obj/tb_top
TB_CASES     := tests/cases

# cases are generated again when the model changes
TB_MODEL_SOURCES := $(wildcard model/*.py)

.PHONY: tb tb-long tb-build tb-prim tb-link tb-sdram tb-eye tb-cex

# ============================================================================
# Primitive models and far-end models on their own
# ============================================================================
tb-prim:
	@mkdir -p $(TB_BUILD)/prim
	$(TB_VERILATOR) --binary --timing -O2 -Wno-fatal --top-module prim_selftest \
	  -Mdir $(TB_BUILD)/prim/obj -o prim_selftest \
	  $(abspath $(TB_PRIMS)) $(abspath tb/selftest/prim_selftest.sv) > $(TB_BUILD)/prim/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/prim/build.log; exit 1; }
	timeout 120 $(TB_BUILD)/prim/obj/prim_selftest | tee $(TB_BUILD)/prim/run.log
	grep -q "PRIM SELFTEST PASSED" $(TB_BUILD)/prim/run.log
	! timeout 120 $(TB_BUILD)/prim/obj/prim_selftest +pll_bad_step > $(TB_BUILD)/prim/bad_step.log 2>&1
	grep -q "PHASESEL or PHASEDIR changed 1000 ps before the PHASESTEP fall" $(TB_BUILD)/prim/bad_step.log
	@echo "tb-prim: PLL step with a late select caught"

# SDRAM board and model: read window at every PLL step against
# tb/models/sdram_window.py, and each board fault caught
tb-sdram:
	@mkdir -p $(TB_BUILD)/sdram
	$(TB_VERILATOR) --binary --timing -O2 -Wno-fatal --top-module sdram_selftest \
	  -Mdir $(TB_BUILD)/sdram/obj -o sdram_selftest \
	  $(abspath tb/models/sdram_model.sv tb/models/sdram_board.sv tb/selftest/sdram_selftest.sv) \
	  > $(TB_BUILD)/sdram/build.log 2>&1 || { tail -30 $(TB_BUILD)/sdram/build.log; exit 1; }
	$(PYTHON) tb/selftest/sdram_window_check.py $(TB_BUILD)/sdram/obj/sdram_selftest | tee $(TB_BUILD)/sdram/run.log
	grep -q "SDRAM WINDOW CHECK PASSED" $(TB_BUILD)/sdram/run.log

# far-end lane patterns scanned over DELAYF taps: every lane's clean taps
# against tb/models/link_eye.py, stuck and swapped lanes, one bit error
tb-eye:
	@mkdir -p $(TB_BUILD)/eye
	printf '00000000 00000000 00000000 00000000 00000000 00000000 00000000 00000000\n' > $(TB_BUILD)/eye/tx.hex
	$(TB_VERILATOR) --binary --timing -O2 -Wno-fatal --top-module link_eye_selftest \
	  -Mdir $(TB_BUILD)/eye/obj -o link_eye_selftest \
	  $(abspath $(TB_PRIMS) tb/models/tb_link_pkg.sv tb/models/far_tx.sv tb/selftest/link_eye_selftest.sv) \
	  > $(TB_BUILD)/eye/build.log 2>&1 || { tail -30 $(TB_BUILD)/eye/build.log; exit 1; }
	$(PYTHON) tb/selftest/link_eye_check.py $(TB_BUILD)/eye/obj/link_eye_selftest $(TB_BUILD)/eye/tx.hex \
	  | tee $(TB_BUILD)/eye/run.log
	grep -q "LINK EYE CHECK PASSED" $(TB_BUILD)/eye/run.log

TB_LINK_SKEW := +txa_skew_bits=0,1,2,3,0,1,2,3 +txa_skew_frac=0,0,0,0,0,0,0,0 +txa_clk_skew=0

# The far end resumes at the core index after its start-up burst, about
# index 136 here, so the loopback is checked from 140.

tb-link:
	@mkdir -p $(TB_BUILD)/link/clean $(TB_BUILD)/link/errors
	$(PYTHON) tb/selftest/random_case.py --samples 4000 --out $(TB_BUILD)/link/case
	$(TB_VERILATOR) --binary --timing -O2 -Wno-fatal --top-module link_selftest \
	  -Mdir $(TB_BUILD)/link/obj -o link_selftest \
	  $(abspath $(TB_MODELS) tb/selftest/link_selftest.sv) > $(TB_BUILD)/link/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/link/build.log; exit 1; }
	timeout 120 $(TB_BUILD)/link/obj/link_selftest +tx_hex=$(TB_BUILD)/link/case/tx.hex \
	  +rx_hex=$(TB_BUILD)/link/case/rx.hex +out_dir=$(TB_BUILD)/link/clean +samples=3000 \
	  $(TB_LINK_SKEW) > $(TB_BUILD)/link/clean.log
	grep -q "LINK SELFTEST PASSED" $(TB_BUILD)/link/clean.log
	$(PYTHON) tb/selftest/check_loopback.py $(TB_BUILD)/link/case $(TB_BUILD)/link/clean 140 2900
	timeout 120 $(TB_BUILD)/link/obj/link_selftest +tx_hex=$(TB_BUILD)/link/case/tx.hex \
	  +rx_hex=$(TB_BUILD)/link/case/rx.hex +out_dir=$(TB_BUILD)/link/errors +samples=3000 \
	  $(TB_LINK_SKEW) +inject=$(TB_CASES)/tb_link_errors.inject +expect_crc_errors=3 \
	  +min_data=1400 > $(TB_BUILD)/link/errors.log
	grep -q "LINK SELFTEST PASSED" $(TB_BUILD)/link/errors.log
	$(PYTHON) tb/selftest/check_loopback.py $(TB_BUILD)/link/case $(TB_BUILD)/link/errors 140 2900 6

# ============================================================================
# Top level build
# ============================================================================
# The file list comes from the shell; a missing list fails the build.
TB_RTL = $(shell cat $(TB_FILELIST) 2>/dev/null)

tb-build: $(TB_SIM)

# The testbench carries the build ID that make synth gives the same
# sources, from the same digest of the FPGA file list.
TB_BUILD_ID := $(TB_BUILD)/build_id.txt

$(TB_BUILD_ID): $(SYNTH_SOURCES)
	@mkdir -p $(TB_BUILD)
	$(STAGE) id $@ $(SYNTH_SOURCES)

$(TB_SIM): $(TB_PRIMS) $(TB_MODELS) $(TB_HOST) $(TB_TOP) $(TB_FILELIST) $(TB_RTL) $(TB_BUILD_ID)
	@test -s $(TB_FILELIST) || { echo "tb: $(TB_FILELIST) missing"; exit 1; }
	@mkdir -p $(TB_BUILD)/top
	$(TB_VERILATOR) --binary --timing -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_top \
	  -GBUILD_ID=$$((0x$$(cat $(TB_BUILD_ID)))) \
	  -Mdir $(TB_BUILD)/top/obj -o tb_top -j $(TB_JOBS) \
	  $(TB_PRIMS) $(TB_MODELS) $(TB_HOST) $(TB_RTL) $(TB_TOP) > $(TB_BUILD)/top/build.log 2>&1 \
	  || { grep -E "%Error" $(TB_BUILD)/top/build.log | head -20; exit 1; }

# ============================================================================
# Cases from the model
# ============================================================================
# config.script is the scenario's configuration with its LMS commands,
# everything before it starts the branches; the tests add their own
# commands to it.
$(TB_BUILD)/cases/short/config.script: $(TB_MODEL_SOURCES)
	$(PYTHON) -m model.gen_case --scenario ci_short --samples 5120 --out $(TB_BUILD)/cases/short
	grep -q '^# start every branch' $(TB_BUILD)/cases/short/setup.script
	sed '/^# start every branch/,$$d' $(TB_BUILD)/cases/short/setup.script > $@

$(TB_BUILD)/cases/long/config.script: $(TB_MODEL_SOURCES)
	$(PYTHON) -m model.gen_case --scenario ci_short --samples 16384 --out $(TB_BUILD)/cases/long
	grep -q '^# start every branch' $(TB_BUILD)/cases/long/setup.script
	sed '/^# start every branch/,$$d' $(TB_BUILD)/cases/long/setup.script > $@

# ============================================================================
# Tests
# ============================================================================
# $(1) name, $(2) case, $(3) script parts, $(4) plusargs, $(5) facts from
# the model comparison (regexes separated by ;)
define tb_test
.PHONY: tb-$(1)
tb-$(1): $(TB_SIM) $(TB_BUILD)/cases/$(2)/config.script
	TB_EXPECT='$(5)' tb/run_test.sh $(1) $(TB_SIM) $(TB_BUILD)/cases/$(2) $(TB_BUILD)/run/$(1) \
	  $(TB_WALL) $(3) -- $(4)
endef

TB_CONFIG_SHORT := $(TB_BUILD)/cases/short/config.script
TB_CONFIG_LONG  := $(TB_BUILD)/cases/long/config.script
TB_START        := $(TB_CASES)/tb_start.script
TB_RUN          := +timeout_us=1200

$(eval $(call tb_test,smoke,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_smoke.script,\
  $(TB_RUN) +samples=3700,))
$(eval $(call tb_test,r1,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_r1.script,\
  $(TB_RUN) +samples=3750,branch 0: .*LMS blocks applied [1-9];branch 1: .*discarded [1-9]))
$(eval $(call tb_test,r2,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_r2.script,\
  $(TB_RUN) +samples=3900,))
$(eval $(call tb_test,r3,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_r3.script,\
  $(TB_RUN) +samples=4080 +inject=$(TB_CASES)/tb_r3.inject +relock_checks=14,))
$(eval $(call tb_test,r5,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_r5.script,\
  $(TB_RUN) +samples=4000 +expect_late=50 +txa_ppm=50 +txb_ppm=-50 +rx_ppm=-20 \
  +txa_wander_ppm=20 +txb_wander_ppm=15 +rx_wander_ppm=25 +ref_ppm=15 +usb_ppm=45 \
  +usb_jitter_ps=600,))
$(eval $(call tb_test,r6,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_r6.script,\
  $(TB_RUN) +samples=4080 +inject=$(TB_CASES)/tb_r6.inject,branch 2: .*discarded [1-9];branch 3: .*discarded [1-9]))
# a clock stop and a header CRC-8 error on TXA and on TXB with RX up; the
# residual of the group's branches must be the receive sample throughout
TB_OUTAGE_ARGS := $(TB_RUN) +samples=3150 +inject=$(TB_CASES)/tb_tx_outage.inject +tx_outages=2,2 \
                  +relock=f +relock_checks=8

$(eval $(call tb_test,tx_outage,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_tx_outage.script,\
  $(TB_OUTAGE_ARGS),))
$(eval $(call tb_test,reset_lms,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_reset_lms.script,\
  $(TB_RUN) +samples=4000,branch 2: .*discarded [1-9]))
# one RX idle CRC error and the relock of all four branches, for the netlist
# smoke test (outside the CI list, tb-r3 covers the same kind of error)
TB_RELOCK_SCRIPT := $(TB_CASES)/tb_smoke_relock.script
TB_RELOCK_ARGS   := $(TB_RUN) +samples=3050 +inject=$(TB_CASES)/tb_smoke_relock.inject +relock=f \
                    +relock_checks=4

$(eval $(call tb_test,smoke-relock,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_RELOCK_SCRIPT),$(TB_RELOCK_ARGS),))

# relock times each test must measure (+relock_checks), one per branch
# that loses its samples
TB_RELOCKS_txa := 2
TB_RELOCKS_txb := 2
TB_RELOCKS_rx  := 4
$(foreach g,txa txb rx,$(eval $(call tb_test,reset_$(g),short,\
  $(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_reset_$(g).script,$(TB_RUN) +samples=4650 \
  +relock_checks=$(TB_RELOCKS_$(g)),)))
$(eval $(call tb_test,reset_usb,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_reset_usb.script,\
  $(TB_RUN) +samples=3450 +usb_resets=2 +exact_requests=1,))
$(eval $(call tb_test,kept_epoch,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_kept_epoch.script,\
  $(TB_RUN) +samples=4050 +inject=$(TB_CASES)/tb_kept_epoch.inject +steady=c +kept_epoch=0 \
  +relock_checks=2,))
$(eval $(call tb_test,reset_out,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_reset_out.script,\
  $(TB_RUN) +samples=4650 +out_gaps=1 +expect_out_crc=-1 +relock_checks=4,))
# link-domain resets swept around the RX port reaching up, on RX itself
# and on OUT, four relock times in each of 26 cases
$(eval $(call tb_test,reset_sweep,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_reset_sweep.script,\
  +timeout_us=4000 +samples=2000 +final_present=128 +relock_checks=104 +kept_epoch=2 +out_gaps=1 \
  +expect_out_crc=-1,))
# identification registers before the configuration, BUILD_ID against a
# digest of the sources made apart from the testbench's own
TB_IDENT_SCRIPT := $(TB_BUILD)/cases/ident/build_id.script

$(TB_IDENT_SCRIPT): $(SYNTH_SOURCES)
	@mkdir -p $(dir $@)
	id=$$($(STAGE) id - $(SYNTH_SOURCES)) && printf 'R 0006 %s\n' $$id > $@

tb-ident: $(TB_IDENT_SCRIPT)
$(eval $(call tb_test,ident,short,$(TB_CASES)/tb_ident.script $(TB_IDENT_SCRIPT) $(TB_CONFIG_SHORT) \
  $(TB_START),$(TB_RUN) +samples=2000,))
$(eval $(call tb_test,reset_core,short,$(TB_CONFIG_SHORT) $(TB_START) \
  $(TB_CASES)/tb_reset_core_a.script $(TB_CASES)/tb_reset_core_b.script $(TB_CONFIG_SHORT) \
  $(TB_START) $(TB_CASES)/tb_reset_core_c.script,+timeout_us=1800 +samples=3300,))

# ============================================================================
# Directed cases of the specification
# ============================================================================
TB_LMS_OFF := $(TB_CASES)/tb_lms_off.script

$(eval $(call tb_test,r8,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_r8.script,\
  +timeout_us=2400 +samples=12750 +inject=$(TB_CASES)/tb_r8.inject +steady=c +relock=3 \
  +relock_checks=2,))
$(eval $(call tb_test,c2,short,$(TB_CONFIG_SHORT) $(TB_LMS_OFF) $(TB_START) $(TB_CASES)/tb_c2.script,\
  $(TB_RUN) +samples=3750 +expect_late=none,))
$(eval $(call tb_test,c4,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_c4.script,\
  $(TB_RUN) +samples=3750 +expect_late=none,))
$(eval $(call tb_test,late,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_late.script,\
  $(TB_RUN) +samples=3400 +expect_late=76,))
$(eval $(call tb_test,bank-refused,short,$(TB_CONFIG_SHORT) $(TB_LMS_OFF) $(TB_START) \
  $(TB_CASES)/tb_bank_refused.script,$(TB_RUN) +samples=3400,))
$(eval $(call tb_test,lms-staged,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lms_staged.script,\
  $(TB_RUN) +samples=4160 +expect_late=none,))

# estimates: the result lands 16,384 samples after the grant
$(TB_BUILD)/cases/est/config.script: $(TB_MODEL_SOURCES)
	$(PYTHON) -m model.gen_case --scenario ci_short --samples 21504 --out $(TB_BUILD)/cases/est
	grep -q '^# start every branch' $(TB_BUILD)/cases/est/setup.script
	sed '/^# start every branch/,$$d' $(TB_BUILD)/cases/est/setup.script > $@

$(eval $(call tb_test,est,est,$(TB_BUILD)/cases/est/config.script $(TB_START) $(TB_CASES)/tb_est.script,\
  +timeout_us=3600 +samples=18900 +expect_late=none +inject=$(TB_CASES)/tb_est.inject,branch 0: estimate \
  host granted 2000 ended 18384 applied delay 52 lag 11))
$(eval $(call tb_test,est_relock,est,$(TB_BUILD)/cases/est/config.script $(TB_START) \
  $(TB_CASES)/tb_est_relock.script,+timeout_us=4000 +samples=21000 +expect_late=none \
  +inject=$(TB_CASES)/tb_est_relock.inject,branch 0: estimate relock granted [0-9]+ ended [0-9]+ applied delay 52))

TB_CI_TESTS := smoke ident r1 r2 r3 r5 r6 tx_outage reset_core reset_lms reset_txa reset_txb reset_rx reset_out \
  reset_usb kept_epoch reset_sweep r8 c2 c4 late bank-refused est est_relock lms-staged

# estimator and staged LMS command tests of mk/tb_est.mk
TB_CI_TESTS += est-c1 est-r9-low est-r9-high est-nopeak est-collide est-path est-path-202 lms-staged-log \
  est-cancel

# ============================================================================
# Counterexamples of the protocol model and full-length runs
# ============================================================================
TB_CEX := $(patsubst $(TB_CASES)/%.inject,%,$(sort $(wildcard $(TB_CASES)/cex_*.inject)))

# cases whose faults fall after start-up and cost samples
TB_RELOCKS_cex_credit_tail_loss   := 2
TB_RELOCKS_cex_data_before_echo   := 2
TB_RELOCKS_cex_epoch_alias        := 4
TB_RELOCKS_cex_far_end_lead       := 2
TB_RELOCKS_cex_old_epoch_data     := 4
TB_RELOCKS_cex_sent_kept          := 4
TB_RELOCKS_cex_training_edge_lost := 6

$(foreach c,$(TB_CEX),$(eval $(call tb_test,$(c),long,$(TB_CONFIG_LONG) $(TB_START) \
  $(TB_CASES)/tb_cex.script,+timeout_us=3200 +samples=16000 +inject=$(TB_CASES)/$(c).inject \
  +relock_checks=$(or $(TB_RELOCKS_$(c)),0),)))

$(eval $(call tb_test,scenario_long,long,$(TB_BUILD)/cases/long/setup.script,\
  +timeout_us=3200 +samples=16300,))
# every lane with its own fraction of a bit (slower: one time slot per lane)
TB_SKEW_LANES := +txa_skew_frac=100,350,600,850,1100,1350,1600,50 \
  +rx_skew_frac=1700,120,900,400,1300,600,200,1000 +txb_skew_frac=500,1500,250,1250,750,1750,0,1000

$(eval $(call tb_test,r3_long,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_r3.script,\
  +timeout_us=3200 +samples=16000 +inject=$(TB_CASES)/tb_r3.inject $(TB_SKEW_LANES),))

TB_LONG_TESTS := scenario_long r3_long

# the counterexamples run in CI too
TB_CI_TESTS += $(TB_CEX)

# ============================================================================
# Entry points
# ============================================================================
# Each target list runs in parallel, the longest first so that the short
# ones fill the slots at the end: the estimates by their sample count, then
# the counterexamples (each 125 to 190 s, the others below 105 s, in the
# run of runs/ci). The summary fails if any test failed or left no result.
# Every case is made before the tests start, because make starts a test
# whose case is still being written only after the tests behind it.
# make test empties TB_PARALLEL, so that the tests share its job slots.
TB_PARALLEL ?= -j $(TB_JOBS)
TB_CI_CASES := short long est est_base est_silent est_ends est_path est_path_202
TB_CI_SLOW  := est-nopeak est-path est-path-202 est_relock est-collide est-c1 est est-r9-low est-r9-high $(TB_CEX) \
               trace_events reset_core reset_sweep r8
TB_CI_ORDER  = $(filter $(TB_CI_TESTS),$(TB_CI_SLOW)) $(filter-out $(TB_CI_SLOW),$(TB_CI_TESTS))

.PHONY: tb-cases
tb-cases: $(foreach case,$(TB_CI_CASES),$(TB_BUILD)/cases/$(case)/config.script)

tb: tb-build tb-cases
	-$(MAKE) --no-print-directory -k $(TB_PARALLEL) $(addprefix tb-,$(TB_CI_ORDER))
	@tb/summary.sh $(TB_BUILD)/run $(TB_CI_TESTS)

tb-cex: tb-build $(TB_CONFIG_LONG)
	-$(MAKE) --no-print-directory -k -j $(TB_JOBS) $(addprefix tb-,$(TB_CEX))
	@tb/summary.sh $(TB_BUILD)/run $(TB_CEX)

tb-long: tb-build $(TB_CONFIG_LONG)
	-$(MAKE) --no-print-directory -k -j $(TB_JOBS) TB_WALL=1800 $(addprefix tb-,$(TB_LONG_TESTS))
	@tb/summary.sh $(TB_BUILD)/run $(TB_LONG_TESTS)

# Directed cases outside CI: windows that need no clipping, the capture's
# ending states, a lock loss during readout, and results that meet an LMS
# update or an EST_LAMBDA write, the longest first. The estimator cases run
# past 300 s on a loaded machine, so the wall limit is raised as for tb-long.
TB_GAP_TESTS := est-lms est-lambda est-window-first est-window-last trace_states trace_lock_read
TB_GAP_WALL  ?= 1800

.PHONY: tb-gaps
tb-gaps: tb-build
	-$(MAKE) --no-print-directory -k -j $(TB_JOBS) TB_WALL=$(TB_GAP_WALL) $(addprefix tb-,$(TB_GAP_TESTS))
	@tb/summary.sh $(TB_BUILD)/run $(TB_GAP_TESTS)

# ============================================================================
# Reset sweep: planted faults and a tightened bound
# ============================================================================
# Outside CI. Each check of the sweep, and the probe's second up period
# check, must fail on its bad input with its own message: the relock bound
# cut to D + 146 at offset 0, no lost echo where one is required, the
# reached flag held low (RX sweep at offset 2, OUT sweep, and TXA in the
# retrain before the echo), a prediction 10 ns late, and a sweep that
# cannot run its case.
TB_SWEEP_BAD_RUN = TB_EXPECT='' tb/run_test.sh sweep_bad_$(1) $(TB_SIM) $(TB_BUILD)/cases/short \
  $(TB_BUILD)/run/sweep_bad_$(1) $(TB_WALL) $(TB_CONFIG_SHORT) $(TB_START) $(2) -- +timeout_us=1200 $(3)

define tb_sweep_bad
.PHONY: tb-sweep-bad-$(1)
tb-sweep-bad-$(1): $(TB_SIM) $(TB_CONFIG_SHORT)
	! $(call TB_SWEEP_BAD_RUN,$(1),$(2),$(3))
	grep -q "$(strip $(4))" $(TB_BUILD)/run/sweep_bad_$(1)/sim.log
	@echo "tb-sweep-bad-$(1): caught"
endef

$(eval $(call tb_sweep_bad,bound,$(TB_CASES)/tb_sweep_rx_0.script,+samples=2000 +relock_lead=130,\
  TB ERROR.*left bypass .* after the RX link reset end))
$(eval $(call tb_sweep_bad,cover,$(TB_CASES)/tb_sweep_rx_2_lost.script,+samples=2000,\
  TB ERROR.*echo flag lost in 0 cases, the test needs 1))
$(eval $(call tb_sweep_bad,flag,$(TB_CASES)/tb_sweep_rx_2.script,+samples=2000 +reached_low=RX,\
  TB ERROR.*RX reset at offset 2 lost the echo flag))
$(eval $(call tb_sweep_bad,flag_out,$(TB_CASES)/tb_sweep_out_0.script,+samples=2000 +out_gaps=1 \
  +expect_out_crc=-1 +reached_low=RX,TB ERROR.*RX echo flag clear after the OUT reset))
$(eval $(call tb_sweep_bad,lead,$(TB_CASES)/tb_sweep_rx_near.script,+samples=2000 +sweep_bad_lead,\
  TB ERROR.*sweep: predicted up off by))
$(eval $(call tb_sweep_bad,early,$(TB_CASES)/tb_sweep_rx_early.script,+samples=2000,\
  TB ERROR.*sweep ran 0 of 1 cases))
$(eval $(call tb_sweep_bad,second_up,$(TB_CASES)/tb_kept_epoch.script,+samples=4050 \
  +inject=$(TB_CASES)/tb_kept_epoch.inject +reached_low=TXA,TB ERROR.*TXA: second up period in epoch))

TB_SWEEP_BAD := bound cover flag flag_out lead early second_up

.PHONY: tb-sweep-bad
tb-sweep-bad: $(addprefix tb-sweep-bad-,$(TB_SWEEP_BAD))
	@echo "tb-sweep-bad: $(words $(TB_SWEEP_BAD)) of $(words $(TB_SWEEP_BAD)) bad inputs caught"

# ============================================================================
# Trace capture
# ============================================================================
$(eval $(call tb_test,trace,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace.script,\
  +timeout_us=2400 +samples=9000,))
$(eval $(call tb_test,trace_events,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_events.script,\
  +timeout_us=2400 +samples=9000,))

$(eval $(call tb_test,trace_reset_sdram,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_reset_sdram.script,\
  +timeout_us=2400 +samples=6500,))
$(eval $(call tb_test,trace_reset_core,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_reset_core_a.script \
  $(TB_CASES)/tb_trace_reset_core_b.script $(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_reset_core_c.script,\
  +timeout_us=2400 +samples=3300,))
$(eval $(call tb_test,trace_button,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_button_a.script \
  $(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_button_b.script,+timeout_us=3200 +samples=3500 +out_gaps=1 +expect_out_crc=-1,))

TB_CI_TESTS += trace trace_events trace_reset_sdram trace_reset_core trace_button

# memory test, MT_PHASE and a short scan through the PLL model (outside CI);
# with a DQ bit stuck on the board the test must report a failure
$(eval $(call tb_test,memtest_smoke,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_memtest_smoke.script,\
  +timeout_us=2400 +samples=3600,))

.PHONY: tb-memtest_smoke-bad
tb-memtest_smoke-bad: $(TB_SIM) $(TB_CONFIG_LONG)
	! TB_EXPECT='' tb/run_test.sh memtest_smoke_bad $(TB_SIM) $(TB_BUILD)/cases/long $(TB_BUILD)/run/memtest_smoke_bad \
	  $(TB_WALL) $(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_memtest_smoke.script -- +timeout_us=2400 +samples=3600 \
	  +sdram_stuck_dq=5,1
	grep -q "R 00a4 00000002 0000ff3f -> 00000006" $(TB_BUILD)/run/memtest_smoke_bad/host.log
	@echo "tb-memtest_smoke-bad: stuck DQ bit reported by the memory test"

# Ten streams for more than one 64 ms refresh period (outside CI). A 64 MB
# buffer would take 0.27 s to wrap, so the run uses the 4 MB setting; the
# stimulus covers the whole run, and the recorded streams are kept for the
# last 120,000 samples.
TB_TRACE_LONG      := $(TB_BUILD)/cases/trace_long
TB_TRACE_LONG_WALL ?= 7200

$(TB_TRACE_LONG)/config.script: $(TB_MODEL_SOURCES)
	$(PYTHON) -m model.gen_case --scenario ci_short --samples 401408 --out $(TB_TRACE_LONG)
	sed '/^C /,$$d' $(TB_TRACE_LONG)/setup.script > $@

.PHONY: tb-trace_long
tb-trace_long: $(TB_SIM) $(TB_TRACE_LONG)/config.script
	TB_EXPECT='' tb/run_test.sh trace_long $(TB_SIM) $(TB_TRACE_LONG) $(TB_BUILD)/run/trace_long \
	  $(TB_TRACE_LONG_WALL) $(TB_TRACE_LONG)/config.script $(TB_START) $(TB_CASES)/tb_trace_long.script \
	  -- +timeout_us=70000 +samples=401000 +trace_keep=120000

TB_LONG_TESTS += trace_long

# Planted faults, outside CI: a wrong residual lag and a flipped SDRAM word
# must each fail the trace test, in the scoreboard and the readout compare.
TB_TRACE_BAD = TB_EXPECT='' tb/run_test.sh trace_bad_$(1) $(TB_SIM) $(TB_BUILD)/cases/long $(TB_BUILD)/run/trace_bad_$(1) \
  $(TB_WALL) $(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace.script -- +timeout_us=2400 +samples=9000 +trace_bad=$(1)

.PHONY: tb-trace-bad
tb-trace-bad: $(TB_SIM) $(TB_CONFIG_LONG)
	! $(call TB_TRACE_BAD,lag)
	grep -q "SDRAM write .*expected .*residual" $(TB_BUILD)/run/trace_bad_lag/sim.log
	grep -q "failed: word .*residual" $(TB_BUILD)/run/trace_bad_lag/sim.log
	! $(call TB_TRACE_BAD,flip)
	grep -q "trace post0 .* failed: word [0-9]* at 5:" $(TB_BUILD)/run/trace_bad_flip/sim.log
	@echo "tb-trace-bad: wrong lag and flipped word caught"

# ============================================================================
# Trace capture: ending states and a lock loss during readout
# ============================================================================
$(eval $(call tb_test,trace_states,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_states.script,\
  +timeout_us=2400 +samples=9000,))
$(eval $(call tb_test,trace_lock_read,long,$(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_lock_read_a.script \
  $(TB_CONFIG_LONG) $(TB_START) $(TB_CASES)/tb_trace_lock_read_b.script,+timeout_us=3200 +samples=3500 +out_gaps=1 \
  +expect_out_crc=-1,))
