#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_edit_check.py : the LSR edit keeps the logic, by equivalence
# ----------------------------------------------------------------------------

# The netlists before and after scripts/absorb_lsr_inverters.py must be the
# same cell for cell, except that a flip-flop may take a new LSR net and
# LSRMUX and a LUT4 may go if nothing reads it. Every changed flip-flop's
# cone (its old LSR LUT and the flip-flop, against the new flip-flop) is
# then proved equivalent with yosys, once per distinct cone; the flip-flop
# parameters, LUT function and pin use make a cone distinct.

import argparse
import json
import os
import pathlib
import subprocess
import sys

LUT_PINS = ("A", "B", "C", "D")
FF_PINS = ("CLK", "CE", "DI", "M")
FF_PARAMETERS = ("GSR", "CEMUX", "CLKMUX", "LSRMUX", "SRMODE", "REGSET", "LSRMODE")


class CheckError(Exception):
    pass


def top_module(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError("%s: expected one top module, found %d" % (path, len(tops)))
    return tops[0]


def driven_bits(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, pin)
    return drivers


def read_bits(module):
    used = set()
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) != "output":
                used.update(b for b in bits if isinstance(b, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            used.update(b for b in port["bits"] if isinstance(b, int))
    return used


def text(value):
    return value if isinstance(value, str) else json.dumps(value)


# ---------------------------------------------------------------------------
# structure
# ---------------------------------------------------------------------------

def compare(before, after):
    """Changed flip-flops as (name, before cell, after cell); raises on any
    other difference."""
    if before["ports"] != after["ports"]:
        raise CheckError("top-level ports differ")
    cells_before, cells_after = before["cells"], after["cells"]
    added = sorted(set(cells_after) - set(cells_before))
    if added:
        raise CheckError("%d cells appear only after the edit, first %s" % (len(added), added[0]))

    still_read = read_bits(after)
    for name in sorted(set(cells_before) - set(cells_after)):
        cell = cells_before[name]
        if cell["type"] != "LUT4":
            raise CheckError("%s (%s) removed; only LUT4 cells may go" % (name, cell["type"]))
        if any(b in still_read for b in cell["connections"]["Z"] if isinstance(b, int)):
            raise CheckError("%s removed while its output is still read" % name)

    changed = []
    for name, old in cells_before.items():
        new = cells_after.get(name)
        if new is None:
            continue
        if old["type"] != new["type"]:
            raise CheckError("%s: type %s became %s" % (name, old["type"], new["type"]))
        old_connections, new_connections = dict(old["connections"]), dict(new["connections"])
        old_parameters = {k: text(v) for k, v in old["parameters"].items()}
        new_parameters = {k: text(v) for k, v in new["parameters"].items()}
        if old["type"] == "TRELLIS_FF":
            lsr = (old_connections.pop("LSR", None), new_connections.pop("LSR", None))
            mux = (old_parameters.pop("LSRMUX", "LSR"), new_parameters.pop("LSRMUX", "LSR"))
            if lsr[0] != lsr[1] or mux[0] != mux[1]:
                changed.append((name, old, new))
        if old_connections != new_connections:
            raise CheckError("%s: connections changed" % name)
        if old_parameters != new_parameters:
            raise CheckError("%s: parameters changed" % name)
    return changed


# ---------------------------------------------------------------------------
# cones
# ---------------------------------------------------------------------------

def cone_key(name, old, new, drivers_before, cells_before):
    """The distinct cone of one changed flip-flop, and its description."""
    old_lsr = old["connections"].get("LSR", [None])[0]
    new_lsr = new["connections"].get("LSR", [None])[0]
    sources = []

    def source(bit):
        if bit in ("0", "1", "x", "z", None):
            return "1'b1" if bit == "1" else "1'b0"
        if bit not in sources:
            sources.append(bit)
        return "sources[%d]" % sources.index(bit)

    # the old LSR is read through its driving LUT4, if it has one
    driver = drivers_before.get(old_lsr) if isinstance(old_lsr, int) else None
    if driver and cells_before[driver[0]]["type"] == "LUT4":
        lut = cells_before[driver[0]]
        pins = tuple(source(lut["connections"].get(p, ["0"])[0]) for p in LUT_PINS)
        old_side = ("lut", text(lut["parameters"]["INIT"]), pins)
    else:
        old_side = ("net", source(old_lsr))
    new_side = source(new_lsr)

    def parameters(cell):
        values = {k: text(v) for k, v in cell["parameters"].items() if k in FF_PARAMETERS}
        values.setdefault("LSRMUX", "LSR")
        return tuple(sorted(values.items()))

    return (parameters(old), parameters(new), old_side, new_side, len(sources))


def verilog_value(value):
    if all(c in "01" for c in value) and len(value) > 8:
        return "%d'b%s" % (len(value), value)
    return '"%s"' % value.strip()


def flip_flop(parameters, lsr):
    settings = ", ".join(".%s(%s)" % (k, verilog_value(v)) for k, v in parameters)
    return ("    TRELLIS_FF #(%s) ff (.CLK(CLK), .LSR(%s), .CE(CE), .DI(DI), .M(M), .Q(Q));\n"
            % (settings, lsr))


def cone_verilog(key):
    old_parameters, new_parameters, old_side, new_side, count = key
    width = max(count, 1)
    head = "(input CLK, CE, DI, M, input [%d:0] sources, output Q);\n" % (width - 1)
    gold = "module gold " + head
    if old_side[0] == "lut":
        init, pins = old_side[1], old_side[2]
        gold += ("    wire lsr;\n    LUT4 #(.INIT(16'b%s)) lut (.A(%s), .B(%s), .C(%s), .D(%s), .Z(lsr));\n"
                 % ((init[-16:].rjust(16, "0"),) + pins))
        gold += flip_flop(old_parameters, "lsr")
    else:
        gold += flip_flop(old_parameters, old_side[1])
    gold += "endmodule\n\n"
    gate = "module gate " + head + flip_flop(new_parameters, new_side) + "endmodule\n"
    return gold + gate


def prove(key, folder, simulation_models):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "cone.v").write_text(cone_verilog(key))
    # The raw LSR pins differ by design (the polarity moved into LSRMUX);
    # the flip-flop's own reset and state must match.
    (folder / "unmatched.txt").write_text("ff.LSR\n")
    script = ("read_verilog -DNO_INCLUDES -I%s %s; read_verilog %s; "
              "hierarchy -check; proc; flatten; opt_clean; async2sync; "
              "equiv_make -blacklist %s gold gate equiv; hierarchy -top equiv; "
              "equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert"
              % (simulation_models.parent, simulation_models, folder / "cone.v",
                 folder / "unmatched.txt"))
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    return result.returncode == 0


def check(args):
    try:
        for path in (args.before, args.after):
            if not os.path.isfile(path):
                raise CheckError("%s not found" % path)
        models = pathlib.Path(args.yosys_share) / "ecp5" / "cells_sim.v"
        if not models.is_file():
            raise CheckError("%s not found" % models)
        before, after = top_module(args.before), top_module(args.after)
        changed = compare(before, after)
        drivers = driven_bits(before)
        cones = {}
        for name, old, new in changed:
            key = cone_key(name, old, new, drivers, before["cells"])
            cones.setdefault(key, []).append(name)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("netlist_edit_check: FAIL: %s" % error)
        return 1

    work = pathlib.Path(args.work)
    failed = 0
    for number, (key, names) in enumerate(sorted(cones.items(), key=lambda c: -len(c[1]))):
        folder = work / ("cone_%d" % number)
        ok = prove(key, folder, models)
        failed += not ok
        print("netlist_edit_check: cone %d, %6d flip-flops (%s ...): %s"
              % (number, len(names), names[0][:40], "equivalent" if ok else "NOT PROVED, see %s" % folder))
    removed = len(before["cells"]) - len(after["cells"])
    print("netlist_edit_check: %d cells compared, %d flip-flops changed in %d distinct cones, %d LUT4 removed"
          % (len(after["cells"]), len(changed), len(cones), removed))
    if not changed:
        print("netlist_edit_check: note: the edit changed no flip-flop")
    if failed:
        print("netlist_edit_check: FAIL: %d cones not proved" % failed)
        return 1
    print("netlist_edit_check: PASS")
    return 0


# ---------------------------------------------------------------------------
# planted wrong edits
# ---------------------------------------------------------------------------

def plant(args):
    """Write a copy of the edited netlist with one wrong edit in it."""
    before = top_module(args.before)
    design = json.load(open(args.after))
    after = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")][0]
    changed = compare(before, after)
    if not changed:
        raise CheckError("the edit changed no flip-flop, nothing to plant on")
    name, old, new = changed[0]
    cell = after["cells"][name]
    if args.fault == "polarity":
        # new LSR net kept, its inversion forgotten
        cell["parameters"]["LSRMUX"] = "LSR"
    elif args.fault == "source":
        # LSR moved onto the output of another DCC
        current = cell["connections"]["LSR"][0]
        others = [c["connections"]["CLKO"][0] for c in after["cells"].values()
                  if c["type"] == "DCCA" and c["connections"]["CLKO"][0] != current]
        if not others:
            raise CheckError("no second DCC output to move the LSR onto")
        cell["connections"]["LSR"] = [others[0]]
    elif args.fault == "dangling":
        # a LUT4 removed although a flip-flop still reads it
        drivers = driven_bits(after)
        source = next(drivers[bit][0] for c in after["cells"].values() if c["type"] == "TRELLIS_FF"
                      for bit in c["connections"].get("DI", [])[:1]
                      if bit in drivers and after["cells"][drivers[bit][0]]["type"] == "LUT4")
        del after["cells"][source]
        name = source
    json.dump(design, open(args.out, "w"))
    print("netlist_edit_check: %s fault planted at %s in %s" % (args.fault, name, args.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("check", help="prove the edited netlist equal to the synthesized one")
    p.add_argument("before", help="netlist written by synthesis")
    p.add_argument("after", help="the same netlist after the edit")
    p.add_argument("--work", required=True, help="folder for the cone proofs")
    p.add_argument("--yosys-share", required=True, help="yosys share folder")
    p.set_defaults(handler=check)
    p = sub.add_parser("plant", help="write an edited netlist with one wrong edit")
    p.add_argument("before")
    p.add_argument("after")
    p.add_argument("out")
    p.add_argument("--fault", required=True, choices=("polarity", "source", "dangling"))
    p.set_defaults(handler=plant)
    args = parser.parse_args()
    try:
        return args.handler(args)
    except (OSError, ValueError, KeyError, StopIteration, CheckError) as error:
        print("netlist_edit_check: FAIL: %s" % (error or type(error).__name__))
        return 1


if __name__ == "__main__":
    sys.exit(main())
