#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tristate_plant.py : netlist copy with inout pins that never drive
# ----------------------------------------------------------------------------

# Synthesis leaves nothing of a tristate buffer whose output enable is tied
# to 0, so each pin named by --pin loses the buffer that drives it and keeps
# its input path. A pin named by --tie keeps its buffer with the enable
# tied to 0, as a netlist edit could leave it. nextpnr then packs the pin as an input. The logic left
# without loads goes too, because nextpnr refuses an output register
# marked for the I/O cell that no longer reaches a pin.

import argparse
import collections
import json
import re
import sys


class PlantError(Exception):
    pass


def top_module(design):
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise PlantError("expected one flattened top module, found %d" % len(tops))
    return tops[0]


def pin_bit(top, pin):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", pin)
    if not match:
        raise PlantError("%s: not a port or port bit" % pin)
    port = top["ports"].get(match.group(1))
    if port is None or port["direction"] != "inout":
        raise PlantError("%s: no inout port of that name" % pin)
    index = int(match.group(2) or 0)
    if index >= len(port["bits"]):
        raise PlantError("%s: port has %d bits" % (pin, len(port["bits"])))
    return port["bits"][index]


def remove_cone(top, name):
    """Remove a cell and every driver left without loads behind it."""
    cells = top["cells"]
    port_bits = {bit for port in top["ports"].values() for bit in port["bits"]}
    loads = collections.Counter()
    drivers = {}
    for cell_name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"].get(port) == "output":
                    drivers[bit] = cell_name
                else:
                    loads[bit] += 1

    removed = []
    pending = [name]
    while pending:
        cell_name = pending.pop()
        cell = cells.pop(cell_name)
        removed.append(cell_name)
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                loads[bit] -= 1
                driver = drivers.get(bit)
                if loads[bit] or bit in port_bits or driver is None or driver in pending or driver not in cells:
                    continue
                outputs = [b for p, bs in cells[driver]["connections"].items()
                           if cells[driver]["port_directions"].get(p) == "output" for b in bs]
                if all(not isinstance(b, str) and not loads[b] and b not in port_bits for b in outputs):
                    pending.append(driver)
    return removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--pin", action="append", default=[], help="inout port bit, e.g. sdram_dq[7]")
    parser.add_argument("--tie", action="append", default=[],
                        help="inout port bit whose buffer stays with its output enable tied to 0")
    args = parser.parse_args()
    if not args.pin and not args.tie:
        parser.error("no --pin or --tie given")

    try:
        design = json.load(open(args.netlist))
        top = top_module(design)
        cells = top["cells"]
        for pin in args.pin + args.tie:
            bit = pin_bit(top, pin)
            drivers = [name for name, cell in cells.items()
                       if cell["type"] == "$_TBUF_" and cell["connections"]["Y"] == [bit]]
            if len(drivers) != 1:
                raise PlantError("%s: %d tristate buffers drive it, 1 expected" % (pin, len(drivers)))
            if pin in args.tie:
                cells[drivers[0]]["connections"]["E"] = ["0"]
                print("tristate_plant: %s output enable tied to 0" % pin)
                continue
            removed = remove_cone(top, drivers[0])
            print("tristate_plant: %s no longer driven, %d cells removed (%s)"
                  % (pin, len(removed), " ".join(removed[:3]) + (" ..." if len(removed) > 3 else "")))
        json.dump(design, open(args.out, "w"))
        return 0
    except (OSError, ValueError, KeyError, PlantError) as error:
        print("tristate_plant: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
