# ----------------------------------------------------------------------------
# tb_bringup.mk : top-level tests of the link test and the memory test
# ----------------------------------------------------------------------------

TB_BRINGUP_CHECK := $(PYTHON) tb/bringup/check_bringup.py

# ============================================================================
# Link tests
# ============================================================================
# Every group in turn with traffic: bypass within 16 samples of the entry,
# relock within the bound after it, residuals equal to the model, and the
# far end's check of the OUT lanes. Twelve relocks: TXA and TXB two
# branches each, RX and OUT all four.
$(eval $(call tb_test,lt-traffic,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_traffic.script,\
  +timeout_us=1800 +samples=4300 +relock_checks=12 +out_test=1 +out_gaps=1 +expect_out_crc=-1,))

TB_CI_TESTS += lt-traffic

# A stuck lane, two swapped lanes and a bit error on each group with its
# checkers named in LT_LANE. The faults start at index 1930, once the
# groups are in test mode, and the groups stay in it to the end.
TB_LT_FAULTS := +lt_fault_at=1930 +lt_stuck=0,5,0 +lt_swap=1,2,6 +lt_bit_error=0,6,1980,2,3,1985

$(eval $(call tb_test,lt-faults,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_faults.script,\
  +timeout_us=1200 +samples=2300 +final_present=0 $(TB_LT_FAULTS),))

TB_CI_TESTS += lt-faults

# ============================================================================
# Eye scans
# ============================================================================
# Each lane has its own skew fraction (seed 7) and jitter, and RX lane 1
# also a duty-cycle distortion of 150 ps. The scanned window and centre of
# every lane must agree with tb/models/link_eye.py within one tap, and RX
# lane 1 must show two eyes of unequal length with the centre in the
# longer (check_eye.py). The groups leave test mode after the scans, and
# every branch must relock within the bound.
TB_GEN_SCAN   := $(PYTHON) tb/bringup/gen_scan_script.py
TB_CHECK_EYE  := $(PYTHON) tb/bringup/check_eye.py
TB_EYE_FAR    := +far_skew_seed=7 +txa_jitter_pp=0,50,100,150,200,250,120,80 \
                 +txb_jitter_pp=200,150,100,50,0,80,120,250 +rx_jitter_pp=100,200,150,50,250,120,80,0 \
                 +rx_dcd=1,150
TB_EYE_ALL    := $(shell seq -s, 0 23)

# $(1) name, $(2) lanes, $(3) lanes whose table is read, $(4) dwell,
# $(5) plusargs, $(6) wall seconds
define tb_eye_test
.PHONY: tb-$(1)
tb-$(1): $(TB_SIM) $(TB_CONFIG_SHORT) tb/bringup/gen_scan_script.py tb/bringup/check_eye.py tb/models/link_eye.py
	@mkdir -p $(TB_BUILD)/cases/bringup
	$(TB_GEN_SCAN) --lanes $(2) --tables $(3) --dwell $(4) --leave --out $(TB_BUILD)/cases/bringup/$(1).script
	TB_EXPECT='' tb/run_test.sh $(1) $(TB_SIM) $(TB_BUILD)/cases/short $(TB_BUILD)/run/$(1) $(6) \
	  $(TB_CONFIG_SHORT) $(TB_START) $(TB_BUILD)/cases/bringup/$(1).script -- $(5)
	$(TB_CHECK_EYE) $(TB_BUILD)/run/$(1) --lanes $(2) --tables $(3) --two-eyes 17 \
	  > $(TB_BUILD)/run/$(1)/check_eye.log \
	  || { tail -1 $(TB_BUILD)/run/$(1)/check_eye.log; \
	       echo "FAIL $(1): $$$$(grep -m3 ':.*:.*:' $(TB_BUILD)/run/$(1)/check_eye.log | tr '\n' ' ')" \
	         > $(TB_BUILD)/run/$(1)/result.txt; exit 1; }
	@tail -1 $(TB_BUILD)/run/$(1)/check_eye.log
endef

# CI: every RX lane and two of TXA and TXB at a dwell of 64 link clocks,
# the table of RX lane 1 alone, because each table is 128 host reads and
# four tables took the larger share of the run. At a dwell of 32, RX lane
# 1 (200 ps jitter and 150 ps DCD) passed a tap two beyond the model's
# eye, too few edges to reach the jitter's extremes. Outside CI every lane
# with its table at 256.
TB_EYE_ARGS := +samples=2000 +relock_checks=4 +out_gaps=1 +expect_out_crc=-1 $(TB_EYE_FAR)

TB_EYE_CI     := 0,5,9,14,16,17,18,19,20,21,22,23
TB_EYE_TABLES := 17

$(eval $(call tb_eye_test,lt-eye,$(TB_EYE_CI),$(TB_EYE_TABLES),64,+timeout_us=1800 $(TB_EYE_ARGS),$(TB_WALL)))
$(eval $(call tb_eye_test,lt-eye-full,$(TB_EYE_ALL),$(TB_EYE_ALL),256,+timeout_us=6000 $(TB_EYE_ARGS),3600))

TB_CI_TESTS += lt-eye

# ============================================================================
# Memory tests
# ============================================================================
# $(1) name, $(2) script parts, $(3) plusargs, $(4) check run on the run
# folder after the testbench and the model comparison passed
define tb_checked_test
.PHONY: tb-$(1)
tb-$(1): $(TB_SIM) $(TB_CONFIG_SHORT) tb/bringup/check_mt.py tb/models/sdram_window.py
	TB_EXPECT='' tb/run_test.sh $(1) $(TB_SIM) $(TB_BUILD)/cases/short $(TB_BUILD)/run/$(1) $(TB_WALL) \
	  $(2) -- $(3)
	$(4) $(TB_BUILD)/run/$(1) > $(TB_BUILD)/run/$(1)/check.txt \
	  || { cat $(TB_BUILD)/run/$(1)/check.txt; \
	       echo "FAIL $(1): $$$$(grep -m3 -v '^check_mt: board\|^check_mt: longest' $(TB_BUILD)/run/$(1)/check.txt | tr '\n' ' ')" \
	         > $(TB_BUILD)/run/$(1)/result.txt; exit 1; }
	@cat $(TB_BUILD)/run/$(1)/check.txt
endef

TB_CHECK_MT := $(PYTHON) tb/bringup/check_mt.py

# Clean board: the full address walk, bounded patterns, a block read of
# what the test left, the phase scan against sdram_window.py (steps -3 to
# +10 pass), captures after the scan and at steps 3 and 0, and the
# refusals where a test meets a capture or a block read.
$(eval $(call tb_checked_test,mt,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt.script,\
  +timeout_us=2400 +samples=2000,$(TB_CHECK_MT) --window=-3..10))

TB_CI_TESTS += mt

# Board faults, each found by the walk or the scan and named in the
# registers: DQ bit 13 stuck at 1, A11 and A12 shorted, BA1 shorted to
# BA0, and a read delay of 300 ps with 900 ps of narrowing that moves the
# window from steps -3..10 to 2..9.
TB_MT_ARGS  := +timeout_us=1600 +samples=2100
TB_MT_STUCK := +sdram_stuck_dq=13,1

$(eval $(call tb_test,mt-stuck,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_stuck.script,\
  $(TB_MT_ARGS) $(TB_MT_STUCK),))
$(eval $(call tb_test,mt-a11,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_a11.script,\
  $(TB_MT_ARGS) +sdram_short_a11_a12=and,))
$(eval $(call tb_test,mt-ba1,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_ba1.script,\
  $(TB_MT_ARGS) +sdram_ba1=ba0,))
$(eval $(call tb_checked_test,mt-delay,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_delay.script,\
  $(TB_MT_ARGS) +sdram_read_delay_ps=300 +sdram_read_narrow_ps=900,$(TB_CHECK_MT) --window=2..9))

TB_CI_TESTS += mt-stuck mt-a11 mt-ba1 mt-delay

# a test mode entered while a far-end fault makes TXB retrain, after which
# every checker of the group must still lock
TB_LT_RETRAIN := +lt_fault_at=1850 +lt_swap=1,2,6

$(eval $(call tb_test,lt-retrain,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_retrain.script,\
  +timeout_us=1200 +samples=2300 +final_present=0 $(TB_LT_RETRAIN),))

TB_CI_TESTS += lt-retrain

# ============================================================================
# Long tests and resets in test mode
# ============================================================================
# An OUT test of about 1,000 samples between stretches of traffic. The far
# end checks the pattern, and check_relock.py takes L from the LT_CTRL
# writes and holds each branch's relock to D + 134 + (L + 151) / 4.
TB_CHECK_RELOCK := $(PYTHON) tb/bringup/check_relock.py
TB_OUT_LONG     := +timeout_us=1800 +samples=3600 +relock_checks=4 +out_test=1 +out_gaps=1 +expect_out_crc=-1

$(eval $(call tb_checked_test,lt-out-long,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_out_long.script,\
  $(TB_OUT_LONG),$(TB_CHECK_RELOCK)))

# RX reset through RESET_CTRL during a scan of lane 17 in test mode
$(eval $(call tb_test,lt-rx-reset,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_rx_reset.script,\
  +timeout_us=1800 +samples=3000 +relock_checks=4,))

# sdram reset at step +10 of a phase scan from step 3, on the board of
# tb-mt-delay, whose read window of steps 2 to 9 leaves step 10 outside
$(eval $(call tb_test,mt-scan-reset,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_scan_reset.script,\
  +timeout_us=2400 +samples=3000 +sdram_read_delay_ps=300 +sdram_read_narrow_ps=900,))

# RX and OUT in test mode together for 1,800 samples, beyond the far end's
# silence period of 1,638
TB_RX_OUT := +timeout_us=2400 +samples=4300 +relock_checks=4 +out_test=1 +out_gaps=1 +expect_out_crc=-1

$(eval $(call tb_test,lt-rx-out,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_rx_out.script,$(TB_RX_OUT),))

# The three receive groups in test mode together for 1,800 samples. The
# image hears no idle frame, so OUT sends a silence burst after 4,096
# frames, which displaces about 104 samples of OUT data, and the far end's
# index check must allow that gap.
TB_RECEIVE_ALL := +timeout_us=2400 +samples=4300 +relock_checks=4 +out_gaps=1

$(eval $(call tb_test,lt-receive-all,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lt_receive_all.script,\
  $(TB_RECEIVE_ALL),))

# One wrong bit at a time on every RX lane at each place of the period
# where the zero rule changes the count and at two where it does not
TB_GEN_ERRORS := $(PYTHON) tb/bringup/gen_bit_errors.py
TB_ERRORS_RUN := +timeout_us=1800 +samples=3400

# $(1) name, $(2) generator options
define tb_bit_error_test
.PHONY: tb-$(1)
tb-$(1): $(TB_SIM) $(TB_CONFIG_SHORT) tb/bringup/gen_bit_errors.py
	@mkdir -p $(TB_BUILD)/cases/bringup
	$(TB_GEN_ERRORS) $(2) --script $(TB_BUILD)/cases/bringup/$(1).script --places $(TB_BUILD)/cases/bringup/$(1).places
	TB_EXPECT='' tb/run_test.sh $(1) $(TB_SIM) $(TB_BUILD)/cases/short $(TB_BUILD)/run/$(1) $(TB_WALL) \
	  $(TB_CONFIG_SHORT) $(TB_START) $(TB_BUILD)/cases/bringup/$(1).script -- $(TB_ERRORS_RUN) \
	  +lt_place_errors=$(TB_BUILD)/cases/bringup/$(1).places
endef

$(eval $(call tb_bit_error_test,lt-bit-errors,))

TB_CI_TESTS += lt-out-long lt-rx-reset mt-scan-reset lt-rx-out lt-receive-all lt-bit-errors

TB_BRINGUP_CI := lt-traffic lt-faults lt-eye lt-retrain mt mt-stuck mt-a11 mt-ba1 mt-delay \
                 lt-out-long lt-rx-reset mt-scan-reset lt-rx-out lt-receive-all lt-bit-errors

# the two longest start with the slow tests of the CI list
TB_CI_SLOW += lt-eye mt

# ============================================================================
# Outside CI
# ============================================================================
# Every lane scanned with its table, and the A11-A12 short as a wired-OR
TB_MT_OR     := +sdram_short_a11_a12=or

$(eval $(call tb_test,mt-a11-or,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_mt_a11_or.script,\
  $(TB_MT_ARGS) $(TB_MT_OR),))
TB_BRINGUP_LONG := lt-eye-full mt-a11-or

.PHONY: tb-bringup tb-bringup-long
tb-bringup: tb-build $(TB_CONFIG_SHORT)
	-$(MAKE) --no-print-directory -k $(TB_PARALLEL) $(addprefix tb-,$(TB_BRINGUP_CI))
	@tb/summary.sh $(TB_BUILD)/run $(TB_BRINGUP_CI)

tb-bringup-long: tb-build $(TB_CONFIG_SHORT)
	-$(MAKE) --no-print-directory -k $(TB_PARALLEL) $(addprefix tb-,$(TB_BRINGUP_LONG))
	@tb/summary.sh $(TB_BUILD)/run $(TB_BRINGUP_LONG)

# ============================================================================
# Bad inputs, outside CI
# ============================================================================
# Each check of the bring-up tests must fail on a bad input with its own
# message: the fault script on a clean far end, the OUT check with two
# lanes swapped on the cable, the relock bound cut to D + 116 after a test,
# the A11-A12 script against a wired-OR short,
# the eye check against a window of 100 ps a side, the phase scan check
# against the fast corner, the phase scan with PLL A's select tied to
# CLKOS (the core clock) or CLKOP (the feedback) in a copy of shell_clocks.sv,
# the relock of tb-lt-out-long against its bound less 40 samples, the RX
# reset expecting no aborted flag, a capture at step 10 after the sdram
# reset, RX entered once OUT's announcing frames have passed, one error
# expected on RX lane 7 after the three receive groups' test, and the
# placed bit errors expecting three or five everywhere. tb-lt-eye, tb-mt
# and tb-lt-out-long must have run.
TB_BAD_RUN = TB_EXPECT='' tb/run_test.sh bad_$(1) $(2) $(TB_BUILD)/cases/short $(TB_BUILD)/run/bad_$(1) \
  $(TB_WALL) $(TB_CONFIG_SHORT) $(TB_START) $(3) -- $(4)
TB_PLANT_BUILD := $(TB_BUILD)/planted
TB_OUT_SWAP    := +out_lt_swap=2,5

# $(1) name, $(2) PHASESEL1, $(3) PHASESEL0
define tb_phasesel_sim
$(TB_PLANT_BUILD)/$(1)/obj/tb_top: $(TB_PRIMS) $(TB_MODELS) $(TB_HOST) $(TB_TOP) $(TB_FILELIST) $(TB_RTL)
	@mkdir -p $(TB_PLANT_BUILD)/$(1)
	sed '/ pll_a (/,/);/{s/\.PHASESEL0    (1.b1)/.PHASESEL0    (1'"'"'b$(3))/;s/\.PHASESEL1    (1.b0)/.PHASESEL1    (1'"'"'b$(2))/}' \
	  rtl/shell/shell_clocks.sv > $(TB_PLANT_BUILD)/$(1)/shell_clocks.sv
	@! cmp -s rtl/shell/shell_clocks.sv $(TB_PLANT_BUILD)/$(1)/shell_clocks.sv \
	  || { echo "tb-bringup-bad: PLL A's PHASESEL pins not found"; exit 1; }
	$(TB_VERILATOR) --binary --timing -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_top \
	  -Mdir $(TB_PLANT_BUILD)/$(1)/obj -o tb_top -j $(TB_JOBS) $(TB_PRIMS) $(TB_MODELS) $(TB_HOST) \
	  $(patsubst rtl/shell/shell_clocks.sv,$(TB_PLANT_BUILD)/$(1)/shell_clocks.sv,$(TB_RTL)) $(TB_TOP) \
	  > $(TB_PLANT_BUILD)/$(1)/build.log 2>&1 || { grep -E "%Error" $(TB_PLANT_BUILD)/$(1)/build.log | head; exit 1; }
endef

$(eval $(call tb_phasesel_sim,sel_clkos,0,0))
$(eval $(call tb_phasesel_sim,sel_clkop,1,1))

TB_MT_DELAY_ARGS := $(TB_MT_ARGS) +sdram_read_delay_ps=300 +sdram_read_narrow_ps=900

.PHONY: tb-bringup-bad
tb-bringup-bad: $(TB_SIM) $(TB_CONFIG_SHORT) $(TB_PLANT_BUILD)/sel_clkos/obj/tb_top $(TB_PLANT_BUILD)/sel_clkop/obj/tb_top
	! $(call TB_BAD_RUN,clean_far,$(TB_SIM),$(TB_CASES)/tb_lt_faults.script,+timeout_us=1200 +samples=2300 +final_present=0)
	grep -q "script line 'R 0065 00000000 00080000' failed: read 000d0000" $(TB_BUILD)/run/bad_clean_far/sim.log
	! $(call TB_BAD_RUN,out_swap,$(TB_SIM),$(TB_CASES)/tb_lt_traffic.script,+timeout_us=1800 +samples=4300 \
	  +relock_checks=12 +out_test=1 +out_gaps=1 +expect_out_crc=-1 $(TB_OUT_SWAP))
	grep -q "OUT lane 2 at the far end: locked 1, lane heard 5" $(TB_BUILD)/run/bad_out_swap/sim.log
	! $(call TB_BAD_RUN,relock_bound,$(TB_SIM),$(TB_CASES)/tb_lt_traffic.script,+timeout_us=1800 +samples=4300 \
	  +relock_checks=12 +out_test=1 +out_gaps=1 +expect_out_crc=-1 +relock_lead=100)
	grep -q "TB ERROR.*branch [0-3]: left bypass [0-9]* samples after the [A-Z]* test mode end" \
	  $(TB_BUILD)/run/bad_relock_bound/sim.log
	! $(call TB_BAD_RUN,a11_or,$(TB_SIM),$(TB_CASES)/tb_mt_a11.script,$(TB_MT_ARGS) $(TB_MT_OR))
	grep -q "script line 'R 00A5 00000000' failed: read 00400000" $(TB_BUILD)/run/bad_a11_or/sim.log
	! $(TB_CHECK_EYE) $(TB_BUILD)/run/lt-eye --lanes $(TB_EYE_CI) --tables $(TB_EYE_TABLES) --two-eyes 17 \
	  --setup 100 --hold 100 > $(TB_BUILD)/run/bad_eye_window.txt
	grep -q "^check_eye: FAIL" $(TB_BUILD)/run/bad_eye_window.txt
	! $(TB_CHECK_MT) $(TB_BUILD)/run/mt --window=-3..10 --corner fast > $(TB_BUILD)/run/bad_mt_corner.txt
	grep -q "^check_mt: step .* the model" $(TB_BUILD)/run/bad_mt_corner.txt
	! $(call TB_BAD_RUN,sel_clkos,$(TB_PLANT_BUILD)/sel_clkos/obj/tb_top,$(TB_CASES)/tb_mt_delay.script,$(TB_MT_DELAY_ARGS))
	! $(TB_CHECK_MT) $(TB_BUILD)/run/bad_sel_clkos --window=2..9 > $(TB_BUILD)/run/bad_sel_clkos/check.txt
	! $(call TB_BAD_RUN,sel_clkop,$(TB_PLANT_BUILD)/sel_clkop/obj/tb_top,$(TB_CASES)/tb_mt_delay.script,$(TB_MT_DELAY_ARGS))
	! $(TB_CHECK_RELOCK) $(TB_BUILD)/run/lt-out-long --cut 40 > $(TB_BUILD)/run/bad_out_long_cut.txt
	grep -q "^check_relock: branch [0-3] relock D + [0-9]* .*, over" $(TB_BUILD)/run/bad_out_long_cut.txt
	@mkdir -p $(TB_BUILD)/cases/bad
	sed 's/^#! wait 0051 00130000 001f0000 50$$/#! wait 0051 00030000 001f0000 50/' \
	  $(TB_CASES)/tb_lt_rx_reset.script > $(TB_BUILD)/cases/bad/rx_reset_kept.script
	! $(call TB_BAD_RUN,rx_reset_kept,$(TB_SIM),$(TB_BUILD)/cases/bad/rx_reset_kept.script,\
	  +timeout_us=1800 +samples=3000 +relock_checks=4)
	grep -q "script line '#! wait 0051 00030000 001f0000 50' failed: read ..13...." \
	  $(TB_BUILD)/run/bad_rx_reset_kept/sim.log
	sed 's/^#! trace after_reset .*/&\nW 00AC 0000000a\nW 0040 00000001\n#! wait 0041 00000002 00000007 400\nT +300\nW 0040 00000002\n#! trace at_step_10 wrapped=1 cause=1 host=0/' \
	  $(TB_CASES)/tb_mt_scan_reset.script > $(TB_BUILD)/cases/bad/scan_reset_step10.script
	! $(call TB_BAD_RUN,scan_reset_step10,$(TB_SIM),$(TB_BUILD)/cases/bad/scan_reset_step10.script,\
	  +timeout_us=2400 +samples=3000 +sdram_read_delay_ps=300 +sdram_read_narrow_ps=900)
	grep -q "script line '#! trace at_step_10 .*' failed: word 0 at" $(TB_BUILD)/run/bad_scan_reset_step10/sim.log
	sed 's/^W 0050 0000000c$$/W 0050 00000008\n#! wait 0051 01000000 01000000 50\nT +20\nW 0050 0000000c/' \
	  $(TB_CASES)/tb_lt_rx_out.script > $(TB_BUILD)/cases/bad/rx_after_out.script
	! $(call TB_BAD_RUN,rx_after_out,$(TB_SIM),$(TB_BUILD)/cases/bad/rx_after_out.script,$(TB_RX_OUT))
	grep -q "script line 'R 0070 00080000 001fffff' failed" $(TB_BUILD)/run/bad_rx_after_out/sim.log
	sed 's/^R 0077 000f0000 001fffff$$/R 0077 000f0001 001fffff/' \
	  $(TB_CASES)/tb_lt_receive_all.script > $(TB_BUILD)/cases/bad/receive_all_count.script
	! $(call TB_BAD_RUN,receive_all_count,$(TB_SIM),$(TB_BUILD)/cases/bad/receive_all_count.script,$(TB_RECEIVE_ALL))
	grep -q "script line 'R 0077 000f0001 001fffff' failed: read 000f0000" $(TB_BUILD)/run/bad_receive_all_count/sim.log
	$(TB_GEN_ERRORS) --plain --script $(TB_BUILD)/cases/bad/bit_errors_plain.script \
	  --places $(TB_BUILD)/cases/bad/bit_errors_plain.places > /dev/null
	! $(call TB_BAD_RUN,bit_errors_plain,$(TB_SIM),$(TB_BUILD)/cases/bad/bit_errors_plain.script,\
	  $(TB_ERRORS_RUN) +lt_place_errors=$(TB_BUILD)/cases/bad/bit_errors_plain.places)
	grep -q "script line '#! count 0070 3' failed: 00080008, 00000008 since the last count" \
	  $(TB_BUILD)/run/bad_bit_errors_plain/sim.log
	@for bad in clean_far out_swap relock_bound a11_or sel_clkos sel_clkop rx_reset_kept scan_reset_step10 \
	    rx_after_out receive_all_count bit_errors_plain; do \
	    echo "tb-bringup-bad: $$bad: $$(head -c 300 $(TB_BUILD)/run/bad_$$bad/result.txt)"; done
	@echo "tb-bringup-bad: out_long_cut: $$(tail -1 $(TB_BUILD)/run/bad_out_long_cut.txt)"
	@echo "tb-bringup-bad: 14 of 14 bad inputs caught"

# ============================================================================
# Bring-up smoke test, also run on the netlist (mk/release.mk)
# ============================================================================
TB_BRINGUP_SMOKE_FAULTS := +lt_fault_at=1930 +lt_stuck=0,5,0 $(TB_MT_STUCK)
TB_BRINGUP_SMOKE_ARGS   := +timeout_us=1200 +samples=2800 +final_present=0

$(eval $(call tb_test,bringup-smoke,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_bringup_smoke.script,\
  $(TB_BRINGUP_SMOKE_ARGS) $(TB_BRINGUP_SMOKE_FAULTS),))
