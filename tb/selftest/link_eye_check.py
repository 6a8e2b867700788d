#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# link_eye_check.py : far-end lane eyes in the simulation against link_eye.py
# ----------------------------------------------------------------------------
"""Runs link_eye_selftest with several far-end settings and requires that
every lane's clean DELAYF taps match link_eye.lane_runs within one tap at
each end, that stuck and swapped lanes have none, and that one injected
bit error counts five check errors on lane 5 (taps 4, 5, 6 and 7) and none
elsewhere."""

import argparse
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "models"))
import link_eye  # noqa: E402

SEED = 7
JITTER = 200
DCD_LANE, DCD = 3, 300

CASES = [
    ("group default", [], {}),
    ("seeded skew, jitter, dcd",
     [f"+txa_skew_seed={SEED}", "+txa_jitter_pp=" + ",".join([str(JITTER)] * 8), f"+txa_dcd={DCD_LANE},{DCD}"],
     {"seed": SEED, "jitter": JITTER, "dcd": (DCD_LANE, DCD)}),
    ("lane 2 stuck, lanes 5 and 6 swapped", ["+txa_stuck=2,1", "+txa_swap=5,6"], {"dead": {2, 5, 6}}),
    ("bit error on lane 5 at tap 60", ["+error_tap=60"], {"errors": [0, 0, 0, 0, 0, 5, 0, 0]}),
]


def expected_runs(options):
    if "seed" in options:
        fractions = link_eye.seeded_fractions(options["seed"], "txa")
    else:
        fractions = [link_eye.GROUP_FRACTIONS["txa"]] * 8
    result = []
    for lane in range(8):
        if lane in options.get("dead", set()):
            result.append([])
            continue
        dcd = options["dcd"][1] if "dcd" in options and options["dcd"][0] == lane else 0
        found = link_eye.lane_runs(fractions[lane], options.get("jitter", 0), dcd)
        result.append([(start, start + length - 1) for start, length in found])
    return result


def close(want, got, slack):
    if len(want) != len(got):
        return False
    for (w0, w1), (g0, g1) in zip(want, got):
        # runs cut by the scan's ends keep their end exactly
        if abs(w0 - g0) > (0 if w0 == 0 else slack) or abs(w1 - g1) > (0 if w1 == 127 else slack):
            return False
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("binary")
    parser.add_argument("hex")
    parser.add_argument("--slack", type=int, default=1, help="taps allowed at each end of a run")
    parser.add_argument("--offset-taps", type=int, default=0,
                        help="move the expected runs, to show the check failing")
    args = parser.parse_args()

    failures = 0
    for name, plusargs, options in CASES:
        result = subprocess.run([args.binary, f"+tx_hex={args.hex}", "+txa_prbs"] + plusargs,
                                capture_output=True, text=True, timeout=600)
        log = result.stdout + result.stderr
        if "EYE SCAN DONE" not in log:
            print(f"FAIL {name}: scan did not finish\n{log[-2000:]}")
            failures += 1
            continue
        print(f"{name}:")
        want = expected_runs(options)
        for lane in range(8):
            match = re.search(rf"^EYE lane {lane}:(.*)$", log, re.M)
            got = [tuple(int(v) for v in run.split("..")) for run in match.group(1).split()] if match else None
            shifted = [(a + args.offset_taps, b + args.offset_taps) for a, b in want[lane]]
            ok = got is not None and close(shifted, got, args.slack)
            failures += not ok
            print(f"  {'ok  ' if ok else 'FAIL'} lane {lane}: clean taps {got}, expected {shifted}")
        if "errors" in options:
            match = re.search(r"^ERRORS (.*)$", log, re.M)
            counts = [int(v) for v in match.group(1).split()] if match else None
            ok = counts == options["errors"]
            failures += not ok
            print(f"  {'ok  ' if ok else 'FAIL'} check errors per lane {counts}, expected {options['errors']}")

    print("LINK EYE CHECK PASSED" if failures == 0 else f"LINK EYE CHECK FAILED: {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
