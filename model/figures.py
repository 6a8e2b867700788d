# ----------------------------------------------------------------------------
# figures.py : suppression figures and review cases, with run records
# ----------------------------------------------------------------------------

import argparse
import contextlib
import os
import subprocess
import sys

import numpy as np

from model import est_cases, fixed, floatmodel, host, measure, scenario as sc

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_DB = 25.0
FIXED_FLOAT_DB = 0.5

# ----------------------------------------------------------------------------
# Variants of the update loop
# ----------------------------------------------------------------------------

# "specification" is the model as specified: T1 orthogonalized against T0
# with the plan's R, the estimator puts the correlation peak at FIR tap 3,
# and the LMS keeps the block energy at scale 2^16 (E >> 18), rounds the
# gradient by 8 bits and takes the reciprocal of 2^30 (delta shift 23).
# "t1_plain" is the same with R = 0. "plan" is the first draft of the
# specification (plain T1, peak at tap 0, E >> 24, gradient rounded by 16
# bits, reciprocal of 2^34), and the other two change one of its rules each.
# LMS_C is 2^-10 in every variant.
PLAN = dict(orthogonal=False, peak_tap=0, grad_shift=16, rec_bits=34, energy_shift=24)
VARIANTS = {
    "specification": dict(),
    "t1_plain": dict(orthogonal=False),
    "plan": dict(PLAN),
    "peak_tap_3": dict(PLAN, peak_tap=3),
    "lms_precision": dict(PLAN, grad_shift=8, rec_bits=30, energy_shift=18),
}
DEFAULT_VARIANTS = "specification,t1_plain,plan,peak_tap_3,lms_precision"


def options_for(variant):
    settings = {k: v for k, v in VARIANTS[variant].items() if k != "orthogonal"}
    return fixed.Options(estimator=True, **settings)


def orthogonal_in(variant):
    return VARIANTS[variant].get("orthogonal", True)


def lms_c(variant):
    """LMS_C for 2^-10 at the variant's energy scale."""
    return 1 << (34 - VARIANTS[variant].get("energy_shift", 18) - 10)


LMS_MU = 0xFFFF
SUPPRESSION_SAMPLES = 1310720
MEASURE_SAMPLES = 393216
WINDOW = 16384
DRIFT_PERIOD = 1 << 20
ESTIMATE_AT = 2048
LMS_AT = ESTIMATE_AT + fixed.EST_LATENCY + 64


PASSIVE_DELAY = 985         # release 2's nominal passive delay, samples


def sources_for(seed, drift_period=DRIFT_PERIOD, **extra):
    """Four branches at the nominal passive delay, with fractions 3/8, 5/8, 7/8 and 1/8 of a sample."""
    return [sc.PimSource(seed=seed + b, delay=8 * PASSIVE_DELAY + (3 + 2 * b) % 8, phase=2.1 + 1.3 * b,
                         drift_period=drift_period, **extra) for b in range(4)]


def start_branches(scenario, sources, lms_at=None, nominal_error=20):
    """Plan 0 selected, estimate requested with a nominal delay 20 samples off, then LMS on.

    The four requests share the estimator, so branch b's result comes (b + 1) EST_LATENCY
    samples after the request, and its LMS starts 64 samples later unless lms_at is given.
    """
    setup = scenario.setup
    for b in range(4):
        start = ESTIMATE_AT + (b + 1) * fixed.EST_LATENCY + 64 if lms_at is None else lms_at
        setup.command(16, host.PLAN_SELECT, b, 0)
        setup.command(16, host.BYPASS, b, data0=0)
        setup.command(ESTIMATE_AT, host.ESTIMATE, b, data0=sc.nominal_delay(sources[b]) + nominal_error)
        setup.command(start, host.LMS_EN, b, data0=1)


def measure_branches(scenario, residual, start, stop, band=None):
    band = band or (-sc.CHANNEL_HALF, sc.CHANNEL_HALF)
    figures = []
    for b in range(4):
        signal = scenario.signals[b]
        total = measure.suppression_db(signal.pim, residual[:, b], signal.noise, start, stop, band)
        windows = [f for _, f in measure.windowed_suppression(signal.pim, residual[:, b], signal.noise,
                                                               start, stop, WINDOW, band)]
        figures.append((total, min(windows)))
    return figures


# ----------------------------------------------------------------------------
# Suppression per plan
# ----------------------------------------------------------------------------

def _with_lms_c(setup, variant):
    commands = [c for c in setup.commands if c.kind != host.LMS_C]
    commands.insert(0, host.Command(0, host.LMS_C, 0, data0=lms_c(variant)))
    return fixed.Setup(list(setup.writes), commands)


def _variant_setup(scenario, variant, plain):
    """The scenario's setup with the variant's LMS_C and, for a plain-T1 variant, R = 0 and its gains."""
    writes = [w for w in scenario.setup.writes if host.decode_address(w[1])[0] != "plan_table"]
    for b in range(4):
        gains, ortho = (plain[b] if not orthogonal_in(variant)
                        else (scenario.gains[b][0], scenario.orthos[b][0]))
        for t, word in enumerate(sc.plan_words(scenario.plans[b][0], gains, ortho)):
            writes.append((0, host.plan_table_address(b, 0, t), word))
    commands = [c for c in scenario.setup.commands if c.kind != host.LMS_C]
    commands.insert(0, host.Command(0, host.LMS_C, 0, data0=lms_c(variant)))
    return fixed.Setup(writes, commands)


def settling(scenario, residual, start, stop):
    """Per branch, the first window start from which every window meets the target, or None."""
    result = []
    for b in range(4):
        signal = scenario.signals[b]
        band = (-sc.CHANNEL_HALF, sc.CHANNEL_HALF)
        windows = measure.windowed_suppression(signal.pim, residual[:, b], signal.noise, start, stop, WINDOW,
                                               band)
        settled = None
        for first, figure in windows:
            if figure < TARGET_DB:
                settled = None
            elif settled is None:
                settled = first
        result.append(settled)
    return result


def suppression(plan_name, variants, samples=SUPPRESSION_SAMPLES, seed=10, drift_period=DRIFT_PERIOD,
                freeze_at=None, mu=LMS_MU, keep=False, raise_g1=()):
    plan = sc.PLANS[plan_name]
    sources = sources_for(seed, drift_period)
    scenario = sc.build("suppression_" + plan_name, samples, [[plan]] * 4, sources)
    for b in raise_g1:
        scenario.gains[b][0][1] += 1
    plain = [sc.plan_settings(scenario.signals[b].tx, plan, orthogonal=False) for b in range(4)]
    sc.write_plan_tables(scenario)
    sc.lms_commands(scenario, mu=mu)
    start_branches(scenario, sources)
    if freeze_at is not None:
        for b in range(4):
            scenario.setup.command(freeze_at, host.LMS_EN, b, data0=0)

    start = samples - MEASURE_SAMPLES
    results = {}
    for variant in variants:
        options = options_for(variant)
        setup = _variant_setup(scenario, variant, plain)
        res_fixed, models = fixed.run(scenario.stimulus(), setup, options)
        res_float, _ = floatmodel.run(scenario.stimulus(), setup, options)
        orthogonal = orthogonal_in(variant)
        results[variant] = {
            "fixed": measure_branches(scenario, res_fixed, start, samples),
            "float": measure_branches(scenario, res_float, start, samples),
            "settled": settling(scenario, res_fixed, start - (start - LMS_AT) // WINDOW * WINDOW, samples),
            "estimates": [models[b].est_log[0] for b in range(4)],
            "gains": [scenario.gains[b][0] if orthogonal else plain[b][0] for b in range(4)],
            "orthos": [scenario.orthos[b][0] if orthogonal else 0 for b in range(4)],
            "saturated_rx": [int(np.sum(np.abs(s.rx) >= 32767)) for s in scenario.signals],
        }
        if keep:
            results[variant].update(scenario=scenario, sources=sources, models=models, residual=res_fixed)
    return results


# ----------------------------------------------------------------------------
# Carrier level step: R set for the first level, kept, or updated by the host
# ----------------------------------------------------------------------------

LEVEL_STEP_AT = 458752
LEVEL_UPDATE_AT = LEVEL_STEP_AT + 64
LEVEL_VARIANTS = ("specification", "r_updated", "t1_plain")


def t1_correlation(tx, plan, ortho):
    """abs(corr(T1, T0)) over the carriers given, T1 with the envelope factor less R 2^-14."""
    x1, x2 = sc._interpolated(tx[:, 0]), sc._interpolated(tx[:, 1])
    p, q = (x1, x2) if plan.side[0] == sc.UPPER else (x2, x1)
    t0 = p * p * np.conj(q)
    t1 = t0 * (2 * np.abs(p) ** 2 + 3 * np.abs(q) ** 2 - ortho / (1 << 14))
    return float(abs(np.vdot(t0, t1)) / np.sqrt(np.vdot(t0, t0).real * np.vdot(t1, t1).real))


def level_step(plan_name, step_db, samples=SUPPRESSION_SAMPLES, seed=10, mu=LMS_MU, variants=LEVEL_VARIANTS):
    """Both carriers of every branch change level by step_db at LEVEL_STEP_AT.

    "specification" keeps the R of the first level, "r_updated" has the host
    write the R of the new level into the plan table and select the plan
    again, and "t1_plain" has R = 0 throughout. Gains are kept in all three.
    """
    plan = sc.PLANS[plan_name]
    sources = sources_for(seed, level_step_at=LEVEL_STEP_AT, level_step_db=step_db)
    scenario = sc.build("level_" + plan_name, samples, [[plan]] * 4, sources)
    plain = [sc.plan_settings(scenario.signals[b].tx, plan, orthogonal=False) for b in range(4)]
    later = [sc.choose_ortho(scenario.signals[b].tx[LEVEL_STEP_AT:], plan) for b in range(4)]
    sc.write_plan_tables(scenario)
    sc.lms_commands(scenario, mu=mu)
    start_branches(scenario, sources)

    start = samples - MEASURE_SAMPLES
    results = {}
    for variant in variants:
        base = "t1_plain" if variant == "t1_plain" else "specification"
        setup = _variant_setup(scenario, base, plain)
        if variant == "r_updated":
            for b in range(4):
                setup.write(LEVEL_UPDATE_AT, host.plan_table_address(b, 0, host.ORTHO_WORD),
                            host.ortho_word(later[b]))
                setup.command(LEVEL_UPDATE_AT + 8, host.PLAN_SELECT, b, 0)
        options = options_for(base)
        res_fixed, models = fixed.run(scenario.stimulus(), setup, options)
        res_float, _ = floatmodel.run(scenario.stimulus(), setup, options)
        results[variant] = {
            "fixed": measure_branches(scenario, res_fixed, start, samples),
            "float": measure_branches(scenario, res_float, start, samples),
            "settled": settling(scenario, res_fixed, start - (start - LMS_AT) // WINDOW * WINDOW, samples),
            "estimates": [models[b].est_log[0] for b in range(4)],
            "gains": [scenario.gains[b][0] if base == "specification" else plain[b][0] for b in range(4)],
            "orthos": ([later[b] for b in range(4)] if variant == "r_updated"
                       else [scenario.orthos[b][0] if base == "specification" else 0 for b in range(4)]),
            "saturated_rx": [int(np.sum(np.abs(s.rx) >= 32767)) for s in scenario.signals],
        }
    after = slice(LEVEL_STEP_AT, LEVEL_STEP_AT + sc.ORTHO_SAMPLES)
    correlation = {name: [t1_correlation(scenario.signals[b].tx[after], plan, ortho[b]) for b in range(4)]
                   for name, ortho in (("specification", [scenario.orthos[b][0] for b in range(4)]),
                                       ("r_updated", later), ("t1_plain", [0] * 4))}
    return results, [scenario.orthos[b][0] for b in range(4)], correlation


# ----------------------------------------------------------------------------
# LMS step size against tracking lag
# ----------------------------------------------------------------------------

STEP_MEASURED = (0x8000, 0xE000, 0xFFFF)
STEP_PREDICTED = (0x4000, 0x8000, 0xC000, 0xE000, 0xFFFF, 0x18000, 0x20000, 0x28000)
STEP_MODES = 6


def drift_gains(source, samples, n):
    """Order-3 and order-5 drift gains of a PIM source at receive sample n, as scenario.pim draws them."""
    rng = np.random.default_rng(source.seed)
    for _ in range(4):
        rng.normal(size=samples)
    start = rng.uniform(0, 2 * np.pi, size=4)
    t = np.asarray(n, dtype=float) - source.delay / sc.OVERSAMPLE
    gains = []
    for order in range(2):
        period = source.drift_period * (1.0 + 0.37 * order)
        amplitude = 1 + source.drift_gain * np.sin(2 * np.pi * t / period + start[2 * order])
        angle = source.drift_phase * np.sin(2 * np.pi * t / (1.21 * period) + start[2 * order + 1])
        gains.append(amplitude * np.exp(1j * angle))
    return gains


def tracking(scenario, sources, model, plan, b, lms_start, steps):
    """First-order tracking analysis of one branch's LMS from its own basis samples.

    The drifting optimum is a(n) = g3(n) a3 + g5(n) a5, with a3 and a5 fitted
    to the receive PIM over the run. The recursion a += mu (R_k / E_k)(a(n_k) - a)
    uses each block's own R_k and E_k and no noise, so it gives the lag alone.
    """
    samples = scenario.samples
    terms = [t for t in range(fixed.TERMS) if plan.enable[t]]
    size = len(terms) * fixed.TAPS
    u = [model.u[t][:, 0] + 1j * model.u[t][:, 1] for t in terms]

    def basis_rows(lo, hi):
        return np.stack([u[i][fixed.PAD + lo - k:fixed.PAD + hi - k] for i in range(len(terms))
                         for k in range(fixed.TAPS)], axis=1)

    # drifting optimum
    pim = scenario.signals[b].pim
    g3, g5 = drift_gains(sources[b], samples, np.arange(samples))
    first = lms_start + fixed.LMS_BLOCK
    chunks = [(lo, min(samples, lo + 65536)) for lo in range(first, samples, 65536)]
    gram = np.zeros((2 * size, 2 * size), dtype=complex)
    rhs = np.zeros(2 * size, dtype=complex)
    for lo, hi in chunks:
        x = basis_rows(lo, hi)
        z = np.concatenate([x * g3[lo:hi, None], x * g5[lo:hi, None]], axis=1)
        gram += z.conj().T @ z
        rhs += z.conj().T @ pim[lo:hi]
    solution = np.linalg.solve(gram, rhs)
    a3, a5 = solution[:size], solution[size:]
    optimum = lambda n: g3[n] * a3 + g5[n] * a5
    floor = np.zeros(samples, dtype=complex)
    for lo, hi in chunks:
        x = basis_rows(lo, hi)
        floor[lo:hi] = pim[lo:hi] - (x @ a3) * g3[lo:hi] - (x @ a5) * g5[lo:hi]

    # the branch's blocks, as the engine forms them
    blocks = []
    for j in range(b, samples // fixed.LMS_SLOT, 4):
        n0 = fixed.LMS_SLOT * j
        if n0 - fixed.LMS_HISTORY >= lms_start:
            x = basis_rows(n0, n0 + fixed.LMS_BLOCK)
            R = x.conj().T @ x
            blocks.append((n0, R, float(np.trace(R).real)))
    energies = np.array([e for _, _, e in blocks])
    normalized = sum(R / e for _, R, e in blocks) / len(blocks)
    per_sample = sum(R for _, R, _ in blocks) / (len(blocks) * fixed.LMS_BLOCK)
    kappa, vectors = np.linalg.eigh(normalized)
    order = np.argsort(kappa)[::-1]
    power = np.mean(np.abs(pim[first:]) ** 2)
    modes = []
    for i in order[:STEP_MODES]:
        v = vectors[:, i]
        weight = float((v.conj() @ per_sample @ v).real)
        modes.append((float(kappa[i]), weight * abs(v.conj() @ a3) ** 2 / power,
                      weight * abs(v.conj() @ a5) ** 2 / power))

    windows = range(samples - MEASURE_SAMPLES, samples - WINDOW + 1, WINDOW)
    reference = [measure.band_power(pim[w:w + WINDOW]) for w in windows]
    floors = [10 * np.log10(p / measure.band_power(floor[w:w + WINDOW])) for p, w in zip(reference, windows)]
    predicted = {}
    for mu in steps:
        a = optimum(blocks[0][0])
        error = np.zeros(samples, dtype=complex)
        for i, (n0, R, e) in enumerate(blocks):
            if not np.all(np.isfinite(a)) or np.max(np.abs(a)) > 1e12:
                break
            a = a + mu / 65536 * (R / e) @ (optimum(n0 + fixed.LMS_BLOCK // 2) - a)
            apply = n0 + fixed.LMS_APPLY
            stop = blocks[i + 1][0] + fixed.LMS_APPLY if i + 1 < len(blocks) else samples
            stop = min(stop, samples)
            x = basis_rows(apply, stop)
            error[apply:stop] = x @ a - (x @ a3) * g3[apply:stop] - (x @ a5) * g5[apply:stop]
        with np.errstate(all="ignore"):
            lag = [10 * np.log10(p / measure.band_power(error[w:w + WINDOW])) for p, w in zip(reference, windows)]
        predicted[mu] = min(lag) if np.all(np.isfinite(lag)) else float("-inf")
    return {"modes": modes, "floor": min(floors), "predicted": predicted,
            "energy": (float(np.median(energies)) / 2.0 ** 34, float(np.mean(energies) * np.mean(1 / energies)))}


def lms_step(plan_name, samples=SUPPRESSION_SAMPLES, seed=10):
    """The four-times-faster drift case at the steps of STEP_MEASURED, and the lag analysis."""
    period = DRIFT_PERIOD // 4
    plan = sc.PLANS[plan_name]
    measured = {}
    for mu in STEP_MEASURED:
        measured[mu] = suppression(plan_name, ["specification"], samples, seed, drift_period=period, mu=mu,
                                   keep=(mu == STEP_MEASURED[-1]))["specification"]
    kept = measured[STEP_MEASURED[-1]]
    analysis = [tracking(kept["scenario"], kept["sources"], kept["models"][b], plan, b,
                         LMS_AT + b * fixed.EST_LATENCY, STEP_PREDICTED) for b in range(4)]

    # a branch that misses at the largest step is run again with T1 one bit louder
    missed = [b for b in range(4) if kept["fixed"][b][1] < TARGET_DB] if plan.enable[1] else []
    raised = None
    if missed:
        raised = suppression(plan_name, ["specification"], samples, seed, drift_period=period,
                             mu=STEP_MEASURED[-1], raise_g1=missed)["specification"]
        raised["branches"] = missed
        raised["t1_peak"] = [t1_peak(kept["scenario"].signals[b].tx, plan, kept["scenario"].orthos[b][0],
                                     raised["gains"][b]) for b in missed]
    for data in measured.values():
        for key in ("scenario", "sources", "models", "residual"):
            data.pop(key, None)
    return measured, analysis, period, raised


def t1_peak(tx, plan, ortho, gains):
    """Largest T1 magnitude at the branch's gains, relative to the 18-bit full scale."""
    x1, x2 = sc._interpolated(tx[:, 0]), sc._interpolated(tx[:, 1])
    p, q = (x1, x2) if plan.side[0] == sc.UPPER else (x2, x1)
    t1 = p * p * np.conj(q) * (2 * np.abs(p) ** 2 + 3 * np.abs(q) ** 2 - ortho / (1 << 14))
    return float(np.max(np.abs(t1)) * 2.0 ** (gains[0] + gains[1]))


# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

def _single_branch(plan_names, source, samples, name):
    """Scenario with branch 0 of interest; the other branches idle on the same signal."""
    plans = [sc.PLANS[p] for p in plan_names]
    scenario = sc.build(name, samples, [plans] * 4, [source] * 4)
    sc.write_plan_tables(scenario)
    return scenario


def _commit_coefficients(setup, A, index, branch=0):
    for t in range(fixed.TERMS):
        for k in range(fixed.TAPS):
            for imag in range(2):
                setup.write(index, host.shadow_address(branch, t, k, imag), int(A[t, k, imag]) & 0x3FFFF)
    setup.command(index, host.COMMIT, branch)


def _suppression(scenario, residual, start, stop, band=None):
    signal = scenario.signals[0]
    band = band or (-sc.CHANNEL_HALF, sc.CHANNEL_HALF)
    return measure.suppression_db(signal.pim, residual[:, 0], signal.noise, start, stop, band)


def review_t2_only(samples=98304, seed=31):
    """Plan with T2 only: the estimate correlates with T2, locks; a no-lock result holds and retries."""
    source = sc.PimSource(seed=seed, delay=8 * 150 + 5, drift_gain=0, drift_phase=0)
    scenario = _single_branch(["im5"], source, samples, "review_t2_only")

    # receive PIM missing while the second estimate captures
    quiet = (24000, 44000)
    signal = scenario.signals[0]
    signal.pim[quiet[0]:quiet[1]] = 0
    signal.rx[:] = sc.quantize(signal.pim + signal.noise)

    options = fixed.Options(estimator=True)
    setup = scenario.setup
    setup.command(16, host.PLAN_SELECT, 0, 0)
    setup.command(16, host.BYPASS, 0, data0=0)
    setup.command(ESTIMATE_AT, host.ESTIMATE, 0, data0=sc.nominal_delay(source) + 20)
    _, first = fixed.run(scenario.stimulus(), setup, options, branches=[0])
    lock = first[0].est_log[0]

    # coefficients fitted at the estimated delay and offsets, committed after the result
    delay, offset3, offset5 = lock["applied"]
    A = sc.fit_coefficients(scenario, 0, 0, delay, (offset3, offset5), stop=quiet[0])
    _commit_coefficients(setup, A, 20000)
    second_request = 25000
    setup.command(second_request, host.ESTIMATE, 0, data0=sc.nominal_delay(source) + 20)
    residual, models = fixed.run(scenario.stimulus(), setup, options, branches=[0])
    model = models[0]

    no_lock = model.est_log[1]
    retry = model.est_log[2]
    result_index = no_lock["result_index"]
    held = (result_index + 64, result_index + 64 + 8192)
    return {
        "lock": lock, "no_lock": no_lock, "retry": retry,
        "reference": lock["reference"],
        "delay_expected": sc.nominal_delay(source),
        "bypass_during": bool(model.bypass[second_request + 1:result_index + 1].all()),
        "bypass_after": int(np.argmax(~model.bypass[result_index + 1:])),
        "delay_held": int(model.delay),
        "A_held": bool(np.array_equal(model.A, A)),
        "suppression_before": _suppression(scenario, residual, 20500, quiet[0]),
        "suppression_held": _suppression(scenario, residual, max(held[0], quiet[1]), quiet[1] + 8192),
    }


def review_relock_drift(samples=73728, seed=34, outage=(44000, 44040)):
    """Converged branch, PIM phase drifting, a TXA outage and its relock estimate, with the
    relock result's offsets from the NCO ramp only (specified) or from the measured phase."""
    source = sc.PimSource(seed=seed, delay=8 * 130 + 3, drift_gain=0, drift_phase=1.5)
    scenario = _single_branch(["im3"], source, samples, "review_relock_drift")
    sc.lms_commands(scenario, mu=LMS_MU)
    setup = scenario.setup
    setup.command(16, host.PLAN_SELECT, 0, 0)
    setup.command(16, host.BYPASS, 0, data0=0)
    setup.command(ESTIMATE_AT, host.ESTIMATE, 0, data0=sc.nominal_delay(source) + 20)
    setup.command(ESTIMATE_AT + fixed.EST_LATENCY + 64, host.LMS_EN, 0, data0=1)

    # the LMS stops 1,088 samples ahead of the relock result, so both windows see one A
    result_index = outage[1] + fixed.EST_RELOCK_RUN - 1 + fixed.EST_LATENCY
    setup.command(result_index - 1088, host.LMS_EN, 0, data0=0)
    stimulus = scenario.stimulus()
    present = np.ones((samples, 3), dtype=bool)
    present[outage[0]:outage[1], 0] = False
    stimulus.present = present

    results = {}
    for name, relock_phase in (("ramp", False), ("measured", True)):
        options = fixed.Options(relock_phase=relock_phase)
        residual, models = fixed.run(stimulus, _with_lms_c(setup, "specification"), options, branches=[0])
        relock = [e for e in models[0].est_log if e["source"] == fixed.EST_RELOCK][0]
        end = relock["result_index"]
        results[name] = {
            "relock": relock,
            "before": _suppression(scenario, residual, end - 1024, end),
            "after": _suppression(scenario, residual, end + 1, end + 1025),
        }
    return results


def review_plan_return(samples=65536, seed=32, gap=1008):
    """Plan A, plan B for `gap` samples, back to A: the restored coefficients still cancel."""
    source = sc.PimSource(seed=seed, delay=8 * 120 + 3, drift_gain=0, drift_phase=0)
    scenario = _single_branch(["im3", "im3_shifted"], source, samples, "review_plan_return")
    words = [scenario.plans[0][p].words()[0] for p in range(2)]
    delay = sc.nominal_delay(source) - 3
    offsets = (0x15A5A, 0)
    switch = 40000

    results = {"words": words, "phase_step": (2 * gap * (words[1] - words[0])) % fixed.PHASE_MOD}
    for name, accumulator in (("absolute", False), ("accumulator", True)):
        options = fixed.Options(accumulator_nco=accumulator)
        A = sc.fit_coefficients(scenario, 0, 0, delay, offsets, stop=switch)
        setup = fixed.Setup(list(scenario.setup.writes), [])
        setup.command(0, host.PLAN_SELECT, 0, 0)
        setup.command(0, host.DELAY, 0, data0=delay)
        setup.command(0, host.PHASE, 0, data0=offsets[0], data1=offsets[1])
        _commit_coefficients(setup, A, 0)
        setup.command(16, host.BYPASS, 0, data0=0)
        setup.command(switch, host.PLAN_SELECT, 0, 1)
        setup.command(switch + gap, host.PLAN_SELECT, 0, 0)
        residual, models = fixed.run(scenario.stimulus(), setup, options, branches=[0])
        back = switch + gap + 64
        results[name] = {
            "before": _suppression(scenario, residual, switch - 16384, switch),
            "after": _suppression(scenario, residual, back, back + 16384),
            "restored": bool(np.array_equal(models[0].A, A)),
        }
    return results


def review_common_offset(samples=81920, seed=33):
    """IM3 and IM5 in band, path one sample longer; separate IM3/IM5 offsets against one offset."""
    change = 28672
    source = sc.PimSource(seed=seed, delay=8 * 140 + 2, drift_gain=0, drift_phase=0,
                          delay_step_at=change, delay_step=8)
    scenario = _single_branch(["im3im5"], source, samples, "review_common_offset")
    plan = scenario.plans[0][0]
    bands = {"IM3": sc.spur_band(plan, 0), "IM5": sc.spur_band(plan, 2)}
    # the second capture starts 2,048 samples after the change at either DEPTH
    second = change + 2048 - fixed.DEPTH

    # one more sample of path turns each spur by -f T, f taken from the composite centre
    physical = [int(round(-plan.spur(t) / sc.SAMPLE_RATE * fixed.PHASE_MOD)) % fixed.PHASE_MOD for t in (0, 2)]
    results = {"bands": bands}
    for name, common in (("separate", False), ("common", True)):
        options = fixed.Options(estimator=True, common_offset=common)
        setup = fixed.Setup(list(scenario.setup.writes), [])
        setup.command(16, host.PLAN_SELECT, 0, 0)
        setup.command(16, host.BYPASS, 0, data0=0)
        setup.command(ESTIMATE_AT, host.ESTIMATE, 0, data0=sc.nominal_delay(source) + 20)
        _, first = fixed.run(scenario.stimulus(), setup, options, branches=[0])
        lock = first[0].est_log[0]
        delay, offset3, offset5 = lock["applied"]
        A = sc.fit_coefficients(scenario, 0, 0, delay, (offset3, offset5), stop=change)
        fitted_at = lock["result_index"] + 64
        _commit_coefficients(setup, A, fitted_at)
        setup.command(second, host.ESTIMATE, 0, data0=sc.nominal_delay(source) + 20)
        residual, models = fixed.run(scenario.stimulus(), setup, options, branches=[0])
        relock = models[0].est_log[1]
        after = relock["result_index"] + 64
        moved = [(relock["applied"][g + 1] - lock["applied"][g + 1]) % fixed.PHASE_MOD for g in range(2)]
        results[name] = {
            "first": lock, "second": relock,
            "phase_error_deg": [((moved[g] - physical[g] + fixed.PHASE_MOD // 2) % fixed.PHASE_MOD
                                 - fixed.PHASE_MOD // 2) * 360 / fixed.PHASE_MOD for g in range(2)],
            "before": {k: _suppression(scenario, residual, fitted_at + 64, change, band)
                       for k, band in bands.items()},
            "after": {k: _suppression(scenario, residual, after, samples, band) for k, band in bands.items()},
        }
    return results


# ----------------------------------------------------------------------------
# Path change
# ----------------------------------------------------------------------------

PATH_SCRIPT = os.path.join(ROOT, "tests", "cases", "tb_est_path.script")
PATH_SAMPLES = 22528                # the CI case's length
PATH_SEEDS = range(202, 234)        # branch 2's PIM source, seen while the estimator's method was chosen
PATH_SEEDS_FURTHER = range(234, 298)    # first run with the method fixed
PATH_BRANCH = 2
PATH_SPAN = 2048
PATH_LONG_SAMPLES = 151552
PATH_LONG_SEEDS = range(202, 210)
PATH_LONG_SPANS = ((1, 2048), (2049, 4096), (4097, 8192), (8193, 16384), (16385, 32768))
PATH_BEFORE = (est_cases.PATH_STEP_AT - 1008, est_cases.PATH_STEP_AT)


def _path_run(scenario, commands=(), plain_tables=False):
    setup = est_cases.script_setup(scenario, PATH_SCRIPT, commands)
    if plain_tables:
        setup.writes = [(index, addr, 0 if host.decode_address(addr)[0] == "plan_table"
                         and host.decode_address(addr)[2][1] == host.ORTHO_WORD else data)
                        for index, addr, data in setup.writes]
    residual, models = fixed.run(scenario.stimulus(), setup, branches=[PATH_BRANCH])
    return residual, models[PATH_BRANCH]


def _path_result(model):
    applied = [e for e in model.est_log if e["outcome"] == fixed.EST_APPLIED]
    if not applied:
        raise ValueError("branch %d: the estimate did not lock" % PATH_BRANCH)
    return applied[-1]


def _group_estimates(model, start, stop):
    """FIR output of the IM3 terms and of T2 over a span, full-scale units."""
    parts = []
    for t in range(fixed.TERMS):
        u = model.u[t][fixed.PAD:, 0] + 1j * model.u[t][fixed.PAD:, 1]
        acc = sum((int(model.A[t, k, 0]) + 1j * int(model.A[t, k, 1])) * u[start - k:stop - k]
                  for k in range(fixed.TAPS))
        parts.append(acc / 2.0 ** 32)
    return parts[0] + parts[1], parts[2]


def _best_turns(target, im3, im5):
    """Turns of the IM3 and IM5 estimates, in radians, that leave the least in-channel residual."""
    def power(a3, a5):
        return measure.band_power(target - np.exp(1j * a3) * im3 - np.exp(1j * a5) * im5,
                                  segment=est_cases.SEGMENT)
    coarse = np.deg2rad(np.arange(-180.0, 180.0, 3.0))
    fine = np.deg2rad(np.arange(-3.0, 3.01, 0.25))
    a3 = a5 = 0.0
    for grid, relative in ((coarse, False), (coarse, False), (fine, True), (fine, True)):
        a3 = min(grid + (a3 if relative else 0), key=lambda a: power(a, a5))
        a5 = min(grid + (a5 if relative else 0), key=lambda a: power(a3, a))
    return a3, a5, 10 * np.log10(measure.band_power(target, segment=est_cases.SEGMENT) / power(a3, a5))


def _t1_t0_correlation(model, start, stop):
    """abs(corr(T1, T0)) of the branch's basis samples over a span."""
    u0, u1 = [model.u[t][fixed.PAD + start:fixed.PAD + stop] for t in (0, 1)]
    u0, u1 = u0[:, 0] + 1j * u0[:, 1], u1[:, 0] + 1j * u1[:, 1]
    return float(abs(np.vdot(u0, u1)) / np.sqrt(np.vdot(u0, u0).real * np.vdot(u1, u1).real))


def _pim_drift_deg(scenario, first, spans):
    """Turn of branch 2's third-order PIM gain from the capture at first to the span, degrees."""
    source = scenario.sources[PATH_BRANCH]
    rng = np.random.default_rng(source.seed)
    for _ in range(2):
        sc.carrier(rng, scenario.samples, scenario.plans[PATH_BRANCH][0].bandwidth)
    gain3, _ = sc._drift(scenario.samples * sc.OVERSAMPLE, source, rng)
    mean = lambda a, b: np.mean(gain3[a * sc.OVERSAMPLE:b * sc.OVERSAMPLE])
    return float(np.rad2deg(np.angle(mean(*spans) / mean(first, first + fixed.EST_LENGTH))))


def path_seed(seed, samples=PATH_SAMPLES, **source):
    """One seed of the path-change case: the estimate and the exact realignment of the held set.

    The exact realignment keeps A and stages DELAY and PHASE at the result index instead of the
    estimate's result, for the delays around the estimate's, with the phases of both spurs that
    leave the least residual. The LMS is off from the result index in those runs.
    """
    scenario = est_cases.est_path(samples, seed, **source)
    span = lambda e: (e["result_index"] + 1, e["result_index"] + PATH_SPAN + 1)
    figure = lambda residual, e: est_cases.suppression_over(scenario, residual, PATH_BRANCH, *span(e))

    residual, model = _path_run(scenario)
    estimate = _path_result(model)
    result = estimate["result_index"]
    data = {"seed": seed, "orthos": scenario.orthos[PATH_BRANCH][0], "k": estimate["k"],
            "applied": estimate["applied"], "result": result,
            "frame_delay": scenario.notes["delays"][PATH_BRANCH],
            "drift_deg": _pim_drift_deg(scenario, estimate["n0"], span(estimate)),
            "before": est_cases.suppression_over(scenario, residual, PATH_BRANCH, *PATH_BEFORE),
            "changed": est_cases.suppression_over(scenario, residual, PATH_BRANCH, est_cases.PATH_STEP_AT + 16,
                                                  estimate["grant"]),
            "estimate": figure(residual, estimate)}

    delay, offset3, offset5 = estimate["applied"]
    lms_off = (result, host.LMS_EN, PATH_BRANCH, 0, 0)
    held, model = _path_run(scenario, [lms_off])
    data["estimate_lms_off"] = figure(held, estimate)
    signal = scenario.signals[PATH_BRANCH]
    start, stop = span(estimate)
    target = measure.complex_samples(signal.rx[start:stop]) - signal.noise[start:stop]
    best = None
    for trial in (delay - 1, delay, delay + 1):
        commands = [lms_off, (result, host.DELAY, PATH_BRANCH, trial, 0),
                    (result, host.PHASE, PATH_BRANCH, offset3, offset5)]
        residual, model = _path_run(scenario, commands)
        a3, a5, value = _best_turns(target, *_group_estimates(model, start, stop))
        if trial == delay:
            # staged in place of the result, the estimate's own values give its own residual
            if not np.array_equal(residual, held):
                raise ValueError("seed %d: DELAY and PHASE at the result index differ from the result" % seed)
            data["phase_error_deg"] = (-np.rad2deg(a3), -np.rad2deg(a5))
        if trial == delay:
            data["exact_at_estimate"] = value
        if best is None or value > best[1]:
            best = (trial, value)
    data["exact_delay"], data["exact"] = best
    return data


def path_long(seed, mu, samples=PATH_LONG_SAMPLES):
    """Suppression after the result over later spans, with the LMS step mu."""
    scenario = est_cases.est_path(samples, seed, lms_mu=mu)
    residual, model = _path_run(scenario)
    result = _path_result(model)["result_index"]
    spans = list(PATH_LONG_SPANS) + [(PATH_LONG_SPANS[-1][1] + 1, samples - 1 - result)]
    return [(first, last, est_cases.suppression_over(scenario, residual, PATH_BRANCH, result + first,
                                                     result + last + 1)) for first, last in spans]


def path_change():
    scenario = est_cases.est_path(PATH_SAMPLES)
    cause = {}
    for name, plain in (("R in the plan tables", False), ("R = 0 in the plan tables", True)):
        residual, model = _path_run(scenario, plain_tables=plain)
        estimate = _path_result(model)
        result = estimate["result_index"]
        cause[name] = {
            "before": est_cases.suppression_over(scenario, residual, PATH_BRANCH, *PATH_BEFORE),
            "changed": est_cases.suppression_over(scenario, residual, PATH_BRANCH, est_cases.PATH_STEP_AT + 16,
                                                  estimate["grant"]),
            "after": est_cases.suppression_over(scenario, residual, PATH_BRANCH, result + 1,
                                                result + PATH_SPAN + 1),
            "applied": estimate["applied"], "k": estimate["k"],
            "correlation": [_t1_t0_correlation(model, *span) for span in
                            ((est_cases.PATH_STEP_AT, result + 1), (result + 1, result + PATH_SPAN + 1))]}
    seeds = [path_seed(seed) for seed in PATH_SEEDS]
    further = [path_seed(seed) for seed in PATH_SEEDS_FURTHER]
    long_runs = {(seed, mu): path_long(seed, mu) for mu in (sc.LMS_MU, LMS_MU) for seed in PATH_LONG_SEEDS}
    return cause, seeds, further, long_runs


# ----------------------------------------------------------------------------
# Causes of the estimate's misses
# ----------------------------------------------------------------------------

# Each variant reruns the path case with one rule of the estimate changed in
# floating point, or with the receive noise or the PIM drift taken out. peak
# is "largest" (|R|^2) or "ratio" (|R|^2 / Eu); phase is "single" (angle of
# R at k*), "pair" (T0, T1 fit at k*), "spurs" (T0, T2 fit at k*, both
# phases) or "three_lags" (R summed over k* - 1 to k* + 1). None is the
# bit-exact model as it stands.
CAUSE_VARIANTS = [
    ("single lag, largest |R|^2", ("largest", "single"), {}),
    ("single lag, largest |R|^2, no receive noise", ("largest", "single"), {"noise_rms": 0.0}),
    ("single lag, largest |R|^2, no PIM drift", ("largest", "single"), {"drift_gain": 0.0, "drift_phase": 0.0}),
    ("T0, T2 fit, largest |R|^2", ("largest", "spurs"), {}),
    ("R over three lags, largest |R|^2", ("largest", "three_lags"), {}),
    ("T0, T1 fit, largest |R|^2", ("largest", "pair"), {}),
    ("single lag, largest |R|^2 / Eu", ("ratio", "single"), {}),
    ("T0, T1 fit, largest |R|^2 / Eu (model)", None, {}),
    ("T0, T1 fit, largest |R|^2 / Eu, no PIM drift", None, {"drift_gain": 0.0, "drift_phase": 0.0}),
]


def _complex(samples):
    samples = np.asarray(samples)
    return samples[..., 0].astype(float) + 1j * samples[..., 1].astype(float)


def _weights(columns, target):
    basis = np.stack(columns, axis=1)
    return np.linalg.solve(basis.conj().T @ basis, basis.conj().T @ target)


def _variant_estimate(peak, phase):
    """fixed.estimate with the peak lag and the phases taken by another rule, lock and energies kept."""
    base = fixed.estimate

    def estimate(rx, u_ref_at, u_im5_at, n0, delay, nominal, words, offsets, lam=fixed.EST_LAMBDA,
                 length=fixed.EST_LENGTH, window=fixed.EST_WINDOW, depth=fixed.DEPTH, ref_group=fixed.IM3,
                 tap=fixed.EST_PEAK_TAP, u_pair_at=None):
        result = base(rx, u_ref_at, u_im5_at, n0, delay, nominal, words, offsets, lam, length, window, depth,
                      ref_group, tap, u_pair_at)
        if ref_group != fixed.IM3 or u_im5_at is None:
            return result
        start = fixed.window_start(nominal, window, depth, tap)
        lags = np.arange(start - delay, start - delay + window)
        i = np.arange(length)
        target = _complex(rx(n0 + i))
        rows = _complex(u_ref_at(n0 + i[None, :] - lags[:, None]))
        corr = rows.conj() @ target
        score = np.abs(corr) ** 2
        if peak == "ratio":
            energy = np.sum(np.abs(rows) ** 2, axis=1)
            score = np.divide(score, energy, out=np.zeros_like(score), where=energy > 0)
        best = int(np.argmax(score))
        k = int(lags[best])
        t0 = rows[best]
        t2 = _complex(u_im5_at(n0 + i - k))
        if phase == "single":
            z3, z5 = corr[best], np.vdot(t2, target)
        elif phase == "pair":
            z3, z5 = _weights([t0, _complex(u_pair_at(n0 + i - k))], target)[0], np.vdot(t2, target)
        elif phase == "spurs":
            z3, z5 = _weights([t0, t2], target)
        else:
            near = range(max(best - 1, 0), min(best + 2, window))
            z3 = sum(corr[j] for j in near)
            z5 = sum(np.vdot(_complex(u_im5_at(n0 + i - int(lags[j]))), target) for j in near)
        turns = lambda z: int(np.floor(np.angle(z) / (2 * np.pi) * fixed.PHASE_MOD + 0.5)) % fixed.PHASE_MOD
        theta3, theta5 = turns(z3), turns(z5)
        result.update({"k": k, "delay": delay + k, "theta": theta3, "theta5": theta5,
                       "offset3": (offsets[0] + theta3 - 2 * words[0] * k) % fixed.PHASE_MOD,
                       "offset5": (offsets[1] + theta5 - 2 * words[1] * k) % fixed.PHASE_MOD})
        return result
    return estimate


@contextlib.contextmanager
def _estimator_rule(rule):
    saved = fixed.estimate
    if rule is not None:
        fixed.estimate = _variant_estimate(*rule)
    try:
        yield
    finally:
        fixed.estimate = saved


def path_causes():
    runs = {}
    for name, rule, source in CAUSE_VARIANTS:
        with _estimator_rule(rule):
            runs[name] = [path_seed(seed, **source) for seed in PATH_SEEDS]
    return runs


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def git_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "model"], cwd=ROOT, capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" (model/ modified)" if dirty else "")


# taken when the run starts, so a commit made during a long run is not named
RUN_COMMIT = None


def _header(title, command, seeds):
    return ["# %s" % title, "",
            "| item | value |", "|---|---|",
            "| command | `%s` |" % command,
            "| seeds | %s |" % seeds,
            "| commit | %s |" % (RUN_COMMIT or git_state()), ""]


def _verdict(value, target):
    return "met" if value >= target else "missed"


def record_suppression(plan_name, results, command, seed, samples, drift_period):
    lines = _header("Suppression, plan %s" % plan_name, command, "%d..%d (branches 0..3)" % (seed, seed + 3))
    lines += [
        "The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by "
        "10 %% in amplitude and 0.25 rad in phase with a period of %d samples. The LMS of branch b starts at "
        "sample %d + %d b, 64 samples after its own estimate, because the four estimates share the estimator. "
        "The run has %d samples and the figures cover the last %d, in channel (+-9 MHz). Each figure is the "
        "PIM power over the residual PIM power in the whole measurement span, with the worst %d-sample window "
        "after it. LMS_MU is 0x%04X." % (drift_period, LMS_AT, fixed.EST_LATENCY, samples, MEASURE_SAMPLES, WINDOW,
                                          LMS_MU), "",
        "The table below lists the figures per variant and branch. Settled is the first window start from "
        "which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.", "",
        "| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window "
        "| within 0.5 dB | settled at |",
        "|---|---|---|---|---|---|---|---|---|"]
    for variant, data in results.items():
        for b in range(4):
            fx, fl = data["fixed"][b], data["float"][b]
            settled = data["settled"][b]
            lines.append("| %s | %d | %.1f (worst %.1f) | %.1f (worst %.1f) | %+.2f | %s | %s | %s | %s |"
                         % (variant, b, fx[0], fx[1], fl[0], fl[1], fx[0] - fl[0], _verdict(fx[0], TARGET_DB),
                            _verdict(fx[1], TARGET_DB), "yes" if abs(fx[0] - fl[0]) <= FIXED_FLOAT_DB else "no",
                            "never" if settled is None else "%d" % settled))
    lines += [""]
    for variant, data in results.items():
        lines.append("- %s: gains (g0, g1, g2) %s, R %s, receive samples at full scale %s" %
                     (variant, data["gains"], data["orthos"], data["saturated_rx"]))
    lines += ["", "Estimator results (specification rule, before any tap offset):", ""]
    for variant, data in results.items():
        lines.append("- %s: %s" % (variant, ", ".join("k=%d lock=%s" % (e["k"], e["lock"])
                                                      for e in data["estimates"])))
    return "\n".join(lines) + "\n"


def record_step(plan_name, measured, analysis, period, raised, command, seed, samples):
    updates = fixed.LMS_SLOT * 4
    rates = [2 * np.pi * updates / (period * f) for f in (1.0, 1.21, 1.37, 1.37 * 1.21)]
    lines = _header("LMS step against tracking lag, plan %s" % plan_name, command,
                    "%d..%d (branches 0..3)" % (seed, seed + 3))
    lines += [
        "The case is that of the drift record: the PIM coefficients drift by 10 %% in amplitude and 0.25 rad "
        "in phase with a period of %d samples, four times faster than the specification's, and the figures "
        "cover the last %d of %d samples. Each branch updates once every %d samples, so the drift turns by "
        "%.4f rad per update in the order-3 amplitude, %.4f in its phase, %.4f and %.4f in the order-5 "
        "amplitude and phase. The variant is specification throughout."
        % (period, MEASURE_SAMPLES, samples, updates, *rates), "",
        "## 1 Model runs", "",
        "The table below gives the fixed-point and floating-point figures per LMS_MU and branch, each the "
        "span figure with the worst %d-sample window after it." % WINDOW, "",
        "| LMS_MU | branch | fixed dB | float dB | fixed - float dB | 25 dB, worst window | settled at |",
        "|---|---|---|---|---|---|---|"]
    for mu, data in measured.items():
        for b in range(4):
            fx, fl = data["fixed"][b], data["float"][b]
            settled = data["settled"][b]
            lines.append("| 0x%04X | %d | %.1f (worst %.1f) | %.1f (worst %.1f) | %+.2f | %s | %s |"
                         % (mu, b, fx[0], fx[1], fl[0], fl[1], fx[0] - fl[0], _verdict(fx[1], TARGET_DB),
                            "never" if settled is None else "%d" % settled))
    lines += [
        "", "## 2 Modes of the update", "",
        "The mean of R_k / E_k over the branch's blocks (R_k the block's correlation matrix of the taps, E_k "
        "its trace, the engine's E) has eigenvalues kappa. An error along a mode shrinks by the factor "
        "1 - mu kappa per update, with mu = LMS_MU / 2^16. The shares are the PIM power that the fitted order-3 and order-5 "
        "coefficients put on each mode, relative to the whole PIM. The table below lists the %d largest "
        "modes per branch." % STEP_MODES, "",
        "| branch | " + " | ".join("mode %d: kappa, order 3, order 5" % (i + 1) for i in range(STEP_MODES)) + " |",
        "|---|" + "---|" * STEP_MODES]
    for b, data in enumerate(analysis):
        lines.append("| %d | " % b + " | ".join("%.4f, %.1f dB, %.1f dB" % (k, 10 * np.log10(s3 + 1e-30),
                                                                         10 * np.log10(s5 + 1e-30))
                                               for k, s3, s5 in data["modes"]) + " |")
    lines += [
        "", "## 3 Lag alone", "",
        "The recursion a += mu (R_k / E_k)(a(n_k) - a) runs on each branch's own blocks, with no noise, "
        "towards the drifting optimum a(n) = g3(n) a3 + g5(n) a5 fitted to the receive PIM. It gives the "
        "worst window of the lag alone. Steps above 0xFFFF do not fit the register and are shown for the "
        "trend. Floor is the worst window of the drifting optimum itself. The table below lists both, with "
        "the median block energy E and the factor mean(E) mean(1/E) of the gradient noise.", "",
        "| branch | " + " | ".join("0x%04X" % mu for mu in STEP_PREDICTED) + " | floor dB | median E | "
        "mean(E) mean(1/E) |",
        "|---|" + "---|" * (len(STEP_PREDICTED) + 3)]
    for b, data in enumerate(analysis):
        lines.append("| %d | " % b + " | ".join("%.1f" % data["predicted"][mu] if np.isfinite(data["predicted"][mu])
                                               else "unstable" for mu in STEP_PREDICTED)
                     + " | %.1f | %.3f | %.2f |" % (data["floor"], *data["energy"]))
    if raised:
        lines += [
            "", "## 4 T1 gain", "",
            "%s %s at 0x%04X. The run is repeated at that step with g1 one higher on %s, which "
            "quadruples the power of T1 in the block energy. The other branches are as before. The largest "
            "T1 magnitude at the raised gain is %s of full scale (above 1.0 a component can saturate). The "
            "table below gives the figures."
            % ("Branch" if len(raised["branches"]) == 1 else "Branches",
               ", ".join(str(b) for b in raised["branches"]) + (" misses" if len(raised["branches"]) == 1 else " miss"),
               STEP_MEASURED[-1],
               "it" if len(raised["branches"]) == 1 else "them", ", ".join("%.2f" % p for p in raised["t1_peak"])),
            "",
            "| branch | gains (g0, g1, g2) | fixed dB | float dB | fixed - float dB | 25 dB, worst window |",
            "|---|---|---|---|---|---|"]
        for b in range(4):
            fx, fl = raised["fixed"][b], raised["float"][b]
            lines.append("| %d | %s | %.1f (worst %.1f) | %.1f (worst %.1f) | %+.2f | %s |"
                         % (b, raised["gains"][b], fx[0], fx[1], fl[0], fl[1], fx[0] - fl[0],
                            _verdict(fx[1], TARGET_DB)))
    return "\n".join(lines) + "\n"


def record_review(data_a, data_b, data_c, command):
    lines = _header("Review cases: T2-only plan, plan return, separate IM3/IM5 offsets", command,
                    "31, 32, 33")
    a = data_a
    lines += [
        "## 1 Plan with T2 only", "",
        "The estimate is requested with a nominal delay 20 samples off. The table below lists its results.", "",
        "| item | value |", "|---|---|",
        "| reference term | T%d |" % a["reference"],
        "| first estimate | lock %s, D %d (expected %d), O_IM5 %d, O_IM3 %d |"
        % (a["lock"]["lock"], a["lock"]["delay"], a["delay_expected"], a["lock"]["offset5"], a["lock"]["offset3"]),
        "| suppression with fitted coefficients | %.1f dB |" % a["suppression_before"],
        "| second estimate, PIM absent in rx | lock %s, D kept %d |" % (a["no_lock"]["lock"], a["delay_held"]),
        "| bypass during the estimate | %s |" % ("yes" if a["bypass_during"] else "no"),
        "| samples to leave bypass after the result | %d |" % a["bypass_after"],
        "| coefficients held | %s |" % ("yes" if a["A_held"] else "no"),
        "| suppression with held values, PIM back | %.1f dB |" % a["suppression_held"],
        "| retry | %d samples after the result, lock %s, D %d |"
        % (a["retry"]["grant"] - a["no_lock"]["result_index"], a["retry"]["lock"], a["retry"]["delay"]), ""]
    b = data_b
    lines += [
        "## 2 Plan A, plan B for 1008 samples, plan A again", "",
        "Plan B's NCO word differs by %d, so 2016 sub-samples move an accumulated phase by %d (half a turn). "
        "LMS is off; the coefficients are the fitted ones." % (b["words"][1] - b["words"][0], b["phase_step"]),
        "", "The table below compares the absolute-index NCO with a phase accumulator.", "",
        "| NCO | before switch dB | after return dB | A restored |", "|---|---|---|---|"]
    for name in ("absolute", "accumulator"):
        lines.append("| %s | %.1f | %.1f | %s |" % (name, b[name]["before"], b[name]["after"],
                                                   "yes" if b[name]["restored"] else "no"))
    c = data_c
    lines += [
        "", "## 3 IM3 and IM5 in band, path one sample longer", "",
        "Carriers 9.99 MHz apart, IM3 at %.2f..%.2f MHz and IM5 at %.2f..%.2f MHz in the channel. The path "
        "gets one sample longer, the estimate is repeated and the stored coefficients are kept (LMS off)."
        % (c["bands"]["IM3"][0] / 1e6, c["bands"]["IM3"][1] / 1e6, c["bands"]["IM5"][0] / 1e6,
           c["bands"]["IM5"][1] / 1e6), "",
        "The table below gives the suppression per spur before the change and after the second estimate "
        "(negative means worse than bypass).", "",
        "| offsets | second estimate k | IM3 before dB | IM3 after dB | IM5 before dB | IM5 after dB "
        "| IM3 offset error deg | IM5 offset error deg |",
        "|---|---|---|---|---|---|---|---|"]
    for name in ("separate", "common"):
        d = c[name]
        lines.append("| %s | %d | %.1f | %.1f | %.1f | %.1f | %.1f | %.1f |"
                     % (name, d["second"]["k"], d["before"]["IM3"], d["after"]["IM3"], d["before"]["IM5"],
                        d["after"]["IM5"], d["phase_error_deg"][0], d["phase_error_deg"][1]))
    return "\n".join(lines) + "\n"


def _miss_cause(d):
    if d["exact_delay"] != d["applied"][0]:
        return ("delay %d, best %d (frame %d); exact realignment at the estimate's delay gives %.1f dB"
                % (d["applied"][0], d["exact_delay"], d["frame_delay"], d["exact_at_estimate"]))
    return "IM3 phase error %+.1f deg with the PIM drifting %+.1f deg" % (d["phase_error_deg"][0], d["drift_deg"])


def _seed_table(title, seeds, wanted):
    lines = [title, "",
             "| seed | R of T1 | lag | delay | frame | before dB | changed dB | estimate dB | held dB "
             "| exact dB (delay) | phase error IM3, IM5 deg | drift deg |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for d in seeds:
        lines.append("| %d | %d | %d | %d | %d | %.1f | %.1f | %.1f | %.1f | %.1f (%d) | %+.1f, %+.1f | %+.1f |"
                     % (d["seed"], d["orthos"], d["k"], d["applied"][0], d["frame_delay"], d["before"],
                        d["changed"], d["estimate"], d["estimate_lms_off"], d["exact"], d["exact_delay"],
                        *d["phase_error_deg"], d["drift_deg"]))
    estimate = [d["estimate"] for d in seeds]
    exact = [d["exact"] for d in seeds]
    below = [d for d in seeds if d["estimate"] < wanted["after"]]
    lines += ["", "Exact realignment gives %.1f to %.1f dB (median %.1f), the estimate %.1f to %.1f dB (median "
              "%.1f). The specification's figure after the result is %.1f dB. The estimate misses it in %d of %d "
              "seeds%s" % (min(exact), max(exact), float(np.median(exact)), min(estimate), max(estimate),
                           float(np.median(estimate)), wanted["after"], len(below), len(seeds),
                           ":" if below else ".")]
    if below:
        lines.append("")
        lines += ["- seed %d: %.1f dB, %s." % (d["seed"], d["estimate"], _miss_cause(d)) for d in below]
    return lines


def record_causes(runs, command, spec_path):
    wanted = est_cases.recovery_figures(spec_path)
    lines = _header("Path change: causes of the estimate's misses", command,
                    "%d..%d (branch 2 PIM source), others as the CI case" % (PATH_SEEDS[0], PATH_SEEDS[-1]))
    lines += [
        "The case is that of path_change.md, section 2, at DEPTH %d and W %d. Each variant changes one rule "
        "of the estimate, in floating point, or takes the receive noise or the drift of the PIM gains out of "
        "branch 2's source. The last two variants are the bit-exact model. A miss is an estimate below the "
        "specification's %.1f dB after the result. Delay off counts the seeds whose best whole sample is not "
        "the estimate's. The phase errors are taken over the other seeds." % (fixed.DEPTH, fixed.EST_WINDOW,
                                                                              wanted["after"]), "",
        "## 1 Variants", "",
        "The table below gives each variant's misses and phase errors over the %d seeds." % len(PATH_SEEDS), "",
        "| variant | rule | misses | seeds missed | delay off | IM3 error rms, max deg | IM5 error rms deg |",
        "|---|---|---|---|---|---|---|"]
    letters = {}
    for number, (name, data) in enumerate(runs.items()):
        letters[name] = chr(ord("A") + number)
        missed = [d["seed"] for d in data if d["estimate"] < wanted["after"]]
        off = [d["seed"] for d in data if d["exact_delay"] != d["applied"][0]]
        aligned = [d for d in data if d["exact_delay"] == d["applied"][0]]
        im3 = np.array([d["phase_error_deg"][0] for d in aligned])
        im5 = np.array([d["phase_error_deg"][1] for d in aligned])
        lines.append("| %s | %s | %d | %s | %s | %.1f, %.1f | %.1f |"
                     % (letters[name], name, len(missed), ", ".join(map(str, missed)) or "none",
                        ", ".join(map(str, off)) or "none", np.sqrt(np.mean(im3 ** 2)), np.max(np.abs(im3)),
                        np.sqrt(np.mean(im5 ** 2))))
    shown = sorted({d["seed"] for data in runs.values() for d in data if d["estimate"] < wanted["after"]})
    lines += [
        "", "## 2 Seeds", "",
        "The table below gives the estimate's figure in dB and its IM3 phase error in degrees for every seed "
        "that a variant misses, one column per variant.", "",
        "| seed | " + " | ".join(letters.values()) + " |",
        "|---|" + "---|" * len(letters)]
    for seed in shown:
        cells = []
        for data in runs.values():
            d = next(item for item in data if item["seed"] == seed)
            mark = " (delay)" if d["exact_delay"] != d["applied"][0] else " (%+.1f)" % d["phase_error_deg"][0]
            cells.append("%.1f%s" % (d["estimate"], mark))
        lines.append("| %d | %s |" % (seed, " | ".join(cells)))
    return "\n".join(lines) + "\n"


def record_path(cause, seeds, further, long_runs, command, spec_path):
    wanted = est_cases.recovery_figures(spec_path)
    lines = _header("Path change: recovery after the estimate", command,
                    "%d..%d and %d..%d (branch 2 PIM source), others as the CI case"
                    % (PATH_SEEDS[0], PATH_SEEDS[-1], PATH_SEEDS_FURTHER[0], PATH_SEEDS_FURTHER[-1]))
    lines += [
        "The case is est_path (model/est_cases.py) with the commands of tests/cases/tb_est_path.script, run in "
        "the model alone. Branch 2 carries plan im3im5, starts in the frame of an estimate on its first path "
        "with coefficients fitted up to the change, and its LMS runs at LMS_MU 0x%04X. Its passive path "
        "becomes 1 3/8 samples longer at sample %d. The host asks for an estimate at 3,328 (forced bypass up "
        "to the result index R), and its result moves the delay and both offsets with A held. Each figure is "
        "the PIM power over the residual PIM power in the channel (+-9 MHz) over the span named: before the "
        "change %d to %d, changed %d to the grant, after the result R + %d to R + %d."
        % (sc.LMS_MU, est_cases.PATH_STEP_AT, PATH_BEFORE[0], PATH_BEFORE[1] - 1, est_cases.PATH_STEP_AT + 16,
           wanted["span"][0], wanted["span"][1]), "",
        "## 1 Cause", "",
        "The table below compares the CI case (seed 202, %d samples) with R written into plan-table word 3, "
        "as the starting coefficients are fitted, and with word 3 left at 0, as the estimator cases wrote "
        "their plan tables while the fit used R. The correlation is that of the basis samples of T1 and T0 "
        "as the branch forms them." % PATH_SAMPLES, "",
        "| plan tables | before dB | changed dB | after the result dB | estimate lag, delay, offsets "
        "| abs(corr(T1, T0)) change to R, after R |",
        "|---|---|---|---|---|---|"]
    for name, data in cause.items():
        lines.append("| %s | %.1f | %.1f | %.1f | k %d, %s | %.3f, %.3f |"
                     % (name, data["before"], data["changed"], data["after"], data["k"], data["applied"],
                        *data["correlation"]))
    lines += [
        "", "## 2 Seeds", "",
        "Each table below repeats the case for seeds of branch 2's PIM source, at DEPTH %d and W %d. Estimate "
        "is the figure with the LMS running, as in the test. Held is the same with the LMS off from R. Exact is "
        "the held set realigned by hand at R instead of the result, at the best of the three delays around "
        "the estimate's, with the phases of both spurs that leave the least residual (LMS off). Phase error is "
        "the estimate's offset against those phases at the estimate's delay. Frame is the delay that the "
        "estimate on the first path gave, in whose frame the starting coefficients are fitted. Drift is the "
        "turn of the third-order PIM gain from the estimate's capture to the span after R."
        % (fixed.DEPTH, fixed.EST_WINDOW), ""]
    lines += _seed_table("The %d seeds below were run while the estimator's method was chosen." % len(seeds),
                         seeds, wanted)
    lines += [""]
    lines += _seed_table("The %d further seeds below were first run with the method fixed." % len(further),
                         further, wanted)
    lines += [
        "", "Every seed meets %.1f dB before the change: %s." % (
            wanted["before"], "yes" if all(d["before"] >= wanted["before"] for d in seeds + further) else "no"),
        "", "## 3 LMS after the result", "",
        "The table below runs the case for %d samples, each length being its own realization, with the CI "
        "cases' LMS_MU 0x%04X and the model figures' 0x%04X. Each column is a span counted from R."
        % (PATH_LONG_SAMPLES, sc.LMS_MU, LMS_MU), "",
        "| seed | LMS_MU | " + " | ".join("R + %d to %d dB" % (first, last) for first, last, _ in
                                          next(iter(long_runs.values()))) + " | %.0f dB in every later span from |"
        % TARGET_DB,
        "|---|---|" + "---|" * (len(next(iter(long_runs.values()))) + 1)]
    for (seed, mu), spans in long_runs.items():
        settled = None
        for first, _, value in spans:
            if value < TARGET_DB:
                settled = None
            elif settled is None:
                settled = first
        lines.append("| %d | 0x%04X | %s | %s |" % (seed, mu, " | ".join("%.1f" % value for _, _, value in spans),
                                                    "never" if settled is None else "R + %d" % settled))
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="model figures with run records")
    parser.add_argument("figure", choices=["suppression", "drift", "level", "step", "review", "path", "path-causes"])
    parser.add_argument("--plan", default="im3", choices=["im3", "im5", "im3im5"])
    parser.add_argument("--variants", default=DEFAULT_VARIANTS)
    parser.add_argument("--samples", type=int, default=SUPPRESSION_SAMPLES)
    parser.add_argument("--seed", type=int, default=10)
    parser.add_argument("--step-db", type=float, default=-3.0)
    parser.add_argument("--out", default=os.path.join(ROOT, "runs", "model"))
    args = parser.parse_args(argv)
    global RUN_COMMIT
    RUN_COMMIT = git_state()
    command = "python3 -m model.figures " + " ".join(argv if argv is not None else sys.argv[1:])
    os.makedirs(args.out, exist_ok=True)

    if args.figure == "suppression":
        variants = args.variants.split(",")
        results = suppression(args.plan, variants, args.samples, args.seed)
        text = record_suppression(args.plan, results, command, args.seed, args.samples, DRIFT_PERIOD)
        path = os.path.join(args.out, "suppression_%s.md" % args.plan)
    elif args.figure == "drift":
        variants = args.variants.split(",")
        fast = DRIFT_PERIOD // 4
        results = suppression(args.plan, variants, args.samples, args.seed, drift_period=fast)
        frozen = suppression(args.plan, variants, args.samples, args.seed,
                             freeze_at=args.samples - MEASURE_SAMPLES)
        results.update({v + " (LMS off at measurement start)": frozen[v] for v in variants})
        text = record_suppression(args.plan, results, command, args.seed, args.samples, fast)
        text += ("\nThe rows marked LMS off use the drift period %d and stop the LMS where the "
                 "measurement starts.\n" % DRIFT_PERIOD)
        path = os.path.join(args.out, "drift_%s.md" % args.plan)
    elif args.figure == "level":
        results, first, correlation = level_step(args.plan, args.step_db, args.samples, args.seed)
        text = record_suppression(args.plan, results, command, args.seed, args.samples, DRIFT_PERIOD)
        text = text.replace("# Suppression, plan %s" % args.plan, "# Carrier level step of %+g dB, plan %s"
                            % (args.step_db, args.plan), 1)
        text += ("\nBoth carriers of every branch change level by %+g dB at sample %d. Rows specification keep "
                 "R of the first level %s; rows r_updated have the host write the R of the new level at "
                 "sample %d and select the plan again 8 samples later; rows t1_plain have R = 0.\n"
                 % (args.step_db, LEVEL_STEP_AT, first, LEVEL_UPDATE_AT))
        text += ("\nCorrelation abs(corr(T1, T0)) per branch over the %d carrier samples after the step: %s.\n"
                 % (sc.ORTHO_SAMPLES, "; ".join("%s %s" % (name, ", ".join("%.3f" % c for c in values))
                                                for name, values in correlation.items())))
        path = os.path.join(args.out, "level_%s_%s.md" % (args.plan, ("%+g" % args.step_db).replace("+", "p")
                                                                      .replace("-", "m")))
    elif args.figure == "step":
        measured, analysis, period, raised = lms_step(args.plan, args.samples, args.seed)
        text = record_step(args.plan, measured, analysis, period, raised, command, args.seed, args.samples)
        path = os.path.join(args.out, "lms_step_%s.md" % args.plan)
    elif args.figure == "path":
        text = record_path(*path_change(), command, os.path.join(ROOT, "doc", "specification.rst"))
        path = os.path.join(args.out, "path_change.md")
    elif args.figure == "path-causes":
        text = record_causes(path_causes(), command, os.path.join(ROOT, "doc", "specification.rst"))
        path = os.path.join(args.out, "path_causes.md")
    else:
        text = record_review(review_t2_only(), review_plan_return(), review_common_offset(), command)
        path = os.path.join(args.out, "review_cases.md")
    with open(path, "w") as handle:
        handle.write(text)
    print(text)
    print("written to %s" % path)
    return 0


if __name__ == "__main__":
    sys.exit(main())
