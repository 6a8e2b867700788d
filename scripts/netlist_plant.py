#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_plant.py : netlist copy with one LUT changed
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# one cell instance of write_verilog: type, parameters, name, connections
CELL = re.compile(r"^  (\\?\S+) (?:#\((.*?)\n  \) )?(\\\S+ |\S+) \((.*?)\n  \);\n",
                  re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?:,\n|\n|$)", re.S)
ALIAS = re.compile(r"^  assign (.+?) = (.+?);$", re.M)


def fail(message):
    print(f"netlist-plant: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--net", default="core.g_branch[0].u_branch.u_residual.res_word",
                        help="register whose input LUT is inverted")
    parser.add_argument("--init", help="INIT written instead of the inverse, e.g. ffff for a constant 1")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flops, luts = {}, {}
    for match in CELL.finditer(text):
        kind = match.group(1)
        pins = {name: value.strip() for name, value in PIN.findall(match.group(4))}
        if kind == "TRELLIS_FF" and "Q" in pins:
            flops[pins["Q"]] = pins.get("DI", "")
        elif kind == "LUT4" and "Z" in pins:
            luts[pins["Z"]] = match

    # A register bit that another unit also reads (the trace tap of res_word)
    # can be written under that unit's net name, with the register's own name
    # left as an assign, so names are followed to the flop output.
    aliases = dict((left.strip(), right.strip()) for left, right in ALIAS.findall(text))

    def flop_output(name):
        seen = set()
        while name not in flops and name in aliases and name not in seen:
            seen.add(name)
            name = aliases[name]
        return name

    # the register itself if it has one bit, else its first bit whose D input
    # comes straight from a LUT
    for bit in [None] + list(range(32)):
        output = flop_output(f"\\{args.net}" if bit is None else f"\\{args.net} [{bit}]")
        data = flops.get(output)
        if data and data in luts:
            break
    else:
        fail(f"no bit of {args.net} is loaded from a LUT4")

    lut = luts[data]
    head = text[lut.start():lut.end()]
    init = re.search(r"\.INIT\(16'h([0-9a-fA-F]{4})\)", head)
    if init is None:
        fail(f"LUT4 {lut.group(3).strip()} has no 16-bit INIT")
    written = f"{int(init.group(1), 16) ^ 0xFFFF:04x}" if args.init is None else f"{int(args.init, 16):04x}"
    if written == init.group(1).lower():
        fail(f"LUT4 {lut.group(3).strip()} already has INIT {written}")
    planted = head.replace(init.group(0), f".INIT(16'h{written})")

    # an unchanged copy keeps its date, so the simulator build is not redone
    result = text[:lut.start()] + planted + text[lut.end():]
    if os.path.isfile(args.out):
        with open(args.out) as handle:
            if handle.read() == result:
                result = None
    if result is not None:
        with open(args.out, "w") as handle:
            handle.write(result)
    name = args.net if bit is None else f"{args.net} [{bit}]"
    change = "inverted" if args.init is None else "set"
    print(f"netlist-plant: {name} (flop output {output}) is loaded from LUT4 {lut.group(3).strip()}, "
          f"INIT {init.group(1)} {change} to {written}")


if __name__ == "__main__":
    main()
