#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# relock_facts.py : bypass entry and relock times from a testbench log
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INJECT = re.compile(r"^far_tx (\w+): (.+) in frame \d+ at core index (\d+)$")
ENTRY = re.compile(r"^tb: (\w+) error at index (\d+), branches ([01]{4}) in bypass at (\d+)$")
RELOCK = re.compile(r"^tb: branch (\d) relock (\d+) samples after the (\w+) far-end event at (\d+) "
                    r"\(D (\d+), bound (\d+)\)$")
CHECKED = re.compile(r"^tb: relock times checked (\d+), worst (-?\d+) samples past D \+ 16$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--group", required=True, help="group the error is injected on")
    parser.add_argument("--branches", required=True, help="branches that use it, e.g. 0123")
    parser.add_argument("--window", type=int, required=True, help="bypass entry limit, samples")
    parser.add_argument("--bound", type=int, required=True, help="relock bound past D, samples")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"relock-facts: FAIL: cannot read {args.log}: {error}")
        return 1

    problems = []
    wanted = sorted(int(b) for b in args.branches)
    mask = "".join("1" if b in wanted else "0" for b in (3, 2, 1, 0))

    # injected errors, then the bypass entry and the relock of each
    errors = [int(m.group(3)) for m in map(INJECT.match, lines)
              if m and m.group(1) == args.group and "flipped" in m.group(2)]
    if not errors:
        problems.append(f"no error injected on {args.group}")
    entries = {}
    for m in map(ENTRY.match, lines):
        if m and m.group(1) == args.group and m.group(3) == mask:
            entries[int(m.group(2))] = int(m.group(4))
    relocks = {}
    for m in map(RELOCK.match, lines):
        if m and m.group(3) == args.group:
            relocks.setdefault(int(m.group(4)), {})[int(m.group(1))] = \
                (int(m.group(2)), int(m.group(5)), int(m.group(6)))

    report = []
    for at in errors:
        if at not in entries:
            problems.append(f"{args.group} error at {at}: no bypass of branches {mask} seen")
        elif entries[at] - at > args.window:
            problems.append(f"{args.group} error at {at}: bypass at {entries[at]}, "
                            f"{entries[at] - at} samples, limit {args.window}")
        else:
            report.append(f"{args.group} error at {at}, bypass after {entries[at] - at} samples "
                          f"(limit {args.window})")
        for b in wanted:
            if b not in relocks.get(at, {}):
                problems.append(f"branch {b}: no relock time after the {args.group} error at {at}")
                continue
            elapsed, delay, bound = relocks[at][b]
            if delay == 0:
                problems.append(f"branch {b}: relock measured with D 0")
            if bound != delay + args.bound:
                problems.append(f"branch {b}: bound {bound} used, D + {args.bound} is {delay + args.bound}")
            if elapsed > delay + args.bound:
                problems.append(f"branch {b}: relock {elapsed} samples, bound {delay + args.bound}")
            report.append(f"branch {b} relock {elapsed} = D + {elapsed - delay} "
                          f"(D {delay}, bound {delay + args.bound})")

    checked = [int(m.group(1)) for m in map(CHECKED.match, lines) if m]
    if not checked:
        problems.append("relock summary line missing")
    elif checked[-1] < len(errors) * len(wanted):
        problems.append(f"{checked[-1]} relock times checked, {len(errors) * len(wanted)} expected")
    if "TB PASSED" not in lines:
        problems.append("testbench did not pass")

    for line in report:
        print(f"relock-facts: {line}")
    if problems:
        for problem in problems:
            print(f"relock-facts: FAIL: {problem}")
        return 1
    print(f"relock-facts: {len(errors)} {args.group} errors, {len(errors) * len(wanted)} relocks within D + {args.bound}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
