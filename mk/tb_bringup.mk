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
