# ----------------------------------------------------------------------------
# test_models.py : scenario, measurement and fixed against float
# ----------------------------------------------------------------------------

import numpy as np
import pytest

from model import fixed, floatmodel, host, measure, scenario as sc


def test_plans_are_on_the_grids():
    for plan in sc.PLANS.values():
        plan.check_raster()
        words = plan.words()
        assert all(0 <= w < fixed.PHASE_MOD for w in words)
    assert sc.PLANS["im3_shifted"].words()[0] - sc.PLANS["im3"].words()[0] == 4096
    assert len(set(sc.PLANS["three_nco"].words())) == 3
    with pytest.raises(ValueError):
        sc.FrequencyPlan("bad", 17.1e6 + 100, -17.1e6, 52.8e6, 2.7e6, (1, 0, 0)).words()


def test_band_power_of_a_tone():
    n = np.arange(16384)
    tone = 0.01 * np.exp(2j * np.pi * 3e6 / sc.SAMPLE_RATE * n)
    assert abs(measure.band_power(tone) / 1e-4 - 1) < 0.01
    assert measure.band_power(tone, band=(5e6, 9e6)) < 1e-10


@pytest.fixture(scope="module")
def short_scenario():
    plans = [[sc.PLANS["im3"]], [sc.PLANS["im5"]], [sc.PLANS["im3im5"]], [sc.PLANS["three_nco"]]]
    sources = [sc.PimSource(seed=50 + b, delay=8 * (90 + 11 * b) + b) for b in range(4)]
    return sc.build("short", 24576, plans, sources), sources


def test_scenario_levels(short_scenario):
    scenario, sources = short_scenario
    for b, signal in enumerate(scenario.signals):
        tx = sc.to_complex(signal.tx)
        assert np.allclose(np.sqrt(np.mean(np.abs(tx) ** 2, axis=0)), sc.CARRIER_RMS, rtol=0.05)
        assert np.max(np.abs(tx)) <= sc.CARRIER_PEAK + 1e-4
        settled = signal.pim[sources[b].delay // 8 + 64:]
        assert abs(20 * np.log10(np.sqrt(np.mean(np.abs(settled) ** 2))) + 40) < 0.1
        assert np.max(np.abs(signal.rx)) < 32767
        # PIM starts with the passive delay
        assert np.max(np.abs(signal.pim[:sources[b].delay // 8 - 32])) < 1e-4
        for t, g in enumerate(scenario.gains[b][0]):
            assert 0 <= g <= (7 if t == 1 else 15)


@pytest.mark.parametrize("variant", [
    pytest.param({}, id="specification"),
    pytest.param({"grad_shift": 8, "rec_bits": 30}, id="lms_precision"),
])
def test_fixed_follows_float(short_scenario, variant):
    scenario, sources = short_scenario
    options = fixed.Options(**variant)
    setup = fixed.Setup(list(scenario.setup.writes), [])
    sc.write_plan_tables(scenario)
    setup.writes = list(scenario.setup.writes)
    setup.command(0, host.LMS_MU, 0, data0=0xE000)
    setup.command(0, host.LMS_C, 0, data0=16)
    setup.command(0, host.LMS_CTRL, 0, data0=1)
    for b in range(4):
        delay = sc.nominal_delay(sources[b]) - 3
        A = sc.fit_coefficients(scenario, b, 0, delay, (0, 0), stop=12000)
        setup.command(0, host.PLAN_SELECT, b, 0)
        setup.command(0, host.DELAY, b, data0=delay)
        for t in range(3):
            for k in range(8):
                for imag in range(2):
                    setup.write(0, host.shadow_address(b, t, k, imag), int(A[t, k, imag]) & 0x3FFFF)
        setup.command(1, host.COMMIT, b)
        setup.command(16, host.BYPASS, b, data0=0)
        setup.command(2000, host.LMS_EN, b, data0=1)
    res_fixed, models = fixed.run(scenario.stimulus(), setup, options)
    res_float, floats = floatmodel.run(scenario.stimulus(), setup, options)
    for b in range(4):
        signal = scenario.signals[b]
        assert sum(e["valid"] for e in models[b].lms_log) >= 15
        fx = measure.suppression_db(signal.pim, res_fixed[:, b], signal.noise, 12288, 24576)
        if b < 3:
            assert fx > 25, (b, fx)
        # residuals of the two models agree to 30 dB below the PIM
        difference = measure.complex_samples(res_fixed[12288:, b]) - measure.complex_samples(res_float[12288:, b])
        agreement = 10 * np.log10(measure.band_power(signal.pim[12288:]) / measure.band_power(difference))
        assert agreement > 30, (b, agreement)


def test_300k_samples_run_quickly(short_scenario):
    import time
    rng = np.random.default_rng(3)
    samples = 300000
    tx = np.round(rng.normal(0, 4000, (samples, 4, 2, 2))).astype(np.int64)
    rx = np.round(rng.normal(0, 300, (samples, 4, 2))).astype(np.int64)
    setup = fixed.Setup()
    for b in range(4):
        for t in range(3):
            setup.write(0, host.plan_table_address(b, 0, t), host.plan_word(1, 0, 4, 1000 * (t + 1)))
        setup.command(0, host.PLAN_SELECT, b, 0)
        setup.command(0, host.BYPASS, b, data0=0)
        setup.command(0, host.LMS_EN, b, data0=1)
    setup.command(0, host.LMS_MU, 0, data0=0x4000)
    setup.command(0, host.LMS_CTRL, 0, data0=1)
    start = time.time()
    fixed.run(fixed.Stimulus(tx, rx), setup)
    assert time.time() - start < 30
