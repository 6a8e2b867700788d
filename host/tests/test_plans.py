# ----------------------------------------------------------------------------
# test_plans.py : plan rules from frequencies and levels
# ----------------------------------------------------------------------------

import numpy as np
import pytest

from alavus_host import plans
from model import scenario


def test_nco_words_by_hand():
    # IM3 upper at 2 f1 - f2 = 51.3 MHz, channel at 52.8 MHz: -1.5 MHz / 234.375 Hz = -6400
    entry = plans.compute(plans.from_preset("im3"))
    assert entry.words[0] == (1 << 18) - 6400
    # IM5 at 3 f1 - 2 f2 = 85.5 MHz, channel at 84.3 MHz: +1.2 MHz = 5120 steps
    assert plans.compute(plans.from_preset("im5")).words[2] == 5120


def test_off_grid_frequency_is_refused():
    plan = plans.CarrierPlan(17.1e6, -17.1e6, 52.8e6 + 100.0, 2.7e6)
    with pytest.raises(ValueError, match="NCO grid"):
        plans.compute(plan)


def test_ortho_constant_from_power():
    # 6 (P1 + P2) 2^14 with P = 10^(-16.5 / 10)
    assert plans.ortho_constant(plans.from_preset("im3")) == 4402
    assert plans.ortho_constant(plans.from_preset("im3", orthogonal=False)) == 0
    assert plans.ortho_constant(plans.from_preset("im5")) == 0


def test_ortho_constant_agrees_with_the_sample_rule():
    plan = plans.from_preset("im3", -18.0, -15.0)
    carriers = plans.synthetic_carriers(plan)
    sampled = scenario.choose_ortho(carriers, plan.frequency_plan())
    assert abs(plans.ortho_constant(plan) - sampled) < 0.05 * sampled


def test_gain_follows_level():
    low = plans.compute(plans.from_preset("im3im5", -22.5, -22.5))
    high = plans.compute(plans.from_preset("im3im5", -16.5, -16.5))
    # T0 is cubic and T2 of fifth order in the carrier amplitude: 6 dB is 3 and 5 bits
    assert low.gains[0] - high.gains[0] == 3
    assert low.gains[2] - high.gains[2] == 5


def test_table_words():
    entry = plans.compute(plans.from_preset("im3"))
    fields = [plans.decode_plan_word(w) for w in entry.table[:3]]
    assert [f["enable"] for f in fields] == [1, 1, 0]
    assert [f["gain"] for f in fields] == entry.gains
    assert entry.table[3] == entry.ortho


@pytest.mark.parametrize("plan", [plans.CarrierPlan(17.1e6, -17.1e6, 52.8e6, 2.7e6, enable=(0, 0, 0)),
                                  plans.CarrierPlan(17.1e6, -17.1e6, 52.8e6, 2.7e6, level1=0.0)])
def test_bad_plans_are_refused(plan):
    with pytest.raises(ValueError):
        plans.compute(plan)


def test_bank_file_round_trip(tmp_path):
    bank = np.arange(48, dtype=np.int64).reshape(3, 8, 2) - 24
    path = tmp_path / "bank.txt"
    plans.write_bank_file(str(path), bank, "test")
    assert np.array_equal(plans.read_bank_file(str(path)), bank)
    path.write_text("0 0 1 2\n")
    with pytest.raises(ValueError, match="1 of 24"):
        plans.read_bank_file(str(path))
    path.write_text("0 0 131072 0\n")
    with pytest.raises(ValueError, match="18 bits"):
        plans.read_bank_file(str(path))
