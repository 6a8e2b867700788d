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
