# ----------------------------------------------------------------------------
# tb_replay.mk : trace replay through the model on a testbench capture
# ----------------------------------------------------------------------------

REPLAY_BUILD := $(BUILD)/replay
REPLAY_RUN   := $(REPLAY_BUILD)/run

.PHONY: replay-test replay-capture

$(REPLAY_BUILD)/tb_replay.script: host/tests/tb_capture.py host/alavus_host/tracefile.py host/alavus_host/replay.py
	@mkdir -p $(REPLAY_BUILD)
	$(PYTHON) host/tests/tb_capture.py script > $@

# Two captures of branch 0 in one run, each read back and compared with the
# recorded streams by the trace check, and the whole run compared with the
# model; the TXA reset of the second one needs the relock of branches 0 and 1.
replay-capture: $(TB_SIM) $(TB_CONFIG_LONG) $(REPLAY_BUILD)/tb_replay.script
	TB_EXPECT='' tb/run_test.sh replay $(TB_SIM) $(TB_BUILD)/cases/long $(REPLAY_RUN) $(TB_WALL) \
	  $(TB_CONFIG_LONG) $(TB_START) $(REPLAY_BUILD)/tb_replay.script -- +timeout_us=6000 +samples=8000 \
	  +relock_checks=2 +trace_record_out=$(abspath $(REPLAY_RUN))/recorded.txt
	$(PYTHON) host/tests/tb_capture.py traces $(REPLAY_RUN) $(REPLAY_BUILD)

replay-test: replay-capture
	REPLAY_CAPTURES=$(REPLAY_BUILD) $(PYTHON) -m pytest -q -p no:cacheprovider \
	  host/tests/test_tracefile.py host/tests/test_replay.py
