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
