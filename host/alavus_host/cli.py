# ----------------------------------------------------------------------------
# cli.py : the alavus-host command line
# ----------------------------------------------------------------------------

import argparse
import math
import sys

from alavus_host import bench as bench_module, plans, regs, sim
from alavus_host.bench import Bench, WaitTimeout
from alavus_host.protocol import BenchError
from alavus_host.tables import hex32, pairs, table
from alavus_host.transport import open_device


def number(text):
    return int(text, 0)


def index_arg(text):
    """'+N' relative to the current index, or an absolute index."""
    if text.startswith("+"):
        number(text[1:])
    else:
        number(text)
    return text


def branch_list(text):
    values = [int(v) for v in text.split(",") if v.strip()]
    for v in values:
        if not 0 <= v < 4:
            raise argparse.ArgumentTypeError("branch %d outside 0 to 3" % v)
    return values


def on_off(value):
    return "on" if value else "off"


# ============================================================================
# identify, status, reset, registers
# ============================================================================
def cmd_identify(bench, args):
    identity = bench.identify(accept_unknown=args.accept_unknown)
    sizes = identity.sizes
    print(pairs([("ID", hex32(identity.id)), ("VERSION", "%s (%s)" % (hex32(identity.version),
                                                                      regs.version_text(identity.version))),
                 ("BUILD_ID", hex32(identity.build_id)), ("delay line depth", sizes.depth),
                 ("estimator window", "%d lags" % sizes.window), ("branches", sizes.branches),
                 ("plans", sizes.plans), ("terms", sizes.terms), ("taps", sizes.taps),
                 ("trace sources", sizes.trace_sources), ("trace streams", sizes.max_streams)],
                "image"))


def cmd_status(bench, args):
    state = bench.status()
    if state.get("core", True) is None:
        print("core domain in reset; held: %s" % ", ".join(state["reset"]))
        return
    print(pairs([("sample index", state["index"]),
                 ("domains in reset", ", ".join(state["reset"]) or "none")], "image"))
    print()
    rows = []
    for name, link in state["links"].items():
        rows.append([name, link["clock"], link["training"], link["aligned"], link["up"], link["retrains"],
                     link["crc_errors"], "" if link["epoch"] is None else link["epoch"]])
    print(table(["group", "clock", "training", "aligned", "up", "retrains", "CRC errors", "epoch"], rows, "links"))
    print("OUT counts its training bursts sent as retrains and the residual frames its FIFO refused as CRC errors")
    print()
    rows = []
    for b, branch in enumerate(state["branches"]):
        est = branch["est"]
        rows.append([b, branch["present"], branch["bypass"], branch["force"], on_off(branch["lms"]),
                     branch["plan"], branch["delay"],
                     "running" if est["running"] else "pending" if est["pending"] else "idle",
                     regs.outcome_name(est["outcome"]), est["ended"]])
    print(table(["branch", "present", "bypass", "forced", "LMS", "plan", "delay", "estimator", "last outcome",
                 "ended"], rows, "branches"))
    print()
    lms, est, queue, trace = state["lms"], state["estimator"], state["queue"], state["trace"]
    print(pairs([("LMS global enable", on_off(lms["enable"])), ("LMS_MU", "0x%04X" % lms["mu"]),
                 ("LMS_C", lms["c"]), ("LMS blocks applied", lms["applied"]),
                 ("LMS blocks discarded", lms["discarded"]),
                 ("estimator", "busy on branch %d" % est["branch"] if est["busy"] else "free"),
                 ("estimates pending", "".join(str(b) for b in range(4) if est["pending"] >> b & 1) or "none"),
                 ("grants", est["grants"]), ("EST_LAMBDA", "0x%04X" % est["lambda"]),
                 ("command queue", "%d of %d" % (queue["queue"], regs.QUEUE_DEPTH)),
                 ("log entries", queue["log"]), ("late seen", queue["late"]),
                 ("log overflow", queue["overflow"]),
                 ("trace state", trace["state_name"]), ("trace held", trace["held"]),
                 ("trace lost", trace["lost"])], "engines"))


def cmd_reset(bench, args):
    action = "hold" if args.hold else "release" if args.release else "pulse"
    held = bench.reset(args.domains, action)
    print(pairs([("action", "%s %s" % (action, ", ".join(args.domains))),
                 ("domains in reset", ", ".join(held) or "none")], "reset"))


def cmd_reg(bench, args):
    if args.action == "read":
        value = bench.read(args.addr)
        print(pairs([(regs.register_name(args.addr), hex32(value))]))
    else:
        bench.write(args.addr, args.data)
        print(pairs([(regs.register_name(args.addr), "%s written" % hex32(args.data))]))


# ============================================================================
# Plans, coefficients and staged commands
# ============================================================================
def carrier_plan(args):
    if args.preset:
        return plans.from_preset(args.preset, args.level1, args.level2, not args.plain)
    missing = [name for name in ("f1", "f2", "frx", "bandwidth") if getattr(args, name) is None]
    if missing:
        raise BenchError("plan load needs --preset or all of --f1 --f2 --frx --bandwidth (missing %s)"
                         % ", ".join("--" + m for m in missing))
    terms = tuple(int(c) for c in args.terms)
    sides = tuple(plans.UPPER if s == "upper" else plans.LOWER for s in args.side.split(","))
    if len(terms) != 3 or len(sides) != 2:
        raise BenchError("--terms takes three digits (T0 T1 T2) and --side two sides (T0/T1, T2)")
    return plans.CarrierPlan(args.f1 * 1e6, args.f2 * 1e6, args.frx * 1e6, args.bandwidth * 1e6, terms, sides,
                             args.level1, args.level2, not args.plain)


def print_plan_entry(branch, plan, entry):
    rows = []
    for t in range(3):
        fields = plans.decode_plan_word(entry.table[t])
        rows.append(["T%d" % t, on_off(fields["enable"]), "lower" if fields["side"] else "upper", fields["gain"],
                     fields["word"], hex32(entry.table[t])])
    print(table(["term", "enable", "side", "gain", "NCO word", "PLAN_TABLE"], rows,
                "branch %d plan %d, R = %d (PLAN_ORTHO %s)" % (branch, plan, entry.ortho, hex32(entry.table[3]))))


def cmd_plan(bench, args):
    if args.action == "show":
        words = bench.read_plan_table(args.branch, args.plan)
        entry = plans.PlanEntry([w & 0x3FFFF for w in words[:3]], [(w >> 24) & 0xF for w in words[:3]],
                                words[3], words)
        print_plan_entry(args.branch, args.plan, entry)
        return
    plan = carrier_plan(args)
    bank = plans.read_bank_file(args.bank) if args.bank else None
    entry, records = bench.plan_load(args.branch, args.plan, plan, bank, args.index)
    print_plan_entry(args.branch, args.plan, entry)
    print()
    print_records(records)


def cmd_bank(bench, args):
    bank = bench.read_bank(args.branch, args.plan)
    note = "bank of branch %d plan %d as read back" % (args.branch, args.plan)
    if args.out:
        plans.write_bank_file(args.out, bank, note)
    rows = [[t, k, int(bank[t, k, 0]), int(bank[t, k, 1])] for t in range(bank.shape[0]) for k in range(bank.shape[1])]
    print(table(["term", "tap", "re", "im"], rows, note))


def print_records(records):
    rows = []
    for r in records:
        scope = "global" if r.kind in bench_module.GLOBAL_TYPES else r.branch
        rows.append([regs.COMMAND_NAMES.get(r.kind, "?"), scope, r.seq, r.requested,
                     "" if r.index is None else r.index, "yes" if r.late else "no"])
    print(table(["command", "branch", "seq", "requested", "applied", "late"], rows, "staged commands"))


STAGE_TYPES = {
    "plan-select": bench_module.PLAN_SELECT, "commit": bench_module.COMMIT, "delay": bench_module.DELAY,
    "phase": bench_module.PHASE, "bypass": bench_module.BYPASS, "lms-en": bench_module.LMS_EN,
    "lms-mu": bench_module.LMS_MU, "lms-c": bench_module.LMS_C, "lms-ctrl": bench_module.LMS_CTRL,
}


def cmd_stage(bench, args):
    kind = STAGE_TYPES[args.type]
    needs_value = kind in (bench_module.DELAY, bench_module.BYPASS, bench_module.LMS_EN, bench_module.LMS_MU,
                           bench_module.LMS_C, bench_module.LMS_CTRL)
    if needs_value and args.value is None:
        raise BenchError("%s needs --value" % args.type)
    if kind == bench_module.PHASE and (args.im3 is None or args.im5 is None):
        raise BenchError("phase needs --im3 and --im5")
    data0 = args.im3 if kind == bench_module.PHASE else (args.value or 0)
    data1 = args.im5 if kind == bench_module.PHASE else 0
    record = bench.command(kind, args.branch, args.plan, data0, data1, args.index)
    print_records([record])


def cmd_lms(bench, args):
    records = bench.lms(args.state == "on", args.mu, args.c, args.branches, args.index)
    print_records(records)


def cmd_estimate(bench, args):
    result = bench.estimate(args.branch, args.nominal, args.index)
    print(pairs([("branch", result.branch), ("request applied at", result.command.index),
                 ("outcome", result.outcome), ("source", result.source), ("grant index", result.grant),
                 ("end index", result.end), ("peak lag", result.lag), ("delay", result.delay),
                 ("IM3 offset", result.offsets[0]), ("IM5 offset", result.offsets[1])], "estimate"))
    if result.outcome != "applied":
        return 1


# ============================================================================
# Trace
# ============================================================================
def cmd_trace(bench, args):
    from alavus_host import tracefile

    if args.action == "decode":
        header, words = tracefile.read(args.file)
        streams = tracefile.decode(header, words)
        trace = header["trace"]
        rows = []
        for source, values in streams.items():
            iq = tracefile.to_iq(values)
            power = float((iq.astype(float) ** 2).sum(axis=1).mean()) if len(iq) else 0.0
            level = "%.1f" % (10 * math.log10(power / 2.0 ** 30)) if power > 0 else "zero"
            rows.append([tracefile.source_name(source), tracefile.source_lag(source), len(values),
                         tracefile.first_sample(header, source), level])
        print(table(["stream", "lag", "samples", "first sample", "level dBFS"], rows,
                    "trace %s, trace indices %d to %d" % (args.file, trace["TRACE_START_INDEX"],
                                                          trace["TRACE_END_INDEX"])))
        return
    if args.replay is not None:
        extra = [regs.parse_source(s) for s in args.sources.split(",")] if args.sources else []
        header, words = bench.replay_capture(args.replay, args.size, extra)
    else:
        if not args.sources:
            raise BenchError("trace capture needs --sources or --replay BRANCH")
        sources = [regs.parse_source(s) for s in args.sources.split(",")]
        events = [e for e in args.events.split(",") if e] if args.events else []
        capture = bench.trace_capture(sources, args.size or 10, args.post, events, args.trigger, args.pre)
        header = tracefile.make_header(sources, bench.trace_registers())
        words = capture.words.reshape(-1)
    tracefile.write(args.out, header, words)
    trace = header["trace"]
    status = regs.decode_trace_status(trace["TRACE_STATUS"])
    print(pairs([("file", args.out), ("streams", ", ".join(s["name"] for s in header["streams"])),
                 ("state", status["state_name"]), ("triggered", status["triggered"]),
                 ("held samples", trace["TRACE_HELD"]),
                 ("trace indices", "%d to %d" % (trace["TRACE_START_INDEX"], trace["TRACE_END_INDEX"])),
                 ("trigger index", trace["TRACE_TRIG_INDEX"]), ("lost entries", trace["TRACE_LOST"]),
                 ("overflow", status["overflow"])], "trace"))


def cmd_replay(args):
    from alavus_host import replay, tracefile

    header, words = tracefile.read(args.file)
    try:
        result = replay.replay(header, words)
    except replay.Refused as refusal:
        raise BenchError("replay refused: " + "; ".join(refusal.reasons)) from None
    print(replay.report(result))
    return 0 if result.mismatches == 0 else 1


# ============================================================================
# Link test, eye scan, memory test and phase scan
# ============================================================================
def group_list(text):
    return [g.strip().upper() for g in text.split(",") if g.strip()]


def print_link_status(state):
    rows = [[name, g["test"], g["clock"], g["scanning"], g["valid"], g["aborted"]] for name, g in state.items()]
    print(table(["group", "test mode", "clock", "scanning", "result valid", "aborted"], rows, "link test"))


def cmd_linktest(bench, args):
    groups = group_list(args.groups)
    for group in groups:
        regs.group_number(group)
    if args.action in ("enter", "leave"):
        print_link_status(bench.link_test(groups, args.action == "enter"))
        if args.action == "enter":
            for group in groups:
                if group == "OUT":
                    continue
                try:
                    bench.wait_lanes_locked(group)
                    print("\nevery lane of %s locked, counts cleared" % group)
                except WaitTimeout:
                    print("\nnot every lane of %s locked within 4,096 samples" % group)
        if args.action == "leave":
            bench.wait_links_up()
            print("\nevery link group up again")
        return
    if args.action == "clear":
        bench.link_test_clear(groups)
    rows = []
    for group in groups:
        if group == "OUT":
            continue
        for lane in bench.link_lanes(group):
            rows.append([regs.lane_name(lane["lane"]), "yes" if lane["locked"] else "no",
                         regs.lane_name(8 * (lane["lane"] // 8) + lane["heard"]) if lane["locked"] else "",
                         "yes" if lane["inverted"] else "no", lane["errors"], "yes" if lane["lost"] else "no"])
    print(table(["lane", "locked", "pattern heard", "inverted", "errors", "lock lost"], rows, "link test lanes"))
    bad = [r[0] for r in rows if r[1] != "yes" or r[2] != r[0] or r[3] == "yes" or r[4] or r[5] == "yes"]
    if bad:
        print("\nlanes with a fault: %s" % ", ".join(bad))
        return 1


def eye_map(counts):
    return "".join("." if c == 0 else "x" for c in counts)


def cmd_eyescan(bench, args):
    lanes = [regs.lane_number(l) for l in args.lanes.split(",")]
    rows, maps = [], []
    for lane in lanes:
        result, counts = bench.eye_scan(lane, args.dwell, table=True)
        runs = regs.passing_runs(counts)
        rows.append([regs.lane_name(lane), result["runs"], result["first"], result["length"], result["centre"],
                     "yes" if result["cut"] else "no", "%d" % (result["length"] * regs.TAP_PS),
                     " ".join("%d+%d" % run for run in runs)])
        maps.append([regs.lane_name(lane), eye_map(counts)])
    print(table(["lane", "runs", "first tap", "length", "centre", "cut", "eye ps", "passing runs (first+length)"],
                rows, "eye scan, dwell %d link clocks a tap" % args.dwell))
    print()
    print(table(["lane", "taps 0 to 127 ('.' no error, 'x' errors)"], maps))


def cmd_align(bench, args):
    rows = [[regs.lane_name(a["lane"]), a["tap"], a["tap"] * regs.TAP_PS, "yes" if a["eye"] else "no", a["offset"]]
            for a in bench.lane_alignment()]
    print(table(["lane", "delay tap", "delay ps", "eye found", "frame offset bits"], rows, "lane alignment"))


def cmd_memtest(bench, args):
    patterns = regs.pattern_mask(args.patterns.split(","))
    result = bench.memory_test(patterns, args.base, args.length, args.discard_trace)
    status = result["status"]
    outcome = "aborted" if status["aborted"] else "FAILED" if status["failed"] else "passed"
    items = [("patterns", ", ".join(n for p, n in enumerate(regs.MT_PATTERN_NAMES) if patterns >> p & 1)),
             ("range", "%d words from 0x%06X" % (args.length, args.base)), ("outcome", outcome),
             ("failing reads", result["errors"]), ("words written and read", result["words"]),
             ("bandwidth", "%.1f MB/s" % (result["bandwidth"] / 1e6))]
    if status["failed"]:
        items += [("first failing address", "0x%06X (%s)" % (result["address"],
                                                           regs.MT_PATTERN_NAMES[result["pattern"] & 3])),
                  ("expected", hex32(result["expected"])), ("read", hex32(result["read"])),
                  ("error mask", hex32(result["mask"]))]
    print(pairs(items, "memory test"))
    print()
    rows = [["DQ%d" % bit, "fail" if result["mask"] >> bit & 1 else "pass"] for bit in range(32)]
    print(table(["bit", "outcome"], rows, "data bits"))
    return 1 if status["failed"] or status["aborted"] else 0


def cmd_phasescan(bench, args):
    result, failing, step = bench.phase_scan(args.length, args.base, args.discard_trace)
    rows = []
    for j, count in enumerate(failing):
        k = j - 5
        rows.append(["%+d" % k, "%.2f" % (regs.PHASE_BUILT_IN_NS + k * regs.PHASE_STEP_PS / 1e3),
                     "pass" if result["passing"] >> j & 1 else "fail", count])
    print(table(["step", "capture shift ns", "outcome", "failing reads"], rows,
                "read capture phase scan, %d words a step" % args.length))
    print()
    cut = result["length"] and (result["first"] == regs.PHASE_STEPS[0]
                                or result["first"] + result["length"] - 1 == regs.PHASE_STEPS[1])
    print(pairs([("passing runs", result["runs"]), ("longest run", "%d steps from %+d" % (result["length"],
                                                                                          result["first"])),
                 ("centre", "%+d" % result["centre"]), ("cut by the scan range", "yes" if cut else "no"),
                 ("step in effect", "%+d" % step)], "window"))
    return 0 if result["length"] else 1


def cmd_phase(bench, args):
    bench.set_phase(args.step)
    print(pairs([("capture step", "%+d" % args.step),
                 ("capture shift", "%.2f ns" % (regs.PHASE_BUILT_IN_NS + args.step * regs.PHASE_STEP_PS / 1e3))],
                "read capture phase"))


# ============================================================================
# Simulation
# ============================================================================
def cmd_sim(args):
    if args.action == "start":
        transport = sim.SimTransport.launch(args.dir, args.case, args.binary, args.timeout_us, args.plusarg or ())
        transport.close()
        print(pairs([("simulation", args.dir), ("device", "sim:%s" % args.dir)], "simulation started"))
        return 0
    result = sim.stop(args.dir)
    print(pairs([("simulation", args.dir), ("testbench", result)], "simulation stopped"))
    return 0 if result == "TB PASSED" else 1


# ============================================================================
# Parser
# ============================================================================
def build_parser():
    parser = argparse.ArgumentParser(prog="alavus-host", description="bench tool of the alavus-pim image")
    parser.add_argument("--device", help="ftdi://ftdi:232h/1 or sim:<folder> (default: $ALAVUS_DEVICE)")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("identify", help="ID, VERSION, BUILD_ID and sizes")
    p.add_argument("--accept-unknown", action="store_true", help="report an unknown image instead of refusing it")
    p.set_defaults(run=cmd_identify)

    p = sub.add_parser("status", help="links, branches, LMS, estimator, queue and trace")
    p.set_defaults(run=cmd_status)

    p = sub.add_parser("reset", help="domain resets through RESET_CTRL")
    p.add_argument("domains", nargs="+", choices=regs.RESET_DOMAINS)
    group = p.add_mutually_exclusive_group()
    group.add_argument("--hold", action="store_true")
    group.add_argument("--release", action="store_true")
    p.set_defaults(run=cmd_reset)

    p = sub.add_parser("reg", help="raw register access")
    p.add_argument("action", choices=("read", "write"))
    p.add_argument("addr", type=number)
    p.add_argument("data", type=number, nargs="?", default=0)
    p.set_defaults(run=cmd_reg)

    p = sub.add_parser("plan", help="compute, write and select a plan, or show a table entry")
    p.add_argument("action", choices=("load", "show"))
    p.add_argument("--branch", type=int, required=True, choices=range(4))
    p.add_argument("--plan", type=int, required=True, choices=range(64))
    p.add_argument("--preset", choices=sorted(n for n, v in plans.PRESETS.items() if not any(v.word_shift)))
    p.add_argument("--f1", type=float, help="carrier 1 from the composite centre, MHz")
    p.add_argument("--f2", type=float, help="carrier 2 from the composite centre, MHz")
    p.add_argument("--frx", type=float, help="receive channel centre from the composite centre, MHz")
    p.add_argument("--bandwidth", type=float, help="occupied bandwidth of each carrier, MHz")
    p.add_argument("--terms", default="110", help="enables of T0 T1 T2, e.g. 110")
    p.add_argument("--side", default="upper,upper", help="side of T0/T1 and of T2")
    p.add_argument("--level1", type=float, default=-16.5, help="carrier 1 rms, dBFS")
    p.add_argument("--level2", type=float, default=-16.5)
    p.add_argument("--plain", action="store_true", help="R = 0, T1 not orthogonalized")
    p.add_argument("--bank", help="coefficient file (term tap re im); zero by default")
    p.add_argument("--index", type=index_arg, help="applied index, or +N from now")
    p.set_defaults(run=cmd_plan)

    p = sub.add_parser("bank", help="read a coefficient bank back")
    p.add_argument("action", choices=("read",))
    p.add_argument("--branch", type=int, required=True, choices=range(4))
    p.add_argument("--plan", type=int, required=True, choices=range(64))
    p.add_argument("--out", help="write it as a coefficient file")
    p.set_defaults(run=cmd_bank)

    p = sub.add_parser("stage", help="one staged command, waited for in the log")
    p.add_argument("type", choices=sorted(STAGE_TYPES))
    p.add_argument("--branch", type=int, default=0, choices=range(4))
    p.add_argument("--plan", type=int, default=0, choices=range(64))
    p.add_argument("--value", type=number, help="DELAY D, BYPASS force, LMS_EN enable, LMS_MU, LMS_C or LMS_CTRL")
    p.add_argument("--im3", type=number, help="PHASE: IM3 offset")
    p.add_argument("--im5", type=number, help="PHASE: IM5 offset")
    p.add_argument("--index", type=index_arg)
    p.set_defaults(run=cmd_stage)

    p = sub.add_parser("lms", help="LMS parameters, global enable and branch enables at one index")
    p.add_argument("state", choices=("on", "off"))
    p.add_argument("--mu", type=number, help="step size, 2^16 = 1.0")
    p.add_argument("--c", type=number, help="regularization constant, 2^16 = 1.0")
    p.add_argument("--branches", type=branch_list, default=[0, 1, 2, 3])
    p.add_argument("--index", type=index_arg)
    p.set_defaults(run=cmd_lms)

    p = sub.add_parser("estimate", help="request an estimate and wait for its outcome")
    p.add_argument("--branch", type=int, required=True, choices=range(4))
    p.add_argument("--nominal", type=number, required=True, help="nominal delay, samples")
    p.add_argument("--index", type=index_arg)
    p.set_defaults(run=cmd_estimate)

    p = sub.add_parser("trace", help="capture a trace into a file, or decode a file")
    p.add_argument("action", choices=("capture", "decode"))
    p.add_argument("--sources", help="sources, e.g. b0.receive,b0.residual (with --replay: extra ones)")
    p.add_argument("--replay", type=int, choices=range(4), help="capture that branch for a replay")
    p.add_argument("--size", type=int, help="buffer of 2^size words (default 10, or the replay's need)")
    p.add_argument("--post", type=int, default=0, help="post-trigger samples")
    p.add_argument("--trigger", choices=("host", "event"), default="host")
    p.add_argument("--events", help="event trigger sources: bypass, group-down, pin")
    p.add_argument("--pre", type=int, help="samples written before the host trigger (default: the buffer)")
    p.add_argument("--out", help="trace file")
    p.add_argument("file", nargs="?", help="trace file to decode")
    p.set_defaults(run=cmd_trace)

    p = sub.add_parser("linktest", help="link test mode of groups and their lanes")
    p.add_argument("action", choices=("enter", "leave", "lanes", "clear"))
    p.add_argument("--groups", default="TXA,TXB,RX", help="groups, e.g. TXA,RX,OUT")
    p.set_defaults(run=cmd_linktest)

    p = sub.add_parser("eyescan", help="eye scan of receive lanes of groups in test mode")
    p.add_argument("--lanes", required=True, help="lanes, e.g. TXA0,TXA1 or 0 to 23")
    p.add_argument("--dwell", type=number, default=4096, help="link clocks counted at each tap")
    p.set_defaults(run=cmd_eyescan)

    p = sub.add_parser("align", help="delay tap and frame offset that training chose for each lane")
    p.set_defaults(run=cmd_align)

    p = sub.add_parser("memtest", help="SDRAM memory test")
    p.add_argument("--patterns", default="walk,aia,data,prbs")
    p.add_argument("--base", type=number, default=0, help="first word address")
    p.add_argument("--length", type=number, default=1 << 24, help="words")
    p.add_argument("--discard-trace", action="store_true", help="discard a held trace (the test overwrites it)")
    p.set_defaults(run=cmd_memtest)

    p = sub.add_parser("phasescan", help="SDRAM read capture phase scan")
    p.add_argument("--base", type=number, default=0)
    p.add_argument("--length", type=number, default=1024, help="words tested at each step")
    p.add_argument("--discard-trace", action="store_true")
    p.set_defaults(run=cmd_phasescan)

    p = sub.add_parser("phase", help="set the SDRAM read capture step")
    p.add_argument("--step", type=int, required=True, help="-5 to +10 steps of 254.3 ps")
    p.set_defaults(run=cmd_phase)

    p = sub.add_parser("replay", help="replay a held branch trace through the bit-exact model")
    p.add_argument("file")
    p.set_defaults(run=None)

    p = sub.add_parser("sim", help="start or stop a simulated board")
    p.add_argument("action", choices=("start", "stop"))
    p.add_argument("--dir", required=True, help="run folder of the simulation")
    p.add_argument("--case", help="far-end stimulus folder (tx.hex, rx.hex)")
    p.add_argument("--binary", help="testbench binary (default: build/bench/obj/tb_bench)")
    p.add_argument("--timeout-us", type=int, default=60000, help="simulated time limit")
    p.add_argument("--plusarg", action="append", help="extra testbench plusarg")
    p.set_defaults(run=None)
    return parser


def main(argv=None):
    parser = build_parser()
    args = parser.parse_args(argv)
    try:
        if args.command == "sim":
            if args.action == "start" and not args.case:
                parser.error("sim start needs --case")
            return cmd_sim(args)
        if args.command == "replay":
            return cmd_replay(args)
        if args.command == "trace":
            if args.action == "capture" and not args.out:
                parser.error("trace capture needs --out")
            if args.action == "decode" and not args.file:
                parser.error("trace decode needs a file")
            if args.action == "decode":
                return cmd_trace(None, args) or 0
        with open_device(args.device) as transport:
            return args.run(Bench(transport), args) or 0
    except BenchError as error:
        print("alavus-host: error: %s" % error, file=sys.stderr)
        return 2
    except ValueError as error:
        print("alavus-host: error: %s" % error, file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
