#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# domain_spread.py : flop spread and reset reach per clock domain
# ----------------------------------------------------------------------------

# Reads a placed or routed nextpnr JSON (--write). For every clock net it
# gives the flops' column and row range and the 10 to 90 % range, and for
# the largest LSR nets of the link and SDRAM clocks the driver's site and
# its farthest load in tiles (Manhattan).

import argparse
import collections
import json
import re
import sys

SITE = re.compile(r"X(\d+)/Y(\d+)/")


def location(cell):
    found = SITE.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
    return (int(found.group(1)), int(found.group(2))) if found else None


def spread(values):
    values = sorted(values)
    count = len(values)
    return values[0], values[-1], values[count // 10], values[9 * count // 10]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--lsr-nets", type=int, default=12)
    args = parser.parse_args()

    design = json.load(open(args.placed))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("domain_spread: FAIL: expected one top module, found %d" % len(tops))
        return 1
    top = tops[0]

    names = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)
    drivers = {}
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, location(cell))

    # flops per clock, LSR loads per clock and net
    flops = collections.defaultdict(list)
    resets = collections.defaultdict(list)
    unplaced = 0
    for name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        site = location(cell)
        if site is None:
            unplaced += 1
            continue
        clock = names.get((cell["connections"].get("CLK") or [None])[0], "none")
        flops[clock].append(site)
        lsr = (cell["connections"].get("LSR") or [None])[0]
        if lsr is not None and not isinstance(lsr, str):
            resets[(clock, lsr)].append(site)
    if unplaced:
        print("domain_spread: FAIL: %d flops without a site, not a placed netlist" % unplaced)
        return 1

    print("%-46s %6s  %-22s %-22s" % ("clock", "flops", "columns (10-90 %)", "rows (10-90 %)"))
    for clock, sites in sorted(flops.items(), key=lambda item: -len(item[1])):
        x = spread([s[0] for s in sites])
        y = spread([s[1] for s in sites])
        print("%-46s %6d  %3d..%3d (%3d..%3d)    %3d..%3d (%3d..%3d)"
              % (clock.replace("$glbnet$", "")[:46], len(sites), *x, *y))

    print()
    print("%-34s %6s  %-42s %-10s %s" % ("clock", "loads", "LSR driver", "site", "farthest"))
    listed = [(key, sites) for key, sites in resets.items() if "clk_core" not in key[0]]
    for (clock, bit), sites in sorted(listed, key=lambda item: -len(item[1]))[:args.lsr_nets]:
        driver, site = drivers.get(bit, ("(port)", None))
        far = max(abs(s[0] - site[0]) + abs(s[1] - site[1]) for s in sites) if site else -1
        print("%-34s %6d  %-42s %-10s %d"
              % (clock.replace("$glbnet$", "")[:34], len(sites), driver[:42], site, far))
    return 0


if __name__ == "__main__":
    sys.exit(main())
