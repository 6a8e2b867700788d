# ----------------------------------------------------------------------------
# test_review_cases.py : T2-only plan, plan return, separate offsets
# ----------------------------------------------------------------------------

import pytest

from model import figures, fixed

PEAK_TAP = fixed.Options().peak_tap


@pytest.fixture(scope="module")
def t2_only():
    return figures.review_t2_only()


def test_t2_only_plan_locks_on_t2(t2_only):
    lock = t2_only["lock"]
    assert t2_only["reference"] == 2
    assert lock["lock"] and lock["delay"] == t2_only["delay_expected"]
    assert lock["offset3"] == 0 and lock["offset5"] != 0
    assert t2_only["suppression_before"] > 30


def test_t2_only_no_lock_holds_and_retries(t2_only):
    assert not t2_only["no_lock"]["lock"]
    assert t2_only["bypass_during"]
    assert t2_only["bypass_after"] == 0          # delay lines already full
    assert t2_only["delay_held"] == t2_only["lock"]["delay"] - PEAK_TAP
    assert t2_only["A_held"]
    assert t2_only["suppression_held"] > 30
    retry = t2_only["retry"]
    assert retry["grant"] - t2_only["no_lock"]["result_index"] == 4096
    assert retry["lock"] and retry["delay"] == t2_only["lock"]["delay"]


def test_plan_return_restores_cancellation():
    data = figures.review_plan_return()
    assert data["phase_step"] == 1 << 17
    absolute, accumulator = data["absolute"], data["accumulator"]
    assert absolute["restored"] and absolute["before"] > 40
    assert absolute["after"] > absolute["before"] - 1
    # a phase accumulator would come back half a turn off: 6 dB worse than bypass
    assert -7 < accumulator["after"] < -5


def test_separate_offsets_keep_both_spurs_cancelled():
    data = figures.review_common_offset()
    separate, common = data["separate"], data["common"]
    assert separate["second"]["k"] == 1 + PEAK_TAP and separate["second"]["lock"]
    assert separate["after"]["IM3"] > 20 and separate["after"]["IM5"] > 20
    assert common["after"]["IM3"] > 20
    # one common offset turns IM5 by about 117 degrees: worse than bypass
    assert -6 < common["after"]["IM5"] < -3
