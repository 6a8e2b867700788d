#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_check.py : hold verdict of a nextpnr log, with proof it ran
# ----------------------------------------------------------------------------

# nextpnr prints its hold count only when it is above zero, so a log
# without the line proves nothing by itself. The planted mode runs on a
# design with a known hold violation and writes the evidence that this
# nextpnr reports one on the device; the routed mode accepts a clean log
# only with that evidence from the same nextpnr and a timing analysis
# after routing in the log.

import argparse
import json
import re
import subprocess
import sys

ROUTED = re.compile(r"^Info: Routing complete\.", re.M)
ANALYSIS = re.compile(r"^(Info|Warning|ERROR): (Max frequency for clock|Critical path report|"
                      r"No Fmax available)", re.M)
COUNT = re.compile(r"^Info: (\d+) Hold/min time violations", re.M)
VIOLATION = re.compile(r"Hold/min time violation for (?:path '([^']*)' -> '([^']*)'|clock '([^']*)')")


class CheckError(Exception):
    pass


def nextpnr_version():
    try:
        result = subprocess.run(["nextpnr-ecp5", "--version"], capture_output=True, text=True)
    except OSError:
        raise CheckError("nextpnr-ecp5 not found")
    text = (result.stdout + result.stderr).strip()
    match = re.search(r"Version (\S+)\)", text)
    if not match:
        raise CheckError("nextpnr-ecp5 --version unreadable: %r" % text[:80])
    return match.group(1)


def analysis_after_routing(text):
    """Log text from the end of routing on; fails if no timing analysis follows."""
    routed = list(ROUTED.finditer(text))
    if not routed:
        raise CheckError("the log has no completed routing")
    tail = text[routed[-1].end():]
    if not ANALYSIS.search(tail):
        raise CheckError("the log has no timing analysis after routing")
    return tail


def violations(tail):
    counts = [int(m.group(1)) for m in COUNT.finditer(tail)]
    paths = []
    for match in VIOLATION.finditer(tail):
        launch, capture, clock = match.groups()
        paths.append((launch or clock, capture or clock))
    return (max(counts) if counts else 0), sorted(set(paths))


def planted(args):
    tail = analysis_after_routing(open(args.log).read())
    count, paths = violations(tail)
    clocks = [c for c in args.clocks.split(",") if c]
    between = [p for p in paths if all(any(c in end for end in p) for c in clocks)]
    if count == 0 or not between:
        raise CheckError("nextpnr reported no hold violation between %s on the planted design"
                         % " and ".join(clocks))
    evidence = {"nextpnr": nextpnr_version(), "log": args.log, "count": count,
                "paths": ["%s -> %s" % p for p in between]}
    json.dump(evidence, open(args.evidence, "w"), indent=1)
    print("hold_check: planted violation reported by nextpnr %s: %s"
          % (evidence["nextpnr"], "; ".join(evidence["paths"])))


def routed(args):
    try:
        evidence = json.load(open(args.evidence))
    except (OSError, ValueError):
        raise CheckError("no evidence from the planted design (%s); run the planted check first"
                         % args.evidence)
    version = nextpnr_version()
    if evidence.get("nextpnr") != version:
        raise CheckError("planted evidence is from nextpnr %s, this is %s"
                         % (evidence.get("nextpnr"), version))
    tail = analysis_after_routing(open(args.log).read())
    count, paths = violations(tail)
    if count or paths:
        for launch, capture in paths:
            print("hold_check: violation %s -> %s" % (launch, capture))
        raise CheckError("%d hold violations in %s" % (max(count, len(paths)), args.log))
    print("hold_check: no hold violation in %s; analysis shown to run by %s"
          % (args.log, evidence["log"]))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    p = sub.add_parser("planted", help="log of the planted design must report its violation")
    p.add_argument("log")
    p.add_argument("--clocks", required=True, help="comma-separated parts of the two clock names")
    p.add_argument("--evidence", required=True)
    p.set_defaults(handler=planted)
    p = sub.add_parser("routed", help="log of a routed run must report none")
    p.add_argument("log")
    p.add_argument("--evidence", required=True)
    p.set_defaults(handler=routed)
    args = parser.parse_args()
    try:
        args.handler(args)
    except (OSError, CheckError) as error:
        print("hold_check: FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
