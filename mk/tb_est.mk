# ----------------------------------------------------------------------------
# tb_est.mk : top-level estimator and staged LMS command tests
# ----------------------------------------------------------------------------

EST_CASES := $(PYTHON) -m model.est_cases

# ============================================================================
# Cases
# ============================================================================
# Each estimate ends 16,384 samples after its grant, so these cases are long.
# $(1) scenario, $(2) samples
define est_case
$(TB_BUILD)/cases/$(1)/config.script: $(TB_MODEL_SOURCES)
	$(EST_CASES) case --scenario $(1) --samples $(2) --out $(TB_BUILD)/cases/$(1)
endef

$(eval $(call est_case,est_base,20480))
$(eval $(call est_case,est_silent,23040))
$(eval $(call est_case,est_ends,18944))
$(eval $(call est_case,est_path,22528))
$(eval $(call est_case,est_path_202,22528))

# ============================================================================
# Tests
# ============================================================================
# tb_test with every estimator and branch register read checked against the
# model afterwards, and $(6) as a further check; either failing turns the
# result into a failure.
# $(1) name, $(2) case, $(3) test script, $(4) plusargs, $(5) model facts,
# $(6) further check
define est_test
.PHONY: tb-$(1)
tb-$(1): $(TB_SIM) $(TB_BUILD)/cases/$(2)/config.script
	TB_EXPECT='$(strip $(5))' tb/run_test.sh $(1) $(TB_SIM) $(TB_BUILD)/cases/$(2) $(TB_BUILD)/run/$(1) \
	  $(TB_WALL) $(TB_BUILD)/cases/$(2)/config.script $(TB_BUILD)/cases/$(2)/start.script $(3) -- $(4)
	@run=$(TB_BUILD)/run/$(1); \
	$(EST_CASES) registers $(TB_BUILD)/cases/$(2) $$$$run > $$$$run/registers.log 2>&1 \
	  && { [ -z "$(strip $(6))" ] || $(6) > $$$$run/further.log 2>&1; } \
	  || { echo "FAIL $(1): $$$$(grep -h -m3 -E 'FAIL|register:|ambiguous' $$$$run/registers.log \
	       $$$$run/further.log 2>/dev/null | tr '\n' ' ')" | tee $$$$run/result.txt; exit 1; }; \
	sed -i "1s/\$$$$/ $$$$(tail -q -n1 $$$$run/registers.log $$$$run/further.log 2>/dev/null | tr '\n' ' ')/" \
	  $$$$run/result.txt
endef

TB_EST_PLUSARGS := +expect_late=none

$(eval $(call est_test,est-c1,est_base,$(TB_CASES)/tb_est_c1.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=19600 +inject=$(TB_CASES)/tb_est_c1.inject +relock=3 +steady=c,\
  branch 0: estimate host granted 1900 ended [0-9]+ cancelled;branch 1: estimate relock granted [0-9]+ ended [0-9]+ applied delay 76 lag 1\b))

$(eval $(call est_test,est-r9-low,est_ends,$(TB_CASES)/tb_est_r9_low.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=e,\
  branch 0: estimate host granted 1910 ended 18294 applied delay 0 lag -38\b))

$(eval $(call est_test,est-r9-high,est_ends,$(TB_CASES)/tb_est_r9_high.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=b,\
  branch 2: estimate host granted 1910 ended 18294 applied delay 1118 lag 28\b))

$(eval $(call est_test,est-nopeak,est_silent,$(TB_CASES)/tb_est_nopeak.script,\
  $(TB_EST_PLUSARGS) +timeout_us=4000 +samples=22500 +steady=e,\
  branch 0: estimate host granted 1900 ended 18284 no-lock))

$(eval $(call est_test,est-collide,est_base,$(TB_CASES)/tb_est_collide.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=19650 +inject=$(TB_CASES)/tb_est_collide.inject +relock=c +steady=1,\
  branch 0: estimate host granted 2200 ended 2200 refused;branch 2: estimate host granted 2201 ended 2500 cancelled;branch 3: estimate host granted 2500 ended [0-9]+ cancelled;branch 1: estimate host granted [0-9]+ ended [0-9]+ applied))

# the path change: suppression before it and after the estimate's result
# against the specification's recovery table, which also sets the span
# after the result; est_path is a seed on which the single-lag phase missed
# the figure, est_path_202 the first seed of the record
EST_PATH_SPANS := before=1792:2800,changed=2816:3328

$(eval $(call est_test,est-path,est_path,$(TB_CASES)/tb_est_path.script,\
  $(TB_EST_PLUSARGS) +timeout_us=4000 +samples=21800 +steady=b,\
  branch 2: estimate host granted 3328 ended 19712 applied delay 100 lag 4\b,\
  $(EST_CASES) path $(TB_BUILD)/cases/est_path $(TB_BUILD)/run/est-path \
  --spans $(EST_PATH_SPANS) --spec doc/specification.rst --scenario est_path))

$(eval $(call est_test,est-path-202,est_path_202,$(TB_CASES)/tb_est_path_202.script,\
  $(TB_EST_PLUSARGS) +timeout_us=4000 +samples=21800 +steady=b,\
  branch 2: estimate host granted 3328 ended 19712 applied delay 100 lag 4\b,\
  $(EST_CASES) path $(TB_BUILD)/cases/est_path_202 $(TB_BUILD)/run/est-path-202 \
  --spans $(EST_PATH_SPANS) --spec doc/specification.rst --scenario est_path_202))

# DELAY and PHASE applied while the branch's own estimate runs
$(eval $(call est_test,est-cancel,est_base,$(TB_CASES)/tb_est_cancel.script,\
  $(TB_EST_PLUSARGS) +timeout_us=1200 +samples=2700 +steady=e,\
  branch 0: estimate host granted 1900 ended 2100 cancelled;branch 0: estimate host granted 2200 ended 2400 cancelled))

# staged LMS commands on the short case
$(eval $(call tb_test,lms-staged-log,short,$(TB_CONFIG_SHORT) $(TB_START) $(TB_CASES)/tb_lms_staged_log.script,\
  $(TB_RUN) +samples=4900,branch 0: .*LMS blocks applied 2,;branch 1: .*LMS blocks applied 2,;branch 2: .*LMS blocks applied 2,;branch 3: .*LMS blocks applied 3,))

# ============================================================================
# Windows that need no clipping
# ============================================================================
# The correlation peak sits on the first lag of one window and on the last
# lag of the other, so a window moved by one lag either way changes the lag
# found.
$(eval $(call est_test,est-window-first,est_base,$(TB_CASES)/tb_est_window_first.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=e,\
  branch 0: estimate host granted 1910 ended 18294 applied delay 52 lag 8\b))

$(eval $(call est_test,est-window-last,est_ends,$(TB_CASES)/tb_est_window_last.script,\
  $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=b,\
  branch 2: estimate host granted 1910 ended 18294 applied delay 1118 lag 28\b))

# ============================================================================
# Results that meet an LMS update or an EST_LAMBDA write
# ============================================================================
# A relock estimate that waits for another branch's estimate ends two
# estimate lengths after the first grant, so these cases are longer still.
$(TB_BUILD)/cases/est_base_long/config.script: $(TB_MODEL_SOURCES)
	$(EST_CASES) case --scenario est_base --samples 36864 --out $(TB_BUILD)/cases/est_base_long

$(eval $(call est_test,est-lms,est_base_long,$(TB_CASES)/tb_est_lms.script,\
  $(TB_EST_PLUSARGS) +timeout_us=6400 +samples=35250 +inject=$(TB_CASES)/tb_est_lms.inject +relock=3 +steady=4,\
  branch 3: estimate host granted 2296 ended 18680 applied;branch 0: estimate relock granted 18680 ended 35064 applied delay 52 lag 11\b))

$(eval $(call est_test,est-lambda,est_base_long,$(TB_CASES)/tb_est_lambda.script,\
  $(TB_EST_PLUSARGS) +timeout_us=6400 +samples=35650 +inject=$(TB_CASES)/tb_est_lambda.inject +relock=f \
  +relock_checks=4,\
  order: script line [0-9]+ .EST_LAMBDA ffff. taken (before|after) the grant;branch 1: estimate relock granted [0-9]+ ended [0-9]+ no-lock))

# ============================================================================
# Estimator, lms reset and trace capture in one run
# ============================================================================
# The estimate of tb-est-window-first, lms resets in a capture window and
# that of tb-reset_lms, and the first capture of tb-trace, for the netlist
# smoke test. TB_TRACE_RECORD passes the file of recorded streams that the
# RTL run writes and a netlist run compares its capture with.
TB_UNITS_SCRIPT := $(TB_CASES)/tb_smoke_units.script
TB_UNITS_ARGS   := $(TB_EST_PLUSARGS) +timeout_us=3600 +samples=18700 +steady=e
TB_UNITS_FACTS  := branch 0: estimate host granted 1910 ended 18294 applied delay 52 lag 8\b;branch 2: .*discarded [1-9]
TB_TRACE_RECORD ?=

$(eval $(call est_test,smoke-units,est_base,$(TB_UNITS_SCRIPT),$(TB_UNITS_ARGS) $(TB_TRACE_RECORD),$(TB_UNITS_FACTS)))
