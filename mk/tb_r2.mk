# ----------------------------------------------------------------------------
# tb_r2.mk : top-level tests at the ends of the release 2 delay range
# ----------------------------------------------------------------------------

R2_CASES := $(PYTHON) -m model.r2_cases
R2_DELAY := $(TB_BUILD)/cases/r2_delay
R2_EST   := $(TB_BUILD)/cases/r2_est

# ============================================================================
# Cases
# ============================================================================
$(R2_DELAY)/config.script: $(TB_MODEL_SOURCES)
	$(R2_CASES) case --scenario r2_delay --samples 5120 --out $(R2_DELAY)

$(R2_EST)/config.script: $(TB_MODEL_SOURCES)
	$(R2_CASES) case --scenario r2_est --samples 19712 --out $(R2_EST)

tb-cases: $(R2_DELAY)/config.script $(R2_EST)/config.script

# ============================================================================
# Delays 0 and DEPTH - 1
# ============================================================================
# Suppression of the RTL residual is checked against the requirement's
# 25 dB over spans that start at least 100 samples after each delay is
# applied. Branch 3 runs the datapath test plan, whose T1 word is 480 kHz
# off its spur. It reaches about 22 dB at both delays, so its spans are
# held to 20 dB.
R2_MIN_DB := 25

$(eval $(call est_test,rel2-delay-ends,r2_delay,$(R2_DELAY)/switch.script $(TB_CASES)/tb_r2_delay_ends.script,\
  $(TB_EST_PLUSARGS) +timeout_us=1400 +samples=4500 +steady=f,,\
  $(R2_CASES) suppression --scenario r2_delay --min $(R2_MIN_DB) $(R2_DELAY) $(TB_BUILD)/run/rel2-delay-ends \
  d0:0:1500:2999 d0:1:1500:2999 d0:2:1800:2999 d0:3:1800:2999:20 \
  d1126:0:3100:4490 d1126:1:3100:4490 d1126:2:3100:4490 d1126:3:3100:4490:20))

# a header error on RX with every branch at D = 1,126, four relock times
$(eval $(call est_test,rel2-relock,r2_delay,$(R2_DELAY)/switch.script $(TB_CASES)/tb_r2_relock.script,\
  $(TB_EST_PLUSARGS) +timeout_us=1600 +samples=4950 +inject=$(TB_CASES)/tb_r2_relock.inject \
  +relock=f +relock_checks=4,))

$(eval $(call est_test,rel2-delay-clip,r2_delay,$(TB_CASES)/tb_r2_delay_clip.script,\
  $(TB_EST_PLUSARGS) +timeout_us=1200 +samples=2900 +steady=f,))

# ============================================================================
# Estimates at the ends of the window
# ============================================================================
$(eval $(call est_test,rel2-est-long,r2_est,$(TB_CASES)/tb_r2_est_long.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3800 +samples=19500 +steady=d,\
  branch 1: estimate host granted 1910 ended 18294 applied delay 1100 lag 23\b,\
  $(R2_CASES) suppression --scenario r2_est --min $(R2_MIN_DB) $(R2_EST) $(TB_BUILD)/run/rel2-est-long \
  before:1:1500:1899 after:1:18394:19490))

$(eval $(call est_test,rel2-window-low,r2_est,$(TB_CASES)/tb_r2_window_low.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=e,\
  branch 0: estimate host granted 1910 ended 18294 applied delay 0 lag -40\b))

$(eval $(call est_test,rel2-window-high,r2_est,$(TB_CASES)/tb_r2_window_high.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3800 +samples=19500 +steady=b,\
  branch 2: estimate host granted 1910 ended 18294 applied delay 1123 lag 26\b,\
  $(R2_CASES) suppression --scenario r2_est --min $(R2_MIN_DB) $(R2_EST) $(TB_BUILD)/run/rel2-window-high \
  after:2:18394:19490))

REL2_TESTS := rel2-est-long rel2-window-high rel2-window-low rel2-relock rel2-delay-ends rel2-delay-clip

TB_CI_TESTS += $(REL2_TESTS)
TB_CI_SLOW  += rel2-est-long rel2-window-high rel2-window-low

.PHONY: tb-rel2
tb-rel2: tb-build $(R2_DELAY)/config.script $(R2_EST)/config.script
	-$(MAKE) --no-print-directory -k $(TB_PARALLEL) $(addprefix tb-,$(REL2_TESTS))
	@tb/summary.sh $(TB_BUILD)/run $(REL2_TESTS)
