#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# global_networks.py : global network of each routed DCC net
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys

# row and column spines of global network nn
SPINE = re.compile(r"(?:HPBX|VPTX)(\d\d)00$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--nets", help="comma-separated DCC output nets")
    parser.add_argument("--probe", help="probe.json of clock_probe.py, for its DCC output nets")
    args = parser.parse_args()
    if args.probe:
        nets = [dcc["pins"]["CLKO"] for dcc in json.load(open(args.probe))["dccs"]]
    elif args.nets:
        nets = args.nets.split(",")
    else:
        parser.error("give --nets or --probe")

    design = json.load(open(args.routed))
    module = next(iter(design["modules"].values()))
    status = 0
    print("%-45s %8s %8s" % ("net", "network", "spines"))
    for name in nets:
        net = module["netnames"].get(name)
        if net is None:
            print("global_networks: FAIL: %s not in %s" % (name, args.routed))
            status = 1
            continue
        wires = net.get("attributes", {}).get("ROUTING", "").split(";")[::3]
        networks = {}
        for wire in wires:
            found = SPINE.search(wire.split("/")[-1])
            if found:
                networks[int(found.group(1))] = networks.get(int(found.group(1)), 0) + 1
        if len(networks) != 1:
            print("global_networks: FAIL: %s uses networks %s" % (name, sorted(networks) or "none"))
            status = 1
            continue
        number, count = networks.popitem()
        print("%-45s %8d %8d" % (name, number, count))
    return status


if __name__ == "__main__":
    sys.exit(main())
