#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eye.py : eye scans of a run against the far-end model's figures
# ----------------------------------------------------------------------------
"""Checks every scanned lane of a testbench run. The engine's result must
follow from its own per-tap table (passing runs, first tap, length and
centre of the longest, the earlier on a tie). The table must agree with the
clean taps that tb/models/link_eye.py derives from the lane's skew, jitter
and duty-cycle figures as far_tx printed them, except at taps next to an
eye edge of the model. A lane read without its table is checked on its
result alone. The longest run's first and last tap and its
centre must lie within one tap of a model eye at least as long, less two
taps, as the model's longest."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models"))
import link_eye  # noqa: E402

GROUPS = ["TXA", "TXB", "RX"]
LANE_LINE = re.compile(r"^far_tx (TXA|TXB|RX) lane (\d): skew (\d+) bits \+ (\d+) ps, jitter (\d+) ps pp"
                       r"(?:, dcd (-?\d+) ps)?")
CLOCK_LINE = re.compile(r"^far_tx (TXA|TXB|RX): .* clock (-?\d+) ps")


def read_model(sim_log):
    lanes, clocks = {}, {}
    with open(sim_log) as handle:
        for line in handle:
            match = LANE_LINE.match(line)
            if match:
                lane = 8 * GROUPS.index(match.group(1)) + int(match.group(2))
                lanes[lane] = {"fraction": float(match.group(4)), "jitter": float(match.group(5)),
                               "dcd": float(match.group(6) or 0.0)}
            match = CLOCK_LINE.match(line)
            if match:
                clocks[GROUPS.index(match.group(1))] = float(match.group(2))
    return lanes, clocks


def read_dumps(path):
    dumps = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit("check_eye: FAIL: unparsed line in %s: %r" % (path, line))
            tag, index, _, value, status = fields
            if status != "0":
                raise SystemExit("check_eye: FAIL: %s read %s refused" % (tag, index))
            dumps.setdefault(tag, []).append(int(value, 16))
    return dumps


def runs_of(flags):
    return link_eye.runs(list(flags))


def longest(found):
    best = None
    for start, length in found:
        if best is None or length > best[1]:
            best = (start, length)
    return best


def check_lane(lane, result, table, model, clock, setup, hold, report):
    problems = []
    engine = {"first": result & 0x7F, "length": (result >> 8) & 0xFF, "centre": (result >> 16) & 0x7F,
              "runs": (result >> 24) & 0xFF}
    clean = link_eye.clean_taps(model["fraction"], model["jitter"], model["dcd"], clock, setup, hold)
    model_runs = runs_of(clean)
    if table is None:
        # the result alone: its runs count may differ where an eye's end
        # tap is a tap from the scan's end
        best = (engine["first"], engine["length"])
        centre = engine["centre"]
        found = [best] if best[1] else []
        if engine["length"] and centre != best[0] + (best[1] - 1) // 2:
            problems.append("LT_RESULT centre %d, first %d and length %d give %d" % (
                centre, best[0], best[1], best[0] + (best[1] - 1) // 2))
        if abs(engine["runs"] - len(model_runs)) > 1:
            problems.append("LT_RESULT %d runs, the model %d" % (engine["runs"], len(model_runs)))
    elif len(table) != 128:
        return ["table has %d taps" % len(table)]
    else:
        # engine arithmetic from its own table
        found = runs_of([count == 0 for count in table])
        best = longest(found) or (0, 0)
        centre = best[0] + (best[1] - 1) // 2 if best[1] else 0
        want = {"first": best[0] if best[1] else engine["first"], "length": best[1],
                "centre": centre if best[1] else engine["centre"], "runs": min(len(found), 255)}
        for key in ("first", "length", "centre", "runs"):
            if engine[key] != want[key]:
                problems.append("LT_RESULT %s %d, the table gives %d" % (key, engine[key], want[key]))

        # table against the model, taps beside a model edge excepted
        wrong = []
        for tap in range(128):
            if (table[tap] == 0) == clean[tap]:
                continue
            near_edge = any(0 <= t < 128 and clean[t] != clean[tap] for t in (tap - 1, tap + 1))
            if not near_edge:
                wrong.append(tap)
        if wrong:
            problems.append("taps %s %s, the model says otherwise" % (
                ",".join(str(t) for t in wrong[:8]), "pass" if table[wrong[0]] == 0 else "fail"))

    # longest run against the model's eyes
    model_best = longest(model_runs)
    if model_best is None:
        if best[1]:
            problems.append("a run of %d taps where the model has no eye" % best[1])
    elif not best[1]:
        problems.append("no passing tap, the model's longest eye is %d taps at %d" % (model_best[1], model_best[0]))
    else:
        candidates = [r for r in model_runs if r[1] >= model_best[1] - 2]
        fits = [r for r in candidates
                if abs(r[0] - best[0]) <= 1 and abs((r[0] + r[1]) - (best[0] + best[1])) <= 1
                and abs(r[0] + (r[1] - 1) // 2 - centre) <= 1]
        if not fits:
            problems.append("longest run %d..%d centre %d, model eyes %s" % (
                best[0], best[0] + best[1] - 1, centre,
                ", ".join("%d..%d" % (r[0], r[0] + r[1] - 1) for r in model_runs)))
    report("check_eye: lane %2d: fraction %4.0f ps jitter %3.0f dcd %3.0f: runs %d, longest %d..%d centre %d "
           "(model %s)%s" % (lane, model["fraction"], model["jitter"], model["dcd"],
                             engine["runs"] if table is None else len(found), best[0],
                             best[0] + best[1] - 1, centre,
                             ", ".join("%d..%d" % (r[0], r[0] + r[1] - 1) for r in model_runs) or "none",
                             "" if not problems else ": " + "; ".join(problems)))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with bringup.txt and sim.log")
    parser.add_argument("--lanes", required=True, help="lanes that must have been scanned")
    parser.add_argument("--tables", default="", help="lanes whose per-tap table must have been read")
    parser.add_argument("--setup", type=float, default=link_eye.SETUP_PS)
    parser.add_argument("--hold", type=float, default=link_eye.HOLD_PS)
    parser.add_argument("--two-eyes", type=int, action="append", default=[],
                        help="lane that must show two eyes of unequal length, the centre in the longer "
                             "and the first-to-last middle outside every eye")
    args = parser.parse_args()

    for name in ("bringup.txt", "sim.log"):
        if not os.path.isfile(os.path.join(args.run, name)):
            raise SystemExit("check_eye: FAIL: %s missing in %s" % (name, args.run))
    model, clocks = read_model(os.path.join(args.run, "sim.log"))
    dumps = read_dumps(os.path.join(args.run, "bringup.txt"))
    lanes = [int(text) for text in args.lanes.split(",")]
    tables = [int(text) for text in args.tables.split(",") if text]

    failed = 0
    for lane in lanes:
        result = dumps.get("result%d" % lane)
        table = dumps.get("table%d" % lane)
        if lane not in model or result is None or (lane in tables and table is None):
            print("check_eye: lane %d: FAIL: not scanned or no model figures" % lane)
            failed += 1
            continue
        problems = check_lane(lane, result[0], table, model[lane], clocks.get(lane // 8, 0.0),
                              args.setup, args.hold, print)
        if lane in args.two_eyes:
            if table is None:
                raise SystemExit("check_eye: FAIL: the two-eye lane %d needs its table" % lane)
            found = runs_of([count == 0 for count in table])
            best = longest(found)
            lengths = sorted(length for _, length in found)
            clean = link_eye.clean_taps(model[lane]["fraction"], model[lane]["jitter"], model[lane]["dcd"],
                                        clocks.get(lane // 8, 0.0), args.setup, args.hold)
            if len(found) != 2 or lengths[0] == lengths[1] or best is None:
                problems.append("two eyes of unequal length expected, runs %s" % found)
            else:
                centre = best[0] + (best[1] - 1) // 2
                middle = (found[0][0] + found[-1][0] + found[-1][1] - 1) // 2
                if not clean[centre]:
                    problems.append("centre %d outside the model's eye" % centre)
                if clean[middle]:
                    problems.append("first-to-last middle %d lies in an eye, the case shows nothing" % middle)
                print("check_eye: lane %2d: two eyes %s, centre %d in the longer, first-to-last middle %d closed"
                      % (lane, found, centre, middle))
        if problems:
            failed += 1
    print("check_eye: %s: %d of %d lanes agree with the model" % ("PASS" if not failed else "FAIL",
                                                                  len(lanes) - failed, len(lanes)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
