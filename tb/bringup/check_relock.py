#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_relock.py : relock after an OUT test against its outage bound
# ----------------------------------------------------------------------------
"""Takes the OUT test's length L from the LT_CTRL writes in host.log and
requires every branch's relock after the OUT test mode end in sim.log to
lie within the specification's bound of an OUT outage: D + 280, or
D + 134 + (L + 151) / 4 rounded up where that is larger and L is shorter
than the far end's silence period of 1,638 samples. The bound that the
testbench applied must be the same figure. --cut lowers the bound."""

import argparse
import os
import re
import sys

SILENCE_SAMPLES = 1639
WRITE_LINE = re.compile(r"^(\d+) W 0050 ([0-9a-fA-F]{8}) -> status (\d+)$")
RELOCK_LINE = re.compile(r"^tb: branch (\d) relock (\d+) samples after the OUT test mode end at (\d+) "
                         r"\(D (\d+), bound (\d+)\)$")


def fail(text):
    print("check_relock: FAIL: " + text)
    sys.exit(1)


def out_tests(path):
    tests = []
    start = None
    previous = 0
    with open(path) as handle:
        for line in handle:
            match = WRITE_LINE.match(line.strip())
            if not match or match.group(3) != "0":
                continue
            index, bits = int(match.group(1)), int(match.group(2), 16)
            if bits & 8 and not previous & 8:
                start = index
            if previous & 8 and not bits & 8:
                tests.append((start, index))
            previous = bits
    return tests


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with host.log and sim.log")
    parser.add_argument("--branches", type=int, default=4, help="relocks required")
    parser.add_argument("--cut", type=int, default=0, help="samples taken off the bound")
    args = parser.parse_args()

    for name in ("host.log", "sim.log"):
        if not os.path.isfile(os.path.join(args.run, name)):
            fail("no %s in %s" % (name, args.run))
    tests = out_tests(os.path.join(args.run, "host.log"))
    if len(tests) != 1:
        fail("%d OUT tests in host.log, one expected" % len(tests))
    start, end = tests[0]
    length = end - start

    relocks = []
    with open(os.path.join(args.run, "sim.log")) as handle:
        for line in handle:
            match = RELOCK_LINE.match(line.strip())
            if match:
                relocks.append(tuple(int(value) for value in match.groups()))
    if len(relocks) < args.branches:
        fail("%d relocks after the OUT test mode end, %d required" % (len(relocks), args.branches))

    print("check_relock: OUT test from %d to %d, L = %d samples" % (start, end, length))
    failures = 0
    for branch, elapsed, at, delay, applied in relocks:
        bound = delay + 280
        if length < SILENCE_SAMPLES:
            bound = max(bound, delay + 134 + (length + 151 + 3) // 4)
        if at != end:
            failures += 1
            print("check_relock: branch %d measured from %d, the OUT test ended at %d" % (branch, at, end))
        if applied != bound:
            failures += 1
            print("check_relock: branch %d: testbench bound %d, specification D + %d = %d" %
                  (branch, applied, bound - delay, bound))
        bound -= args.cut
        verdict = "ok" if elapsed <= bound else "over"
        if elapsed > bound:
            failures += 1
        print("check_relock: branch %d relock D + %d (%d samples, D %d), bound D + %d, %s" %
              (branch, elapsed - delay, elapsed, delay, bound - delay, verdict))
    if failures:
        fail("%d of %d relock checks failed" % (failures, len(relocks)))
    print("check_relock: PASS: %d relocks within D + 134 + (L + 151) / 4 for L = %d" % (len(relocks), length))


if __name__ == "__main__":
    main()
