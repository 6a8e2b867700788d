#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_mt.py : read capture phase scan of a run against the SDRAM model
# ----------------------------------------------------------------------------
"""Checks the phase scan that a testbench run dumped to bringup.txt. Every
step of -5 to +10 must pass exactly where tb/models/sdram_window.py puts
it, from the board's read delay and narrowing that sdram_board printed
(steps whose shift lies within --margin ps of a window edge excepted), a
failing step must count failing reads and a passing one none, and the
longest run, its centre and the count of runs must follow from the
passing steps."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models"))
import sdram_window  # noqa: E402

STEPS = range(-5, 11)
BOARD_LINE = re.compile(r"^sdram_board .*: read delay (-?\d+) ps, narrowing (-?\d+) ps")


def read_dumps(path):
    dumps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit("check_mt: FAIL: unparsed line in %s: %r" % (path, line))
            tag, _, _, value, status = fields
            if status != "0":
                raise SystemExit("check_mt: FAIL: %s read refused" % tag)
            dumps.setdefault(tag, []).append(int(value, 16))
    return dumps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with bringup.txt and sim.log")
    parser.add_argument("--corner", default="slow", choices=sorted(sdram_window.CORNERS))
    parser.add_argument("--tag", default="", help="suffix of the dump tags scan and step")
    parser.add_argument("--margin", type=float, default=20.0)
    parser.add_argument("--window", help="steps first..last the scan must pass, besides the model")
    args = parser.parse_args()

    for name in ("bringup.txt", "sim.log"):
        if not os.path.isfile(os.path.join(args.run, name)):
            raise SystemExit("check_mt: FAIL: %s missing in %s" % (name, args.run))
    delay, narrow = 0.0, 0.0
    with open(os.path.join(args.run, "sim.log")) as handle:
        for line in handle:
            match = BOARD_LINE.match(line)
            if match:
                delay, narrow = float(match.group(1)), float(match.group(2))
    dumps = read_dumps(os.path.join(args.run, "bringup.txt"))
    scan, steps = dumps.get("scan" + args.tag), dumps.get("step" + args.tag)
    if not scan or not steps or len(steps) != 16:
        raise SystemExit("check_mt: FAIL: no scan result or step table in the dumps")
    result = scan[0]

    problems = []
    passing = [bool(result >> j & 1) for j in range(16)]
    model = set(sdram_window.passing_steps(args.corner, delay, narrow))
    low, high = sdram_window.passing_shift(args.corner, delay, narrow) or (0.0, -1.0)
    for j, step in enumerate(STEPS):
        shift = sdram_window.STATIC_SHIFT_PS + step * sdram_window.STEP_PS
        near = min(abs(shift - low), abs(shift - high)) < args.margin
        if passing[j] != (step in model) and not near:
            problems.append("step %d %s, the model %s" % (step, "passes" if passing[j] else "fails",
                                                          "passes" if step in model else "fails"))
        if passing[j] != (steps[j] == 0):
            problems.append("step %d: pass bit %d with %d failing reads" % (step, passing[j], steps[j]))

    runs, start = [], None
    for j, ok in enumerate(passing + [False]):
        if ok and start is None:
            start = j
        elif not ok and start is not None:
            runs.append((start, j - start))
            start = None
    best = max(runs, key=lambda r: (r[1], -r[0])) if runs else (0, 0)
    fields = {"length": (result >> 16) & 0x1F, "first": (result >> 21) & 0xF, "centre": (result >> 25) & 0xF,
              "runs": (result >> 29) & 0x7}
    want = {"length": best[1], "first": best[0] if runs else fields["first"],
            "centre": best[0] + (best[1] - 1) // 2 if runs else 0, "runs": min(len(runs), 7)}
    for key in want:
        if fields[key] != want[key]:
            problems.append("MT_SCAN_RESULT %s %d, the pass map gives %d" % (key, fields[key], want[key]))
    if args.window:
        first, last = (int(v) for v in args.window.split(".."))
        if not runs or best[0] - 5 != first or best[0] + best[1] - 1 - 5 != last:
            problems.append("longest run %d..%d, %s required" % (best[0] - 5, best[0] + best[1] - 6, args.window))

    shown = " ".join("%+d:%s" % (step, "P" if passing[j] else "F%d" % steps[j]) for j, step in enumerate(STEPS))
    print("check_mt: board read delay %.0f ps, narrowing %.0f ps: model steps %s, scan %s" % (
        delay, narrow, "%d..%d" % (min(model), max(model)) if model else "none", shown))
    print("check_mt: longest run %d..%d, centre step %d, %d runs" % (
        best[0] - 5, best[0] + best[1] - 6, best[0] + (best[1] - 1) // 2 - 5, len(runs)))
    for problem in problems:
        print("check_mt: " + problem)
    print("check_mt: %s" % ("PASS" if not problems else "FAIL: %d problems" % len(problems)))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
