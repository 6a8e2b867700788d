# ----------------------------------------------------------------------------
# test_estimator.py : delay and phase estimator of the bit-exact model
# ----------------------------------------------------------------------------

import math

import numpy as np
import pytest

from model import figures, fixed, host

MOD = fixed.PHASE_MOD


def angle_units(re, im):
    return (math.atan2(im, re) / (2 * math.pi) * MOD) % MOD


def circular_error(a, b):
    return (a - b + MOD // 2) % MOD - MOD // 2


def test_phase_angle_accuracy():
    rng = np.random.default_rng(5)
    vectors = [(1, 0), (0, 1), (-1, 0), (0, -1), (-5, 1), (-5, -1), (1 << 41, -(1 << 40)), (3, 3)]
    vectors += [tuple(int(x) for x in rng.integers(-(1 << 42), 1 << 42, 2)) for _ in range(2000)]
    for re, im in vectors:
        theta = fixed.phase_angle(re, im)
        assert 0 <= theta < MOD
        assert abs(circular_error(theta, angle_units(re, im))) <= 1.0, (re, im)
    assert fixed.phase_angle(0, 0) == 0


def reference_signal(rng, length):
    """Band-limited complex noise at the scale of a basis term (Q1.17 ints)."""
    white = rng.normal(size=length + 64) + 1j * rng.normal(size=length + 64)
    taps = np.hanning(9)
    shaped = np.convolve(white, taps, mode="same")[32:32 + length]
    shaped *= 20000 / np.std(shaped)
    return fixed.iq((np.round(shaped.real), np.round(shaped.imag)))


def run_estimate(u, rx, n0, delay, nominal, word=0x1234, offsets=(1000, 2000)):
    def u_at(index):
        index = np.asarray(index)
        out = np.zeros(index.shape + (2,), dtype=np.int64)
        valid = (index >= 0) & (index < len(u))
        out[valid] = u[index[valid]]
        return out
    return fixed.estimate(lambda index: rx[index], u_at, None, n0, delay, nominal, (word, 0), offsets)


@pytest.mark.parametrize("true_lag, phase", [(37, 0.7), (-12, -2.5), (0, 3.0)])
def test_estimate_finds_lag_and_phase(true_lag, phase):
    rng = np.random.default_rng(7)
    length = 4096
    u = reference_signal(rng, length)
    uc = u[:, 0] + 1j * u[:, 1]
    shifted = np.zeros(length, dtype=complex)
    if true_lag >= 0:
        shifted[true_lag:] = uc[:length - true_lag]
    else:
        shifted[:true_lag] = uc[-true_lag:]
    rxc = 0.05 * np.exp(1j * phase) * shifted + rng.normal(scale=30, size=length)
    rx = fixed.iq((np.round(rxc.real), np.round(rxc.imag)))

    delay, n0 = 300, 1500
    result = run_estimate(u, rx, n0, delay, nominal=delay + true_lag + 10)
    assert result["lock"]
    assert result["k"] == true_lag and result["delay"] == delay + true_lag
    theta = phase / (2 * math.pi) * MOD % MOD
    assert abs(circular_error(result["theta"], theta)) < 200
    expected = (1000 + result["theta"] - 2 * 0x1234 * true_lag) % MOD
    assert result["offset3"] == expected and result["offset5"] == 2000


def test_no_lock_on_noise_and_on_silence():
    rng = np.random.default_rng(8)
    u = reference_signal(rng, 4096)
    noise = fixed.iq((np.round(rng.normal(scale=500, size=4096)), np.round(rng.normal(scale=500, size=4096))))
    assert not run_estimate(u, noise, 1500, 300, 310)["lock"]
    silent = np.zeros((4096, 2), dtype=np.int64)
    assert not run_estimate(u, silent, 1500, 300, 310)["lock"]
    assert not run_estimate(np.zeros_like(u), noise, 1500, 300, 310)["lock"]


def test_ties_take_the_smallest_lag():
    # a period-2 reference correlates equally at every other lag
    length = 4096
    u = np.zeros((length, 2), dtype=np.int64)
    u[0::2, 0] = 1000
    rx = u.copy()
    # an even window start, so the first lag is one of the peaks
    nominal = 300 + fixed.window_start(300) % 2
    result = run_estimate(u, rx, 1500, 300, nominal)
    start = fixed.window_start(nominal)
    assert result["k"] == start - 300


LAST_START = fixed.DEPTH - fixed.EST_WINDOW + fixed.EST_PEAK_TAP


@pytest.mark.parametrize("nominal, first_lag", [(0, 0), (100, 0), (1000, LAST_START), (fixed.DEPTH - 1, LAST_START),
                                               (500, 500 + fixed.EST_PEAK_TAP - fixed.EST_WINDOW // 2)])
def test_window_is_clipped_to_the_delay_range(nominal, first_lag):
    # a flat reference makes every lag equal, so the smallest lag of the window wins
    length = 6000
    u = np.zeros((length, 2), dtype=np.int64)
    u[:, 0] = 1000
    rx = u.copy()
    result = run_estimate(u, rx, 2500, 10, nominal)
    assert result["delay"] == first_lag
    assert 0 <= result["delay"] <= fixed.DEPTH - 1


def estimator_branch(samples, commands, estimator=True, enable=(1, 0, 0)):
    rng = np.random.default_rng(9)
    tx = np.round(rng.normal(0, 5000, (samples, 4, 2, 2))).astype(np.int64)
    rx = np.round(rng.normal(0, 100, (samples, 4, 2))).astype(np.int64)
    setup = fixed.Setup()
    for t in range(3):
        setup.write(0, host.plan_table_address(0, 0, t), host.plan_word(enable[t], 0, 4, 0x100 * (t + 1)))
    setup.command(10, host.PLAN_SELECT, 0, 0)
    setup.command(10, host.BYPASS, 0, data0=0)
    for index, kind, data0 in commands:
        setup.command(index, kind, 0, data0=data0)
    _, models = fixed.run(fixed.Stimulus(tx, rx), setup, fixed.Options(estimator=estimator), branches=[0])
    return models[0]


def test_estimate_request_forces_bypass_until_result():
    model = estimator_branch(40000, [(2000, host.ESTIMATE, 40)])
    result = model.est_log[0]
    assert result["grant"] == 2000 and result["n0"] == 2000 + fixed.DEPTH + fixed.EST_PEAK_TAP
    assert result["result_index"] == 2000 + fixed.EST_LATENCY
    assert not model.bypass[2000]
    assert model.bypass[2001:result["result_index"] + 1].all()
    assert not model.bypass[result["result_index"] + 1:result["result_index"] + 100].any()
    assert not result["lock"] and result["outcome"] == fixed.EST_NO_LOCK
    retry = model.est_log[1]
    assert retry["source"] == fixed.EST_RETRY_SOURCE
    assert retry["grant"] == result["result_index"] + fixed.EST_RETRY
    # retries do not force bypass
    assert not model.bypass[retry["grant"]:retry["grant"] + 1000].any()


def test_estimate_refused_without_enabled_term():
    model = estimator_branch(20000, [(2000, host.ESTIMATE, 40)], enable=(0, 0, 0))
    assert len(model.est_log) == 1
    entry = model.est_log[0]
    assert entry["refused"] and entry["grant"] == 2000 and entry["result_index"] == 2000
    assert not model.bypass[2000:2100].any() or model.force


def test_estimate_command_has_no_effect_without_estimator():
    with_cmd = estimator_branch(20000, [(2000, host.ESTIMATE, 40)], estimator=False)
    without = estimator_branch(20000, [], estimator=False)
    assert with_cmd.est_log == []
    assert np.array_equal(with_cmd.r, without.r)


# ----------------------------------------------------------------------------
# Shared estimator: grants, drops, cancels and relock requests
# ----------------------------------------------------------------------------

def shared_run(samples, commands, absent=(), branches=(0, 1)):
    rng = np.random.default_rng(10)
    tx = np.round(rng.normal(0, 5000, (samples, 4, 2, 2))).astype(np.int64)
    rx = np.round(rng.normal(0, 100, (samples, 4, 2))).astype(np.int64)
    present = np.ones((samples, 3), dtype=bool)
    for group, start, stop in absent:
        present[start:stop, group] = False
    setup = fixed.Setup()
    for b in branches:
        setup.write(0, host.plan_table_address(b, 0, 0), host.plan_word(1, 0, 4, 0x100))
        setup.command(10, host.PLAN_SELECT, b, 0)
        setup.command(10, host.BYPASS, b, data0=0)
    for index, kind, branch, data0 in commands:
        setup.command(index, kind, branch, data0=data0)
    _, models = fixed.run(fixed.Stimulus(tx, rx, present), setup, branches=list(branches))
    return models


def test_two_requests_at_once_are_granted_in_branch_order():
    models = shared_run(36000, [(2000, host.ESTIMATE, 1, 40), (2000, host.ESTIMATE, 0, 40)])
    first, second = models[0].est_log[0], models[1].est_log[0]
    assert first["grant"] == 2000
    assert second["grant"] == first["result_index"] == 2000 + fixed.EST_LATENCY
    assert models[1].bypass[2001:second["result_index"] + 1].all()


def test_request_during_its_own_estimate_is_dropped():
    models = shared_run(20000, [(2000, host.ESTIMATE, 0, 40), (3000, host.ESTIMATE, 0, 60)])
    hosts = [e for e in models[0].est_log if e["source"] == fixed.EST_HOST]
    assert len(hosts) == 1 and hosts[0]["nominal"] == 40
    assert models[0].estimator.dropped[0] == 1


def test_delay_command_cancels_the_running_estimate():
    models = shared_run(30000, [(2000, host.ESTIMATE, 0, 40), (5000, host.DELAY, 0, 7)])
    entry = models[0].est_log[0]
    assert entry["outcome"] == fixed.EST_CANCELLED and entry["result_index"] == 5000
    assert models[0].bypass[2001:5001].all() and not models[0].bypass[5001:5100].any()
    assert len(models[0].est_log) == 1 and models[0].delay == 7


def test_relock_requests_an_estimate_and_an_outage_cancels_it():
    # TXA absent twice: the first return raises a relock request, the second outage cancels it
    models = shared_run(24000, [], absent=[(0, 3000, 3100), (0, 9000, 9010)], branches=(0, 2))
    log = models[0].est_log
    assert log[0]["source"] == fixed.EST_RELOCK and log[0]["grant"] == 3100 + 15
    assert log[0]["outcome"] == fixed.EST_CANCELLED and log[0]["result_index"] == 9000
    running = models[0].estimator.running
    assert running["item"]["source"] == fixed.EST_RELOCK and running["grant"] == 9010 + 15
    assert not models[0].bypass[3100 + 16 + models[0].delay:8990].any()
    assert models[2].est_log == []


def test_grants_rotate_so_two_failing_branches_cannot_starve_a_third():
    # branches 0 and 1 never lock (receive noise only) and retry; branch 2 is
    # granted third, not after every retry of 0 and 1
    models = shared_run(60000, [(1000, host.ESTIMATE, b, 40) for b in (0, 1, 2)], branches=(0, 1, 2))
    grants = sorted((e["grant"], e["branch"]) for m in models.values() for e in m.est_log)
    assert [b for _, b in grants[:3]] == [0, 1, 2]
    assert grants[2][0] == 1000 + 2 * fixed.EST_LATENCY


def test_relock_result_keeps_the_measured_phase_out():
    rng = np.random.default_rng(11)
    samples = 24000
    model = fixed.Branch(0, np.zeros((samples, 2, 2), dtype=np.int64), np.zeros((samples, 2), dtype=np.int64),
                         np.ones(samples, dtype=bool), [])
    u = rng.integers(-20000, 20000, (samples, 2))
    model.u[0][fixed.PAD:fixed.PAD + samples] = u
    shifted = np.zeros_like(u)
    shifted[5:] = u[:-5]
    model.rx = (shifted * 0.3).astype(np.int64)[:, ::-1] * np.array([1, -1])   # turned by 90 degrees
    model.params = fixed.PlanParams.from_words([host.plan_word(1, 0, 0, 0x1234), 0, 0])
    model.delay, model.offset = 100, [1000, 2000]
    request = model.estimate_request(2000, 100)
    full = model.estimate_result(request)["applied"]
    ramp = model.estimate_result(request, measured_phase=False)["applied"]
    assert full[0] == ramp[0] == 102
    assert ramp[1] == (1000 - 2 * 0x1234 * 2) % fixed.PHASE_MOD and ramp[2] == 2000
    assert full[1] != ramp[1]


def test_relock_estimate_keeps_a_converged_branch_cancelling():
    data = figures.review_relock_drift()
    ramp, measured = data["ramp"], data["measured"]
    assert ramp["relock"]["outcome"] == fixed.EST_APPLIED and ramp["relock"]["k"] == 3
    assert ramp["before"] > 15 and ramp["after"] > ramp["before"] - 0.5
    # turning the reference by the drift that A already tracks loses the cancellation
    assert measured["after"] < measured["before"] - 6
    print("relock drift: ramp %.1f -> %.1f dB, measured phase %.1f -> %.1f dB"
          % (ramp["before"], ramp["after"], measured["before"], measured["after"]))
