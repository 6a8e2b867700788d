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

# Branch 2's suppression after its own result is not checked. Its IM3 phase
# varies by about 9 degrees from one 512-sample block to the next (section
# Model Figures of the specification), which leaves 18 to 21 dB per 256
# samples from R + 100 on in this case.
$(eval $(call est_test,rel2-window-high,r2_est,$(TB_CASES)/tb_r2_window_high.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=b,\
  branch 2: estimate host granted 1910 ended 18294 applied delay 1126 lag 29\b))

REL2_TESTS := rel2-est-long rel2-window-high rel2-window-low rel2-relock rel2-delay-ends rel2-delay-clip

TB_CI_TESTS += $(REL2_TESTS)
TB_CI_SLOW  += rel2-est-long rel2-window-high rel2-window-low

.PHONY: tb-rel2
tb-rel2: tb-build $(R2_DELAY)/config.script $(R2_EST)/config.script
	-$(MAKE) --no-print-directory -k $(TB_PARALLEL) $(addprefix tb-,$(REL2_TESTS))
	@tb/summary.sh $(TB_BUILD)/run $(REL2_TESTS)

# ============================================================================
# Planted faults and wrong expectations
# ============================================================================
# Outside CI. Each plant builds the testbench on a copy of one rtl/core file
# changed by its sed expression, runs one test's scripts on it, and must
# fail with its own message:
#   bound    the result adds PEAK_TAP instead of subtracting it, so the last
#            lag of a window at 848 asks for 848 + 281 + 3 = 1,132, which the
#            bound probe of tb_est_bound.sv reports
#   ring     the write pointer wraps at 1,125, so D = 1,126 reads one sample
#            late and the residual differs from the model after index 3,000
#   lowclip  pim_est without the clip at 0 applies -3 as 2,045
REL2_PLANT := $(TB_BUILD)/rel2_plant

REL2_FILE_bound   := pim_est.sv
REL2_SED_bound    := s/^\( *\)- (DW+2)\(.\)(PEAK_TAP);/\1+ (DW+2)\2(PEAK_TAP);/
REL2_PARTS_bound  := $(R2_EST)/config.script $(R2_EST)/start.script $(TB_CASES)/tb_r2_window_high.script
REL2_ARGS_bound   := +samples=18400 +timeout_us=3600
REL2_CAUGHT_bound := TB ERROR.*unclipped delay 1132 above DEPTH - 1

REL2_FILE_ring    := pim_br_delay.sv
REL2_SED_ring     := s/(wptr == DW.(DEPTH - 1))/(wptr == DW\x27(DEPTH - 2))/
REL2_PARTS_ring   := $(R2_DELAY)/config.script $(R2_DELAY)/start.script $(R2_DELAY)/switch.script \
                     $(TB_CASES)/tb_r2_delay_ends.script
REL2_ARGS_ring    := +samples=4500 +timeout_us=1400
REL2_CAUGHT_ring  := mismatch index 3[0-9]{3} branch

REL2_FILE_lowclip   := pim_est.sv
REL2_SED_lowclip    := s/delay_new   <= (delay_raw < 0) ? .0 : delay_raw/delay_new   <= delay_raw/
REL2_PARTS_lowclip  := $(R2_EST)/config.script $(R2_EST)/start.script $(TB_CASES)/tb_r2_window_low.script
REL2_ARGS_lowclip   := +samples=18400 +timeout_us=3600
REL2_CAUGHT_lowclip := R 0100 00000000. failed: read 000007fd

define rel2_plant
.PHONY: tb-rel2-plant-$(1)
tb-rel2-plant-$(1): $(R2_DELAY)/config.script $(R2_EST)/config.script
	@mkdir -p $(REL2_PLANT)/$(1)
	sed '$(REL2_SED_$(1))' rtl/core/$(REL2_FILE_$(1)) > $(REL2_PLANT)/$(1)/$(REL2_FILE_$(1))
	! cmp -s rtl/core/$(REL2_FILE_$(1)) $(REL2_PLANT)/$(1)/$(REL2_FILE_$(1))
	$(TB_VERILATOR) --binary --timing -O2 --x-assign unique --x-initial unique \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module tb_top \
	  -Mdir $(REL2_PLANT)/$(1)/obj -o tb_top -j $(TB_JOBS) \
	  $(TB_PRIMS) $(TB_MODELS) $(TB_HOST) $$(filter-out rtl/core/$(REL2_FILE_$(1)),$$(TB_RTL)) \
	  $(REL2_PLANT)/$(1)/$(REL2_FILE_$(1)) $(TB_TOP) > $(REL2_PLANT)/$(1)/build.log 2>&1 \
	  || { grep -E "%Error" $(REL2_PLANT)/$(1)/build.log | head -20; exit 1; }
	! TB_EXPECT='' tb/run_test.sh rel2-plant-$(1) $(REL2_PLANT)/$(1)/obj/tb_top $$(dir $$(firstword $(REL2_PARTS_$(1)))) \
	  $(REL2_PLANT)/$(1)/run $(TB_WALL) $(REL2_PARTS_$(1)) -- $(TB_EST_PLUSARGS) $(REL2_ARGS_$(1))
	cat $(REL2_PLANT)/$(1)/run/sim.log $(REL2_PLANT)/$(1)/run/check.log 2>/dev/null \
	  | grep -m3 -E "$(REL2_CAUGHT_$(1))"
	@echo "tb-rel2-plant-$(1): caught"
endef

REL2_PLANTS := bound ring lowclip
$(foreach p,$(REL2_PLANTS),$(eval $(call rel2_plant,$(p))))

# Wrong expectations on the RTL as it is: the relock bound cut to D + 131,
# and an EST_LAG read expected one lag low.
REL2_BAD_RUN = TB_EXPECT='' tb/run_test.sh rel2-bad-$(1) $(TB_SIM) $(2) $(REL2_PLANT)/bad_$(1) $(TB_WALL) $(3) \
  -- $(TB_EST_PLUSARGS) $(4)

.PHONY: tb-rel2-bad-relock tb-rel2-bad-est-long
tb-rel2-bad-relock: $(TB_SIM) $(R2_DELAY)/config.script
	! $(call REL2_BAD_RUN,relock,$(R2_DELAY),$(R2_DELAY)/config.script $(R2_DELAY)/start.script \
	  $(R2_DELAY)/switch.script $(TB_CASES)/tb_r2_relock.script,+timeout_us=1600 +samples=4950 \
	  +inject=$(TB_CASES)/tb_r2_relock.inject +relock=f +relock_checks=4 +relock_lead=115)
	grep -m4 "TB ERROR.*left bypass [0-9]* samples after the RX far-end event at 3300, bound 1257" \
	  $(REL2_PLANT)/bad_relock/sim.log
	@echo "tb-rel2-bad-relock: caught"

tb-rel2-bad-est-long: $(TB_SIM) $(R2_EST)/config.script
	@mkdir -p $(REL2_PLANT)
	sed 's/^R 0147 00000017$$/R 0147 00000016/' $(TB_CASES)/tb_r2_est_long.script > $(REL2_PLANT)/est_long_bad.script
	! cmp -s $(TB_CASES)/tb_r2_est_long.script $(REL2_PLANT)/est_long_bad.script
	! $(call REL2_BAD_RUN,est-long,$(R2_EST),$(R2_EST)/config.script $(R2_EST)/start.script \
	  $(REL2_PLANT)/est_long_bad.script,+timeout_us=3800 +samples=19500 +steady=d)
	grep "TB ERROR.*R 0147 00000016. failed: read 00000017" $(REL2_PLANT)/bad_est-long/sim.log
	@echo "tb-rel2-bad-est-long: caught"

.PHONY: tb-rel2-plants
tb-rel2-plants: $(addprefix tb-rel2-plant-,$(REL2_PLANTS)) tb-rel2-bad-relock tb-rel2-bad-est-long
