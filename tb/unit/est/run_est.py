#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_est.py : pim_est unit test against the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import contextlib
import os
import subprocess
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fixed, host, scenario  # noqa: E402

LENGTH = fixed.EST_LENGTH
U_LAG = 6                      # u stream behind rx (the branch's FIR input runs 3 samples behind)
START = 2400                   # n0 of every case
OFFSETS = (0x09E37, 0x37F4A)


# ----------------------------------------------------------------------------
# Model side
# ----------------------------------------------------------------------------

@contextlib.contextmanager
def model_depth(depth):
    """The branch model reads DEPTH as a module constant (new-delay clip, DELAY decode)."""
    saved = fixed.DEPTH
    fixed.DEPTH = depth
    try:
        yield
    finally:
        fixed.DEPTH = saved


def branch_class(depth, window):
    class Branch(fixed.Branch):
        def _estimate(self, request, reference, ref_group, im5_at, params):
            return fixed.estimate(lambda index: self.rx[index], self._u_reader(reference), im5_at,
                                  request["n0"], request["delay"], request["nominal"],
                                  (params.word[reference], params.word[2]), request["offset"],
                                  lam=request["lambda"], window=window, depth=depth, ref_group=ref_group)
    return Branch


def model_result(u, rx, n0, delay, nominal, words, offsets, depth, window, measured_phase=True):
    """The branch model's measurement of a request granted at n0 - DEPTH, on the given u and rx."""
    samples = len(rx)
    with model_depth(depth):
        branch = branch_class(depth, window)(0, np.zeros((samples, 2, 2), dtype=np.int64), rx,
                                             np.ones(samples, dtype=bool), [], fixed.Options())
        for t in range(fixed.TERMS):
            branch.u[t][fixed.PAD:fixed.PAD + samples] = u[t]
        branch.params = fixed.PlanParams.from_words(words)
        branch.delay = delay
        branch.offset = list(offsets)
        request = branch.estimate_request(n0 - depth - fixed.EST_PEAK_TAP, nominal)
        if request["reference"] is None:
            return {"refused": True}
        return branch.estimate_result(request, measured_phase)


def datapath(plan, path, delay, samples, depth, seed, pim=True, enable=None):
    """u and rx of one branch from the scenario generator and the model datapath at delay D."""
    source = scenario.PimSource(seed=seed, delay=8 * (path + 5) + 3)
    if not pim:
        source.pim_rms = 0.0
        source.noise_rms = 10 ** (-40 / 20)
    signals = scenario.branch_signals(plan, source, samples)
    gains = scenario.choose_gains(signals.tx, plan)
    words = scenario.plan_words(plan, gains)
    if enable is not None:
        words = [(w & ~(1 << 31)) | (((enable >> t) & 1) << 31) for t, w in enumerate(words)]

    setup = fixed.Setup()
    for t in range(fixed.TERMS):
        setup.write(0, host.plan_table_address(0, 0, t), words[t])
    setup.command(0, host.PLAN_SELECT, 0, 0)
    setup.command(0, host.DELAY, 0, data0=delay)
    setup.command(0, host.PHASE, 0, data0=OFFSETS[0], data1=OFFSETS[1])
    tx = np.zeros((samples, 4, 2, 2), dtype=np.int64)
    rx = np.zeros((samples, 4, 2), dtype=np.int64)
    tx[:, 0] = signals.tx
    rx[:, 0] = signals.rx
    with model_depth(depth):
        _, models = fixed.run(fixed.Stimulus(tx, rx), setup, branches=[0])
    model = models[0]
    u = [model.u[t][fixed.PAD:fixed.PAD + samples].copy() for t in range(fixed.TERMS)]
    return u, model.rx.copy(), words


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

@dataclass
class Request:
    start: int                 # n0
    delay: int
    nominal: int
    lead: int = None           # request index n0 - lead; DEPTH + 3 when None
    late: bool = False
    cancelled: bool = False


@dataclass
class Case:
    name: str
    words: list
    u: list
    rx: np.ndarray
    requests: list
    cancels: list = field(default_factory=list)


def request(delay, nominal, start=START, lead=None, late=False, cancelled=False):
    return Request(start, delay, nominal, lead, late, cancelled)


def scenario_case(name, plan, path, delay, nominal, depth, seed, pim=True, enable=None, lead=None):
    samples = START + LENGTH + depth + 256
    u, rx, words = datapath(scenario.PLANS[plan], path, delay, samples, depth, seed, pim, enable)
    return Case(name, words, u, rx, [request(delay, nominal, lead=lead, late=lead is not None)])


def constant_case(name, u_values, rx_value, enable, delay, nominal, depth):
    """Synthetic constant streams: every lag ties, or every product is at full scale."""
    samples = START + LENGTH + depth + 256
    u = [np.tile(np.array(value, dtype=np.int64), (samples, 1)) for value in u_values]
    rx = np.tile(np.array(rx_value, dtype=np.int64), (samples, 1))
    words = [host.plan_word((enable >> t) & 1, 0, 0, 0x1234 * (t + 1) + 0x5000) for t in range(3)]
    return Case(name, words, u, rx, [request(delay, nominal)])


def shifted_case(name, lag, requests, depth, cancels=()):
    """Random reference, rx a scaled copy of it lag samples later: the peak sits on a chosen lag."""
    samples = max(r.start for r in requests) + LENGTH + depth + 256
    rng = np.random.default_rng(lag & 0xFFFF)
    u0 = rng.integers(-(1 << 17), 1 << 17, (samples, 2))
    rx = np.zeros((samples, 2), dtype=np.int64)
    rx[lag:] = u0[:samples - lag] >> 3 if lag >= 0 else u0[-lag:] >> 3
    u = [u0, np.zeros_like(u0), np.zeros_like(u0)]
    words = [host.plan_word(1, 0, 0, 0x2345), 0, 0]
    return Case(name, words, u, rx, list(requests), list(cancels))


def build_cases(depth, window):
    if depth == 1024:
        return [
            scenario_case("im3", "im3", 300, 280, 300, depth, 11),
            scenario_case("im5_only", "im5", 520, 530, 512, depth, 12),
            scenario_case("im3im5", "im3im5", 150, 140, 160, depth, 13),
            scenario_case("noise", "im3", 300, 280, 300, depth, 14, pim=False),
            scenario_case("near_zero", "im3", 1, 0, 2, depth, 15),
            scenario_case("near_max", "im3im5", 1020, 1000, 1023, depth, 16),
            scenario_case("refused", "im3", 300, 280, 300, depth, 17, enable=0),
            scenario_case("t1_reference", "three_nco", 200, 190, 205, depth, 20, enable=0b110),
            constant_case("ties", [(1000, 0), (0, 0), (0, 0)], (1000, 0), 0b001, 300, 300, depth),
            constant_case("silent_rx", [(1000, -700), (0, 0), (0, 0)], (0, 0), 0b001, 300, 300, depth),
            constant_case("silent_u", [(0, 0), (0, 0), (0, 0)], (900, 40), 0b001, 300, 300, depth),
            constant_case("full_scale", [(-131072, -131072), (0, 0), (131071, -131072)], (-32768, -32768),
                          0b101, 700, 650, depth),
            shifted_case("last_lag", 100, [request(300, 400 - 130)], depth),
            shifted_case("first_lag", 100, [request(300, 400 + 125)], depth),
            scenario_case("longest_capture", "im3", 300, depth - 1, 0, depth, 18),
            scenario_case("shortest_lead", "im3", 300, 0, depth - 1, depth, 19),
            scenario_case("late", "im3", 300, 280, 300, depth, 11, lead=40),
            shifted_case("cancel_restart", 60, [request(300, 380, cancelled=True),
                                                request(250, 300, start=START + 3100 + depth)],
                         depth, cancels=[START + 3000]),
            shifted_case("back_to_back", 70, [request(300, 330), request(500, 640, start=START + 14000 + depth)],
                         depth),
        ]
    return [
        scenario_case("near_max", "im3im5", 1110, 1100, 1126, depth, 21),
        scenario_case("im5_only", "im5", 700, 690, 705, depth, 22),
        scenario_case("near_zero", "im3", 2, 5, 0, depth, 23),
        shifted_case("last_lag", 100, [request(400, 500 - 143)], depth),
        scenario_case("longest_capture", "im3", 300, depth - 1, 0, depth, 24),
        scenario_case("longest_capture_im3im5", "im3im5", 300, depth - 1, 0, depth, 26),
        scenario_case("shortest_lead", "im3", 300, 0, depth - 1, depth, 25),
    ]


def u_word(sample):
    return ((int(sample[0]) & 0x3FFFF) << 18) | (int(sample[1]) & 0x3FFFF)


def rx_word(sample):
    return ((int(sample[0]) & 0xFFFF) << 16) | (int(sample[1]) & 0xFFFF)


def window_first(nominal, depth, window):
    return fixed.window_start(nominal, window, depth)


def request_span(req, depth, window, u_lag):
    """Request index, first u index, index of the last captured sample."""
    lead = depth + fixed.EST_PEAK_TAP if req.lead is None else req.lead
    first_lag = window_first(req.nominal, depth, window) - req.delay
    u_first = req.start - (first_lag + window - 1)
    u_last = req.start + LENGTH - 1 - first_lag
    return req.start - lead, u_first, max(req.start + LENGTH - 1, u_last + u_lag)


def write_case(case, path, depth, window, corrupt, u_lag):
    spans = [request_span(req, depth, window, u_lag) for req in case.requests]
    first = max(0, min(min(index, u_first) for index, u_first, _ in spans) - 16)
    last = max(end for _, _, end in spans) + 2
    enable = sum(((case.words[t] >> 31) & 1) << t for t in range(3))
    corrupt_at = None if corrupt is None else case.requests[-1].start + corrupt
    with open(path, "w") as handle:
        for req, (index, _, _) in zip(case.requests, spans):
            handle.write("request %d %d %d %d %d %x %x %x %x %x %x %d\n" % (
                index, req.start, req.delay, req.nominal, enable,
                case.words[0] & 0x3FFFF, case.words[1] & 0x3FFFF, case.words[2] & 0x3FFFF,
                OFFSETS[0], OFFSETS[1], fixed.EST_LAMBDA, 1))
        for index in case.cancels:
            handle.write("cancel %d\n" % index)
        handle.write("stream %d %d\n" % (first, last))
        for n in range(first, last + 1):
            rx = rx_word(case.rx[n]) if n < len(case.rx) else 0
            if n == corrupt_at:
                rx ^= 1 << 30
            us = [u_word(case.u[t][n]) if n < len(case.rx) else 0 for t in range(3)]
            handle.write("%d %08x %09x %09x %09x\n" % (n, rx, us[0], us[1], us[2]))
    return spans


def expected(case, req, depth, window):
    unchanged = {"late": 0, "lock": 0, "delay": req.delay, "offset3": OFFSETS[0], "offset5": OFFSETS[1],
                 "ramp3": OFFSETS[0], "ramp5": OFFSETS[1]}
    if req.late:
        return dict(unchanged, refused=0, late=1), None
    result = model_result(case.u, case.rx, req.start, req.delay, req.nominal, case.words, OFFSETS, depth, window)
    if result.get("refused"):
        return dict(unchanged, refused=1), result
    want = {"refused": 0, "late": 0, "lock": int(result["lock"]), "lag": result["k"], "start": req.start}
    if result["lock"]:
        want["delay"], want["offset3"], want["offset5"] = result["applied"]
        ramp = model_result(case.u, case.rx, req.start, req.delay, req.nominal, case.words, OFFSETS, depth,
                            window, measured_phase=False)
        _, want["ramp3"], want["ramp5"] = ramp["applied"]
    else:
        want["delay"], want["offset3"], want["offset5"] = req.delay, OFFSETS[0], OFFSETS[1]
        want["ramp3"], want["ramp5"] = OFFSETS
    return want, result


def parse_results(text, depth):
    results = []
    lag_bits = (depth + fixed.EST_PEAK_TAP - 1).bit_length() + 1
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "result":
            got = {key: int(value) for key, value in (item.split("=") for item in fields[1:])}
            if got["lag"] >= 1 << (lag_bits - 1):
                got["lag"] -= 1 << lag_bits
            results.append(got)
        elif fields and fields[0] == "timing" and results:
            results[-1]["timing"] = {key: int(value) for key, value in (item.split("=") for item in fields[1:])}
    return results


def run_cases(args):
    os.makedirs(args.out, exist_ok=True)
    failures = 0
    for case in build_cases(args.depth, args.window):
        if args.cases and case.name not in args.cases:
            continue
        path = os.path.join(args.out, case.name + ".case")
        spans = write_case(case, path, args.depth, args.window, args.corrupt, args.u_lag)
        run = subprocess.run([args.sim, "--case", path, "--u-lag", str(args.u_lag)], capture_output=True, text=True)
        results = parse_results(run.stdout, args.depth)
        live = [(req, span) for req, span in zip(case.requests, spans) if not req.cancelled]
        if run.returncode != 0 or len(results) != len(live) or any("timing" not in r for r in results):
            print("FAIL %s: simulator exit %d, %d results for %d requests\n%s%s" % (
                case.name, run.returncode, len(results), len(live), run.stdout, run.stderr))
            failures += 1
            continue
        for (req, (index, _, capture_end)), got in zip(live, results):
            want, result = expected(case, req, args.depth, args.window)
            wrong = ["%s expected %s got %s" % (key, want[key], got[key]) for key in want if got[key] != want[key]]
            if got["branch"] != 1:
                wrong.append("branch %d" % got["branch"])
            run_samples = got["timing"]["result_index"] - index
            compute = got["timing"]["result_index"] - capture_end
            detail = "lock=%d delay=%d lag=%s offsets=%05x,%05x run=%d samples (%d after capture)" % (
                got["lock"], got["delay"], got["lag"], got["offset3"], got["offset5"], run_samples, compute)
            if result is not None and "power" in result:
                detail += " rho2=%.4f" % (result["power"] / max(1, result["erx"] * result["eu"]))
            name = case.name if len(live) == 1 else "%s@%d" % (case.name, req.start)
            if wrong:
                failures += 1
                print("FAIL %s: %s (%s)" % (name, "; ".join(wrong), detail))
            else:
                print("PASS %s: %s" % (name, detail))
    return failures


# ----------------------------------------------------------------------------
# Angle unit
# ----------------------------------------------------------------------------

def angle_vectors(rng):
    top = (1 << 45) - 1
    vectors = [(0, 0), (1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (3, 3), (-5, 1), (-5, -1),
               (top, 0), (-top - 1, 0), (0, -top - 1), (-top - 1, -top - 1), (top, -top - 1)]
    # magnitude edges around the 30-bit scaling, where a floor shift of a
    # negative value must not count as one bit longer
    for edge in (1 << 29, 1 << 30, 1 << 31, (1 << 31) - 1, (1 << 42)):
        for delta in (-1, 0, 1):
            for sign in (1, -1):
                value = sign * (edge + delta)
                vectors += [(value, 7), (-3, value), (value, value), (value, -value)]
    for bits in range(1, 46):
        for _ in range(40):
            vectors.append(tuple(int(x) for x in rng.integers(-(1 << bits), 1 << bits, 2)))
    return vectors


def run_angle(args):
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(3)
    vectors = angle_vectors(rng)
    bases = [0] * 16 + [int(x) for x in rng.integers(0, fixed.PHASE_MOD, len(vectors) - 16)]
    path = os.path.join(args.out, "angle.vectors")
    with open(path, "w") as handle:
        for number, ((re, im), base) in enumerate(zip(vectors, bases)):
            if args.corrupt is not None and number == args.corrupt:
                im ^= 1 << 40
            handle.write("%d %d %d\n" % (re, im, base))
    run = subprocess.run([args.angle_sim, path], capture_output=True, text=True)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or len(lines) != len(vectors) + 1:
        print("FAIL angle: simulator exit %d, %d lines\n%s" % (run.returncode, len(lines), run.stderr))
        return 1
    failures = 0
    # the unit returns base + angle
    for (re, im), base, line in zip(vectors, bases, lines):
        got = int(line.split()[3])
        want = (fixed.phase_angle(re, im) + base) % fixed.PHASE_MOD
        if got != want:
            failures += 1
            if failures <= 10:
                print("FAIL angle (%d, %d) + %d: expected %d got %d" % (re, im, base, want, got))
    longest = lines[-1].split()[1]
    if failures:
        print("FAIL angle: %d of %d vectors differ" % (failures, len(vectors)))
    else:
        print("PASS angle: %d vectors bit-exact, at most %s cycles each" % (len(vectors), longest))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="pim_est unit test against model.fixed")
    parser.add_argument("--sim", help="Verilator build of pim_est")
    parser.add_argument("--angle-sim", help="Verilator build of pim_est_angle")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=1024)
    parser.add_argument("--window", type=int, default=256)
    parser.add_argument("--cases", nargs="*", default=None)
    parser.add_argument("--u-lag", type=int, default=U_LAG, help="samples the u stream runs behind rx")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip bit 30 of rx(n0 + K) (angle: bit 40 of vector K's im) for the RTL only")
    args = parser.parse_args(argv)
    if not args.sim and not args.angle_sim:
        parser.error("give --sim or --angle-sim")
    failures = 0
    if args.angle_sim:
        failures += run_angle(args)
    if args.sim:
        failures += run_cases(args)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
