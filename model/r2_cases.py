# ----------------------------------------------------------------------------
# r2_cases.py : release 2 delay and window cases, suppression checks
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

from model import caseio, check, est_cases, fixed, host, scenario as sc

# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

LAST_DELAY = fixed.DEPTH - 1
PEAK_TAP = 3
LATENCY = 5                             # u lags e by 5 samples (scenario.nominal_delay)
SWITCH_AT = 3000                        # r2_delay: every path longer by DEPTH - 1 samples
SWITCH_WRITES_FROM = 1800               # r2_delay: second shadow sets written from here


def path_delay(peak, fraction=2):
    """Source delay (245.76 MS/s samples) that puts the correlation peak at delay `peak`."""
    return sc.OVERSAMPLE * (peak + LATENCY) + fraction


def r2_delay_sources():
    """Every branch aligned at D = 0 up to SWITCH_AT and at D = DEPTH - 1 after it."""
    sources = []
    for b, source in enumerate(est_cases.short_sources()):
        sources.append(sc.PimSource(seed=source.seed, delay=path_delay(PEAK_TAP, (1 + 3 * b) % 4),
                                    delay_step_at=SWITCH_AT, delay_step=sc.OVERSAMPLE * LAST_DELAY))
    return sources


def r2_delay(samples):
    scenario = est_cases.four_branches("r2_delay", samples, r2_delay_sources(),
                                       fit_stop={b: SWITCH_AT for b in range(4)})
    if scenario.notes["delays"] != [0, 0, 0, 0]:
        raise ValueError("r2_delay: starting delays %s, every branch needs 0" % scenario.notes["delays"])

    # coefficients of the longer path, committed with the new delay
    switch = sc.HostProgram()
    switch.wait_index(SWITCH_WRITES_FROM)
    switch.comment("shadow sets for D = %d, fitted after the path change" % LAST_DELAY)
    for b in range(4):
        fit = sc.fit_coefficients(scenario, b, 0, LAST_DELAY, scenario.notes["offsets"][b],
                                  start=SWITCH_AT + 64)
        switch.coefficients(lambda t, k, imag, b=b: host.shadow_address(b, t, k, imag), fit)
    switch.comment("every branch to D = %d with its new shadow set" % LAST_DELAY)
    for b in range(4):
        switch.command(SWITCH_AT, host.DELAY, b, data0=LAST_DELAY, seq=100 + 2 * b)
        last = switch.command(SWITCH_AT, host.COMMIT, b, seq=101 + 2 * b)
    switch.wait_index(SWITCH_AT - 100)
    switch.comment("delays before the change")
    for b in range(4):
        switch.read(host.BRANCH_BASE + host.BRANCH_STRIDE * b, 0)
    switch.wait_applied(last)
    scenario.notes["switch"] = switch
    return scenario


def r2_est_sources():
    """Branch 0 peaks at delay 0, branch 1 at 1,103, branch 2 at DEPTH + 2, aligned at D = DEPTH - 1."""
    sources = est_cases.short_sources()
    sources[0] = sc.PimSource(seed=200, delay=path_delay(0, 0))
    sources[1] = sc.PimSource(seed=201, delay=path_delay(1103, 0))
    sources[2] = sc.PimSource(seed=202, delay=path_delay(LAST_DELAY + PEAK_TAP))
    return sources


def r2_est(samples):
    return est_cases.four_branches("r2_est", samples, r2_est_sources(), frame=(1, 2))


SCENARIOS = {
    "r2_delay": r2_delay,
    "r2_est": r2_est,
}

# signals alone, for the suppression check
SIGNALS = {
    "r2_delay": r2_delay_sources,
    "r2_est": r2_est_sources,
}


def write_case(scenario, out_dir):
    est_cases.write_case(scenario, out_dir)
    if "switch" in scenario.notes:
        with open(os.path.join(out_dir, "switch.script"), "w") as handle:
            handle.write(scenario.notes["switch"].text())


# ----------------------------------------------------------------------------
# Suppression of a run
# ----------------------------------------------------------------------------

def signals(name, samples):
    plans = [[sc.PLANS[p] for p in names] for names in est_cases.BRANCH_PLANS]
    return sc.build(name, samples, plans, SIGNALS[name]())


def suppression_check(name, case_dir, out_dir, spans, minimum, report=print):
    """Suppression of the RTL residual over each (label, branch, first, last, dB) span.

    A span without its own figure (dB None) must reach `minimum`. The residual is the
    testbench's, which model.check has already matched word for word.
    """
    indices, words = caseio.read_residual(os.path.join(out_dir, "residual.txt"))
    with open(os.path.join(case_dir, "rx.hex")) as handle:
        samples = sum(1 for line in handle if line.strip())
    scenario = signals(name, samples)
    residual = np.zeros((int(indices.max()) + 1, 4, 2), dtype=np.int64)
    residual[indices] = fixed.word_to_iq(words)
    ok = True
    for label, branch, first, last, own in spans:
        wanted = minimum if own is None else own
        if last >= len(residual) or not np.all(np.isin(np.arange(first, last + 1), indices)):
            raise check.CheckError("span %s (%d to %d) is not covered by residual.txt" % (label, first, last))
        value = est_cases.suppression_over(scenario, residual, branch, first, last + 1)
        met = value >= wanted
        ok = ok and met
        report("%s: branch %d %s (%d to %d) suppression %.1f dB, %s %.1f dB"
               % ("PASS" if met else "FAIL", branch, label, first, last, value,
                  "at least" if met else "below", wanted))
    return ok


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def _span(text):
    fields = text.split(":")
    if len(fields) not in (4, 5):
        raise argparse.ArgumentTypeError("span %r is not label:branch:first:last[:dB]" % text)
    minimum = float(fields[4]) if len(fields) == 5 else None
    return fields[0], int(fields[1]), int(fields[2]), int(fields[3]), minimum


def main(argv=None):
    parser = argparse.ArgumentParser(description="release 2 delay and window cases")
    commands = parser.add_subparsers(dest="command", required=True)
    case = commands.add_parser("case", help="write tx.hex, rx.hex and the script parts")
    case.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    case.add_argument("--samples", type=int, required=True)
    case.add_argument("--out", required=True)
    figure = commands.add_parser("suppression", help="suppression of the run's residual over spans")
    figure.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    figure.add_argument("--min", type=float, required=True, help="dB every span must reach")
    figure.add_argument("case_dir")
    figure.add_argument("out_dir")
    figure.add_argument("spans", nargs="+", type=_span, help="label:branch:first:last[:dB]")
    args = parser.parse_args(argv)

    try:
        if args.command == "case":
            write_case(SCENARIOS[args.scenario](args.samples), args.out)
            print("%s: %d samples written to %s" % (args.scenario, args.samples, args.out))
            return 0
        ok = suppression_check(args.scenario, args.case_dir, args.out_dir, args.spans, args.min)
        return 0 if ok else 1
    except (check.CheckError, caseio.CaseError, host.ScriptError, ValueError, OSError) as error:
        print("FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
