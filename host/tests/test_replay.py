# ----------------------------------------------------------------------------
# test_replay.py : replay of testbench captures through the model
# ----------------------------------------------------------------------------
# The captures are made by make replay-test (mk/replay.mk), which sets
# REPLAY_CAPTURES. Without it these tests are skipped with that reason; with
# it a missing capture fails them.

import copy
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from alavus_host import replay, tracefile  # noqa: E402
from alavus_host.replay import Refused  # noqa: E402

CAPTURES = os.environ.get("REPLAY_CAPTURES")
pytestmark = pytest.mark.skipif(not CAPTURES, reason="REPLAY_CAPTURES unset: make replay-test makes the "
                                "testbench captures and runs these tests")

RESIDUAL, RECEIVE = 7, 2


def load(name):
    path = os.path.join(CAPTURES, name + ".trace")
    if not os.path.isfile(path):
        pytest.fail("%s missing: make replay-test writes it" % path)
    header, words = tracefile.read(path)
    return header, words.astype(np.int64)


@pytest.fixture(scope="module")
def clean():
    return load("replay_clean")


@pytest.fixture
def capture(clean):
    header, words = clean
    return copy.deepcopy(header), words.copy()


def select_index(header):
    return [c["applied"] for c in header["commands"] if c["seq"] == 40][0]


def stream_column(header, source):
    return [s["source"] for s in header["streams"]].index(source)


def plant(header, words, source, sample, change):
    """Changes the traced word of a source's stream at a sample index; returns its trace index."""
    k = len(header["streams"])
    trace_index = sample + tracefile.source_lag(source)
    at = (trace_index - header["trace"]["TRACE_START_INDEX"]) * k + stream_column(header, source)
    words[at] = change(int(words[at]))
    return trace_index


def refused(header, words):
    with pytest.raises(Refused) as info:
        replay.replay(header, words)
    return " | ".join(info.value.reasons)


# ----------------------------------------------------------------------------
# Clean capture and planted faults
# ----------------------------------------------------------------------------

def test_clean_capture_replays_exactly(capture):
    header, words = capture
    result = replay.replay(header, words)
    print(replay.report(result))
    select = select_index(header)
    streams = {s.name: s for s in result.streams}
    assert result.select == select
    assert sorted(streams) == ["estimate", "residual", "t0", "t1", "t2"]
    assert streams["residual"].first == select + replay.ESTIMATE_SETTLE
    assert streams["t0"].first == select + replay.BASIS_SETTLE
    assert streams["residual"].compared > 2000
    assert result.lms_updates == [3320, 4344]
    assert result.mismatches == 0 and result.first_mismatch() is None


def test_planted_residual_word(capture):
    header, words = capture
    sample = select_index(header) + 700
    index = plant(header, words, RESIDUAL, sample, lambda w: w ^ 0x00010000)
    result = replay.replay(header, words)
    (got_sample, got_index, traced, modelled), name = result.first_mismatch()
    assert (name, got_sample, got_index) == ("residual", sample, index)
    assert traced ^ modelled == 0x00010000
    assert result.mismatches == 1


def test_planted_receive_word(capture):
    header, words = capture
    # outside every learning block of branch 0 (3072 to 3135, 4096 to 4159, ...)
    sample = select_index(header) + 350
    plant(header, words, RECEIVE, sample, lambda w: (w + 0x01000000) & 0xFFFFFFFF)
    result = replay.replay(header, words)
    (got_sample, _, traced, modelled), name = result.first_mismatch()
    assert (name, got_sample) == ("residual", sample)
    assert (traced - modelled) & 0xFFFF0000 == 0xFF000000
    assert result.mismatches == 1


def test_planted_basis_word(capture):
    header, words = capture
    sample = select_index(header) + 900
    index = plant(header, words, 3, sample, lambda w: w ^ 0x00000004)
    result = replay.replay(header, words)
    (got_sample, got_index, traced, modelled), name = result.first_mismatch()
    assert (name, got_sample, got_index) == ("t0", sample, index)
    assert traced ^ modelled == 0x00000004
    assert result.mismatches == 1


def test_planted_coefficient(capture):
    header, words = capture
    bank = header["configuration"]["plan"]["bank"]
    bank[2 * 3] += 3000                       # T0, tap 3, real part
    result = replay.replay(header, words)
    first = select_index(header) + replay.ESTIMATE_SETTLE
    streams = {s.name: s for s in result.streams}
    assert result.first_mismatch()[0][0] == first
    assert streams["estimate"].first_mismatch[0] == first
    assert streams["residual"].first_mismatch[0] == first
    assert streams["t0"].mismatches == 0
    assert streams["residual"].mismatches > 1000


# ----------------------------------------------------------------------------
# Refusals
# ----------------------------------------------------------------------------

def test_bypass_capture_refused():
    header, words = load("replay_bypass")
    reasons = refused(header, words)
    assert "triggered by a bypass entry" in reasons
    assert "estimate request" in reasons


def test_refused_without_plan_select(capture):
    header, words = capture
    after_select = copy.deepcopy(header)
    cut = trimmed(after_select, words, select_index(header) + 1 - header["trace"]["TRACE_START_INDEX"])
    assert "no PLAN_SELECT of branch 0 inside the held trace" in refused(after_select, cut)
    header["commands"] = [c for c in header["commands"] if c["seq"] != 40]
    assert "no PLAN_SELECT of branch 0 inside the held trace" in refused(header, words)


def trimmed(header, words, samples):
    """The capture without its first samples, as if the arm had come later."""
    k = len(header["streams"])
    trace = header["trace"]
    trace["TRACE_START_INDEX"] += samples
    trace["TRACE_HELD"] -= samples
    trace["TRACE_END_ADDR"] = k * trace["TRACE_HELD"]
    return words[k * samples:]


def test_refused_when_the_delay_line_is_not_full(capture):
    header, words = capture
    select = select_index(header)
    delay = header["configuration"]["before"]["registers"]["DELAY"]
    early = select - delay - 5 - header["trace"]["TRACE_START_INDEX"]
    assert early > 0

    first = copy.deepcopy(header)
    assert replay.replay(first, trimmed(first, words, early)).mismatches == 0
    second = copy.deepcopy(header)
    assert "1 samples too late" in refused(second, trimmed(second, words, early + 1))


def test_refused_without_residual(capture):
    header, words = capture
    k = len(header["streams"])
    column = stream_column(header, RESIDUAL)
    header["streams"][column] = tracefile.stream_header([RECEIVE])[0]
    table = words.reshape(-1, k)
    table[:, column] = table[:, stream_column(header, RECEIVE)]
    assert "streams missing: b0.residual" in refused(header, table.ravel())


def add_command(header, kind, applied, data0=0):
    header["commands"].append({"seq": 99, "kind": kind, "branch": 0, "plan": 0, "data0": data0, "data1": 0,
                               "index": applied, "applied": applied, "late": False})


def test_refused_with_estimate(capture):
    header, words = capture
    add_command(header, 7, select_index(header) + 300, 52)
    assert "ESTIMATE (seq 99)" in refused(header, words)


def test_refused_with_commit_after_select(capture):
    header, words = capture
    add_command(header, 2, select_index(header) + 300)
    assert "COMMIT (seq 99)" in refused(header, words)


def test_refused_when_the_state_moved_outside_the_log(capture):
    header, words = capture
    header["configuration"]["after"]["registers"]["DELAY"] += 1
    assert "after snapshot differs" in refused(header, words)


def test_refused_on_log_overflow(capture):
    header, words = capture
    header["configuration"]["after"]["registers"]["CMD_STATUS"] |= replay.CMD_LOG_OVERFLOW
    assert "command log overflowed" in refused(header, words)


def test_refused_on_relock_request(capture):
    header, words = capture
    header["configuration"]["after"]["registers"]["EST_BRANCH"] += 1 << 16
    assert "estimate request of branch 0 was raised" in refused(header, words)


def test_refused_before_an_lms_history(capture):
    header, words = capture
    for entry in header["commands"]:
        if entry["seq"] == 40:
            entry["applied"] = 3072 - 7 - 2
    assert "falls 2 samples before the history of the LMS block at 3072" in refused(header, words)


def test_refused_when_absent_at_a_snapshot(capture):
    header, words = capture
    header["configuration"]["after"]["registers"]["BRANCH_STATUS"] &= ~(1 << 4)
    assert "branch 0 absent at the after snapshot" in refused(header, words)
