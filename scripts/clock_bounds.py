#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_bounds.py : core-derived crossings and DCC enables, routed
# ----------------------------------------------------------------------------

# nextpnr treats the core clock and each DCC copy of it as unrelated, so it
# checks none of their paths, and it times no DCC enable. This script bounds
# both from the routed report (--report with --detailed-timing-report) and
# the clock probe (scripts/clock_probe.py), with the assumed figures of the
# specification's budget table.

import argparse
import json
import re
import sys

# ---------------------------------------------------------------------------
# budget figures
# ---------------------------------------------------------------------------

# row label pattern, the figure names it gives
FIGURES = [
    (r"^Core clock period",                       ("period",)),
    (r"^Flip-flop clock to Q",                    ("tcq_min", "tcq_max")),
    (r"^Flip-flop setup and hold",                ("ff_setup", "ff_hold")),
    (r"^Primary clock insertion",                 ("insertion_min", "insertion_max")),
    (r"^Skew between sinks of one primary clock", ("skew",)),
    (r"^DCC delay, CLKI to CLKO",                 ("dcc_min", "dcc_max")),
    (r"^DCC enable setup",                        ("ce_setup",)),
    (r"^DCC enable hold",                         ("ce_hold",)),
]
TABLE_TITLE = "Clock Gates and the Divided Clock"


class CheckError(Exception):
    pass


def read_budget(path):
    text = open(path).read()
    start = text.find("\n" + TABLE_TITLE + "\n")
    if start < 0:
        raise CheckError("%s has no section %s" % (path, TABLE_TITLE))
    budget = {}
    for line in text[start:].split("\n")[3:]:
        cells = re.split(r"\s{2,}", line.strip())
        if len(cells) != 2:
            continue
        for pattern, names in FIGURES:
            if re.search(pattern, cells[0]) and not any(n in budget for n in names):
                values = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", cells[1])]
                if len(values) != len(names):
                    raise CheckError("budget row %r: %d figures, %d expected"
                                     % (cells[0], len(values), len(names)))
                budget.update(zip(names, values))
    missing = [n for _, names in FIGURES for n in names if n not in budget]
    if missing:
        raise CheckError("budget table lacks %s" % ", ".join(missing))
    return budget


# ---------------------------------------------------------------------------
# routed data
# ---------------------------------------------------------------------------

def clock_of(event):
    """'posedge $glbnet$clk_core' -> 'clk_core'; '<async>' -> None."""
    if not event.startswith(("posedge ", "negedge ")):
        return None
    return re.sub(r"^\$glbnet\$", "", event.split(" ", 1)[1])


def crossing_delays(report, launch, capture):
    """Endpoints of one crossing as (earliest arrival, latest, name)."""
    ends = {}
    for net in report["detailed_net_timings"]:
        if clock_of(net["event"]) != launch:
            continue
        for end in net["endpoints"]:
            if clock_of(end["event"]) != capture:
                continue
            name = "%s.%s" % (end["cell"], end["port"])
            early, late = float(end["delay"][0]), float(end["delay"][1])
            old = ends.get(name, (early, late))
            ends[name] = (min(early, old[0]), max(late, old[1]))
    return [(early, late, name) for name, (early, late) in sorted(ends.items())]


def listed_crossings(report):
    pairs = set()
    for path in report.get("critical_paths", []):
        source, sink = clock_of(path["from"]), clock_of(path["to"])
        if source and sink and source != sink:
            pairs.add((source, sink))
    return pairs


def net_named(probe, clock):
    for name in ("$glbnet$" + clock, clock):
        if name in probe["nets"]:
            return name
    raise CheckError("clock net %s not in the probe" % clock)


def sink_range(probe, net, pins=("CLK",)):
    delays = [s[3] for s in probe["nets"][net]["sinks"] if s[1] in pins]
    if not delays:
        raise CheckError("net %s has no %s sinks in the probe" % (net, "/".join(pins)))
    if any(d is None for d in delays):
        raise CheckError("net %s is not routed" % net)
    return min(delays), max(delays)


def dcc_driving(probe, net):
    for dcc in probe["dccs"]:
        if dcc["pins"]["CLKO"] == net:
            return dcc
    return None


def route_to(probe, net, cell, pin):
    for sink in probe["nets"][net]["sinks"]:
        if sink[0] == cell and sink[1] == pin:
            if sink[3] is None:
                raise CheckError("net %s is not routed" % net)
            return sink[3]
    raise CheckError("net %s does not reach %s.%s" % (net, cell, pin))


def clock_net_of(probe, cell):
    for name, net in probe["nets"].items():
        for sink in net["sinks"]:
            if sink[0] == cell and sink[1] == "CLK":
                return name
    raise CheckError("no clock net reaches %s.CLK" % cell)


# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------

def lag_window(probe, budget, core, derived):
    """Arrival of the derived clock at its flops minus the core clock's."""
    core_net, derived_net = net_named(probe, core), net_named(probe, derived)
    dcc = dcc_driving(probe, derived_net)
    if dcc is None or dcc["pins"]["CLKI"] != core_net:
        raise CheckError("%s is not a DCC fed from %s" % (derived, core))
    hop = route_to(probe, core_net, dcc["cell"], "CLKI")
    core_low, core_high = sink_range(probe, core_net)
    derived_low, derived_high = sink_range(probe, derived_net)
    routed = (hop + derived_low - core_high, hop + derived_high - core_low)
    return (routed[0] + budget["dcc_min"] - budget["skew"],
            routed[1] + budget["dcc_max"] + budget["skew"], routed)


def check_crossings(report, probe, budget, core, derived, out):
    failures = []
    listed = listed_crossings(report)
    period = budget["period"]
    out.append("Core-derived crossings (lag of the derived clock at its flops, ns)")
    out.append("%-14s %-14s %7s %7s %7s %7s %8s %8s  %s" % (
        "from", "to", "paths", "min", "max", "lag", "hold", "setup", "result"))
    for clock in derived:
        low_lag, high_lag, routed = lag_window(probe, budget, core, clock)
        for launch, capture in ((core, clock), (clock, core)):
            ends = crossing_delays(report, launch, capture)
            if not ends:
                if (launch, capture) in listed:
                    raise CheckError("%s -> %s is a listed crossing with no detailed timing"
                                     % (launch, capture))
                out.append("%-14s %-14s %7s  no paths" % (launch[:14], capture[:14], 0))
                continue
            # the capture clock's lag counts against hold and for setup
            if capture == clock:
                hold_of = lambda e: e[0] - budget["ff_hold"] - high_lag
                setup_of = lambda e: period + low_lag - e[1] - budget["ff_setup"]
                lag = high_lag
            else:
                hold_of = lambda e: e[0] + low_lag - budget["ff_hold"]
                setup_of = lambda e: period - e[1] - high_lag - budget["ff_setup"]
                lag = low_lag
            early = min(ends, key=hold_of)
            late = min(ends, key=setup_of)
            hold, setup = hold_of(early), setup_of(late)
            ok = hold >= 0 and setup >= 0
            out.append("%-14s %-14s %7d %7.3f %7.3f %7.3f %8.3f %8.3f  %s" % (
                launch[:14], capture[:14], len(ends), early[0], late[1], lag, hold, setup,
                "met" if ok else "VIOLATED"))
            out.append("    shortest into %s, longest into %s" % (early[2], late[2]))
            short = sorted((e for e in ends if hold_of(e) < 0), key=hold_of)
            long = sorted((e for e in ends if setup_of(e) < 0), key=setup_of)
            for end in short[:5]:
                out.append("    hold %8.3f  %s" % (hold_of(end), end[2]))
            for end in long[:5]:
                out.append("    setup %7.3f  %s" % (setup_of(end), end[2]))
            if len(short) > 5 or len(long) > 5:
                out.append("    %d hold and %d setup endpoints violated in all" % (len(short), len(long)))
            if not ok:
                failures.append("%s -> %s" % (launch, capture))
        out.append("    routed lag of %s: %.3f to %.3f ns, with the assumed figures %.3f to %.3f ns"
                   % (clock, routed[0], routed[1], low_lag, high_lag))
    return failures


def check_copies(probe, core, derived):
    """Every DCC fed from the core clock's global must be bounded."""
    core_net = net_named(probe, core)
    named = {net_named(probe, clock) for clock in derived}
    loose = [dcc["pins"]["CLKO"] for dcc in probe["dccs"]
             if dcc["pins"]["CLKI"] == core_net and dcc["pins"]["CLKO"] not in named]
    if loose:
        raise CheckError("DCC copies of %s not named in --derived: %s" % (core, ", ".join(loose)))


def check_enables(probe, budget, out):
    failures = []
    period = budget["period"]
    out.append("")
    out.append("DCC enables (ns)")
    out.append("%-34s %-12s %8s %8s %8s  %s" % ("DCC output net", "enable from", "route", "hold", "setup", "result"))
    # named by the net, because scripts/global_order.py may move a net to
    # another DCC cell
    for dcc in sorted(probe["dccs"], key=lambda d: str(d["pins"]["CLKO"])):
        label = re.sub(r"^\$glbnet\$", "", dcc["pins"]["CLKO"] or dcc["cell"])[:34]
        enable = dcc["pins"]["CE"]
        if enable is None:
            out.append("%-34s %-12s  no enable pin in use" % (label, "-"))
            continue
        driver = probe["nets"][enable]["driver"]
        if driver is None or driver[2] in ("VCC", "GND") or driver[0].startswith("$PACKER_"):
            out.append("%-34s %-12s  constant" % (label, "-"))
            continue
        if driver[2] != "TRELLIS_FF" or driver[1] != "Q":
            out.append("%-34s %-12s  NOT FROM A FLOP (%s.%s, %s)" % (
                label, "-", driver[0], driver[1], driver[2]))
            failures.append(label)
            continue
        route = route_to(probe, enable, dcc["cell"], "CE")
        clock_in = route_to(probe, dcc["pins"]["CLKI"], dcc["cell"], "CLKI")
        launch_net = clock_net_of(probe, driver[0])
        launch = route_to(probe, launch_net, driver[0], "CLK")
        # the enable flop sees the clock after the insertion of its own
        # global, the DCC input does not
        early = launch + budget["insertion_min"] - budget["skew"] + budget["tcq_min"] + route
        late = launch + budget["insertion_max"] + budget["skew"] + budget["tcq_max"] + route
        hold = early - clock_in - budget["ce_hold"]
        setup = period + clock_in - late - budget["ce_setup"]
        ok = hold >= 0 and setup >= 0
        out.append("%-34s %-12s %8.3f %8.3f %8.3f  %s" % (
            label, re.sub(r"^\$glbnet\$", "", launch_net)[:12], route, hold, setup, "met" if ok else "VIOLATED"))
        if not ok:
            failures.append(label)
    return failures


# nextpnr 0.11.1 can leave a DCC without a global network and its net
# unrouted with no message (see scripts/global_order.py)
def check_dcc_nets(probe, out):
    failures = []
    out.append("DCC output nets")
    for dcc in probe["dccs"]:
        net = dcc["pins"]["CLKO"]
        routed = net is not None and net in probe["nets"] and probe["nets"][net]["routed"]
        out.append("  %-45s %-45s %s" % (dcc["cell"], net, "routed" if routed else "NOT ROUTED"))
        if not routed:
            failures.append("%s not routed" % net)
    out.append("")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("probe", help="clock_probe.py output")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--core", default="clk_core")
    parser.add_argument("--derived", help="comma-separated DCC copies of the core clock")
    parser.add_argument("--out")
    parser.add_argument("--dcc-only", action="store_true", help="check only that every DCC net is routed")
    args = parser.parse_args()

    out = []
    if not args.dcc_only and args.derived is None:
        parser.error("--derived is needed unless --dcc-only is given")
    if args.dcc_only:
        try:
            failures = check_dcc_nets(json.load(open(args.probe)), out)
        except (OSError, ValueError, KeyError) as error:
            print("clock_bounds: FAIL: %s" % error)
            return 1
        sys.stdout.write("\n".join(out) + "\n")
        if failures:
            print("clock_bounds: FAIL: %s" % ", ".join(failures))
            return 1
        print("clock_bounds: PASS")
        return 0

    try:
        budget = read_budget(args.spec)
        report = json.load(open(args.report))
        probe = json.load(open(args.probe))
        if "detailed_net_timings" not in report:
            raise CheckError("%s has no detailed_net_timings (run nextpnr with --detailed-timing-report)"
                             % args.report)
        derived = [c for c in args.derived.split(",") if c]
        failures = check_dcc_nets(probe, out)
        if failures:
            raise CheckError(", ".join(failures))
        check_copies(probe, args.core, derived)
        failures += check_crossings(report, probe, budget, args.core, derived, out)
        failures += check_enables(probe, budget, out)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("clock_bounds: FAIL: %s" % error)
        return 1

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)
    if failures:
        print("clock_bounds: FAIL: %s" % ", ".join(failures))
        return 1
    print("clock_bounds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
