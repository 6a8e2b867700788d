#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_session.py : one bench session on the simulated board
# ----------------------------------------------------------------------------

import argparse
import math
import os
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))

from alavus_host import bench as bench_module, plans, regs, replay, tracefile  # noqa: E402
from alavus_host.bench import Bench  # noqa: E402
from alavus_host.sim import SimTransport  # noqa: E402
from alavus_host.tables import table  # noqa: E402
from model import scenario  # noqa: E402

# the case's branches: the plan each PIM is made with, and its passive path
CASE_PLANS = ["im3", "im5", "im3im5", "im3im5"]
CASE_SOURCES = [scenario.PimSource(seed=200 + b, delay=8 * (60 + 23 * b) + (1 + 3 * b) % 8) for b in range(4)]
LMS_MU, LMS_C = 0xFFFF, 1024
ESTIMATE_BRANCH, REPLAY_BRANCH = 0, 1


class Session:
    def __init__(self, bench, out):
        self.bench, self.out = bench, out
        self.steps = []
        self.failures = []
        self.start = time.monotonic()

    def step(self, name, run):
        begun = time.monotonic()
        try:
            result = run()
            outcome = "pass"
        except Exception as error:       # every failure is listed, the session goes on where it can
            result = None
            outcome = "FAIL: %s" % error
            self.failures.append(name)
        index = self._index()
        self.steps.append([name, outcome, "%.1f" % (time.monotonic() - begun), index])
        print("%-28s %s (%.1f s, index %s)" % (name, outcome, time.monotonic() - begun, index), flush=True)
        return result

    def check(self, condition, text):
        if not condition:
            raise AssertionError(text)

    def _index(self):
        try:
            return self.bench.sample_index()
        except Exception:
            return "?"


def run(args):
    os.makedirs(args.out, exist_ok=True)
    wall = time.monotonic()
    transport = SimTransport.launch(os.path.join(args.out, "sim"), args.case, args.binary,
                                    timeout_us=args.timeout_us)
    bench = Bench(transport)
    session = Session(bench, args.out)
    facts = {}

    def identify():
        identity = bench.identify()
        facts["image"] = "VERSION %s, BUILD_ID 0x%08X, depth %d" % (
            regs.version_text(identity.version), identity.build_id, identity.sizes.depth)
        if args.build_id:
            session.check(identity.build_id == int(args.build_id, 16),
                          "BUILD_ID 0x%08X, the flow's digest gives 0x%s" % (identity.build_id, args.build_id))

    def links():
        bench.wait_links_up()
        state = bench.status()
        session.check(not state["reset"], "domains in reset: %s" % state["reset"])
        session.check(all(link["up"] for link in state["links"].values()), "a link group is down")

    def plan_load():
        for branch, name in enumerate(CASE_PLANS):
            entry, records = bench.plan_load(branch, 1, plans.from_preset(name))
            session.check(bench.active_plan(branch) == 1, "branch %d: plan 1 not active" % branch)
            read_back = bench.read_plan_table(branch, 1)
            session.check(read_back == entry.table, "branch %d: plan table reads %s" % (branch, read_back))

    def start_branches():
        records = []
        index = bench.resolve_index()
        for branch in range(4):
            delay = scenario.nominal_delay(CASE_SOURCES[branch]) - 3
            records.append(bench.stage(bench_module.DELAY, branch, data0=delay, index=index))
            records.append(bench.stage(bench_module.BYPASS, branch, data0=0, index=index))
        bench.wait_applied(records)
        late = [r.seq for r in records if r.late]
        session.check(not late, "late commands %s" % late)
        bench.wait_until("branches out of bypass",
                         lambda: bench.read(regs.BRANCH_STATUS) & 0xF == 0, 4096)

    def lms_on():
        bench.lms(True, LMS_MU, LMS_C)
        state = bench.status()["lms"]
        session.check(state["enable"] == 1 and state["mu"] == LMS_MU and state["c"] == LMS_C,
                      "LMS registers read %s" % state)

    def estimate_request():
        before = bench.branch_est(ESTIMATE_BRANCH)
        record = bench.estimate(ESTIMATE_BRANCH, scenario.nominal_delay(CASE_SOURCES[ESTIMATE_BRANCH]),
                                wait=False)
        facts["estimate_before"] = before["ended"]
        facts["estimate_record"] = record

    def trace_and_replay():
        header, words = bench.replay_capture(REPLAY_BRANCH)
        path = os.path.join(args.out, "branch%d.trace" % REPLAY_BRANCH)
        tracefile.write(path, header, words)
        header, words = tracefile.read(path)
        streams = tracefile.decode(header, words)
        session.check(len(streams) == 4, "%d streams decoded" % len(streams))
        power = {kind: float((tracefile.to_iq(streams[regs.trace_source(REPLAY_BRANCH, kind)]).astype(float) ** 2)
                             .sum(axis=1).mean()) for kind in ("receive", "residual")}
        facts["receive over residual"] = "%.1f dB on branch %d over the held trace" % (
            10 * math.log10(power["receive"] / power["residual"]), REPLAY_BRANCH)
        result = replay.replay(header, words)
        print(replay.report(result))
        facts["replay"] = "%d samples compared, %d mismatches, LMS updates at %s" % (
            sum(s.compared for s in result.streams), result.mismatches,
            ", ".join(str(i) for i in result.lms_updates) or "none")
        session.check(result.mismatches == 0, replay.report(result))
        session.check(all(s.compared > 0 for s in result.streams), "a stream was not compared")
        session.check(result.lms_updates, "no LMS update inside the replayed samples")

    def estimate_result():
        result = bench.estimate_result(ESTIMATE_BRANCH, facts["estimate_before"], facts["estimate_record"])
        facts["estimate"] = "%s, delay %d, lag %d, offsets %d and %d" % (
            result.outcome, result.delay, result.lag, result.offsets[0], result.offsets[1])
        session.check(result.outcome == "applied", "estimate outcome %s" % result.outcome)

    def link_test():
        bench.link_test(["TXA"])
        bench.wait_lanes_locked("TXA")
        lanes = bench.link_lanes("TXA")
        faults = [regs.lane_name(l["lane"]) for l in lanes
                  if not l["locked"] or l["heard"] != l["lane"] % 8 or l["inverted"] or l["errors"]]
        session.check(not faults, "lanes with a fault: %s" % ", ".join(faults))
        result, counts = bench.eye_scan(regs.lane_number("TXA0"), dwell=16)
        runs = regs.passing_runs(counts)
        facts["eye scan TXA0"] = "%d runs, longest %d taps from %d, centre %d" % (
            len(runs), result["length"], result["first"], result["centre"])
        session.check(result["length"] > 0 and result["runs"] == len(runs), "eye scan %s, table runs %s"
                      % (result, runs))
        bench.link_test(["TXA"], enter=False)
        bench.wait_links_up()

    def memory_test():
        result = bench.memory_test(regs.pattern_mask(["walk", "data"]), 0, 4096, discard=True)
        facts["memory test"] = "%d words, %d failing reads, %.0f MB/s" % (
            result["words"], result["errors"], result["bandwidth"] / 1e6)
        session.check(result["status"]["done"] and not result["status"]["failed"], "memory test %s" % result)

    def status_end():
        state = bench.status()
        facts["lms"] = "%d blocks applied, %d discarded" % (state["lms"]["applied"], state["lms"]["discarded"])
        session.check(state["lms"]["applied"] > 0, "no LMS block applied")
        session.check(not state["queue"]["overflow"], "command log overflowed")

    try:
        session.step("identify", identify)
        session.step("status, links up", links)
        # The bring-up tests run before the branches start and before any
        # capture: the testbench counts a test-mode bypass as a relock with no
        # link event, and scores a memory test's writes after a capture as
        # trace words.
        if args.bringup:
            session.step("link test with a scan", link_test)
            session.step("short memory test", memory_test)
        else:
            facts["left out"] = "link test, eye scan and memory test (no --bringup)"
        session.step("plan load, four branches", plan_load)
        session.step("delay and bypass release", start_branches)
        session.step("LMS on", lms_on)
        session.step("estimate request", estimate_request)
        session.step("trace capture and replay", trace_and_replay)
        session.step("estimate outcome", estimate_result)
        session.step("status at the end", status_end)
    finally:
        verdict = transport.stop()
    session.steps.append(["testbench", verdict, "", ""])
    if verdict != "TB PASSED":
        session.failures.append("testbench")

    seconds = time.monotonic() - wall
    report = [table(["step", "outcome", "wall s", "index after"], session.steps, "bench session")]
    report.append("")
    report.append(table(["item", "value"], [[k, v] for k, v in facts.items()
                                            if k not in ("estimate_before", "estimate_record")]))
    report.append("")
    report.append("session wall time %.0f s, %s" % (seconds, "every step passed" if not session.failures
                                                     else "failed: " + ", ".join(session.failures)))
    text = "\n".join(report)
    print(text)
    with open(os.path.join(args.out, "session.txt"), "w") as handle:
        handle.write(text + "\n")
    return 0 if not session.failures else 1


def main():
    parser = argparse.ArgumentParser(description="bench session through the simulation transport")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--build-id", help="BUILD_ID the image must report, hex")
    parser.add_argument("--bringup", action="store_true",
                        help="also a link test with an eye scan and a short memory test")
    parser.add_argument("--timeout-us", type=int, default=20000)
    return run(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())
