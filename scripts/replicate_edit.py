#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# replicate_edit.py : per-branch copies of broadcast flip-flops
# ----------------------------------------------------------------------------

# A flip-flop whose loads sit in several branches (sample index, time-slot
# phase, staged command index, LMS delta bus) is copied once per branch and
# each branch's loads are moved to its own copy, so the placer can put each
# copy beside its branch instead of routing one net across the die. The
# branch controls count as groups of their own, apart from their branch
# datapaths: each control takes its own copy, which the floorplan holds in
# that control's box. A copy has the original's type, parameters and input
# nets, so it holds the same value on every cycle. The original keeps its
# other loads and is deleted when none are left.

import argparse
import collections
import copy
import json
import re
import sys

BRANCH = re.compile(r"^core\.g_branch\[(\d)\]\.")

# Each branch control has a box of its own in the floorplan's control box,
# so its loads take a control copy, named apart from the branch copy.
# Synthesis names much of a control's logic after its branch, so its
# flip-flops and carry chains are also found by their source file, as the
# floorplan finds them; a control cell whose name carries no branch keeps
# the original.
CONTROL = re.compile(r"^core\.g_branch\[(\d)\]\.u_branch\.u_ctrl\.")
CONTROL_SOURCE = "rtl/core/pim_br_ctrl.sv"
CONTROL_TYPES = ("TRELLIS_FF", "CCU2C")

# a branch takes a copy only if it holds this many loads of the flop
MIN_LOADS = 4
PREFIX = "replica$"


class EditError(Exception):
    pass


def top_module(design):
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise EditError("expected one flattened top module, found %d" % len(tops))
    return tops[0]


def connectivity(top):
    drivers, loads = {}, collections.defaultdict(list)
    for name, cell in top["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for position, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, port)
                elif direction == "input":
                    loads[bit].append((name, port, position))
    return drivers, loads


def branch_of(name, cell):
    """Load group of a cell: "b<n>" for branch n's datapath, "c<n>" for its
    control, None for a cell outside the branches."""
    found = CONTROL.match(name)
    if found:
        return "c" + found.group(1)
    source = cell.get("attributes", {}).get("src", "")
    found = BRANCH.match(name)
    if cell["type"] in CONTROL_TYPES and source.startswith(CONTROL_SOURCE):
        return "c" + found.group(1) if found else None
    return "b" + found.group(1) if found else None


def copy_name(original, group):
    return "%s%s$%s" % (PREFIX, group, original)


def edit(top):
    cells = top["cells"]
    drivers, loads = connectivity(top)
    next_bit = max([b for cell in cells.values() for bits in cell["connections"].values()
                    for b in bits if isinstance(b, int)] + [1]) + 1

    copies = deleted = moved = 0
    for bit, (name, port) in sorted(drivers.items(), key=lambda item: item[1]):
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF" or port != "Q":
            continue
        by_branch = collections.defaultdict(list)
        others = []
        for load in loads[bit]:
            branch = branch_of(load[0], cells[load[0]])
            (by_branch[branch] if branch is not None else others).append(load)
        chosen = sorted(b for b, found in by_branch.items() if len(found) >= MIN_LOADS)
        if len(chosen) < 2:
            continue
        for branch in chosen:
            replica = copy.deepcopy(cell)
            q_bit = next_bit
            next_bit += 1
            replica["connections"]["Q"] = [q_bit]
            replica.setdefault("attributes", {})["replica_of"] = name
            cells[copy_name(name, branch)] = replica
            top["netnames"][copy_name(name, branch) + "$q"] = {"hide_name": 1, "bits": [q_bit], "attributes": {}}
            for load_name, load_port, position in by_branch[branch]:
                cells[load_name]["connections"][load_port][position] = q_bit
                moved += 1
            copies += 1
        port_bits = {b for p in top["ports"].values() for b in p["bits"]}
        if not others and all(b in chosen for b in by_branch) and bit not in port_bits:
            del cells[name]
            deleted += 1
    return copies, moved, deleted


# ---------------------------------------------------------------------------
# check: every copy equals its original on every input, and every load that
# moved now reads a copy of the flop it read before
# ---------------------------------------------------------------------------

def check(before, after):
    problems = []
    old_cells, new_cells = before["cells"], after["cells"]
    old_drivers, _ = connectivity(before)
    new_drivers, _ = connectivity(after)

    for name, cell in new_cells.items():
        if not name.startswith(PREFIX):
            continue
        original = cell.get("attributes", {}).get("replica_of")
        if original not in old_cells:
            problems.append("%s: no original %s" % (name, original))
            continue
        old = old_cells[original]
        if cell["type"] != old["type"] or cell["parameters"] != old["parameters"]:
            problems.append("%s: type or parameters differ from %s" % (name, original))
        for port, bits in old["connections"].items():
            if port != "Q" and cell["connections"].get(port) != bits:
                problems.append("%s: %s differs from %s" % (name, port, original))
        if set(cell["connections"]) != set(old["connections"]):
            problems.append("%s: ports differ from %s" % (name, original))

    def source(cells, drivers, bit):
        if isinstance(bit, str):
            return ("const", bit)
        if bit not in drivers:
            return ("undriven", bit)
        name, port = drivers[bit]
        original = cells[name].get("attributes", {}).get("replica_of", name) if name.startswith(PREFIX) else name
        return (original, port)

    for name, old in old_cells.items():
        new = new_cells.get(name)
        if new is None:
            if old["type"] != "TRELLIS_FF":
                problems.append("%s: deleted and not a flip-flop" % name)
            continue
        if new["type"] != old["type"] or new["parameters"] != old["parameters"]:
            problems.append("%s: type or parameters changed" % name)
        for port, bits in old["connections"].items():
            new_bits = new["connections"].get(port, [])
            if len(new_bits) != len(bits):
                problems.append("%s: %s width changed" % (name, port))
                continue
            direction = old["port_directions"].get(port)
            for position, (old_bit, new_bit) in enumerate(zip(bits, new_bits)):
                if direction == "output":
                    if old_bit != new_bit:
                        problems.append("%s: output %s changed" % (name, port))
                    continue
                if source(old_cells, old_drivers, old_bit) != source(new_cells, new_drivers, new_bit):
                    problems.append("%s: %s[%d] reads %s, was %s" % (
                        name, port, position, source(new_cells, new_drivers, new_bit)[0],
                        source(old_cells, old_drivers, old_bit)[0]))
    extra = [n for n in new_cells if n not in old_cells and not n.startswith(PREFIX)]
    problems += ["%s: new cell that is not a copy" % n for n in extra]
    return problems


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("edit", help="copy broadcast flip-flops per branch")
    p.add_argument("netlist")
    p.add_argument("--out", required=True)
    p = sub.add_parser("check", help="compare the edited netlist with the one before")
    p.add_argument("before")
    p.add_argument("after")
    p = sub.add_parser("plant", help="write an edited netlist with one wrong copy")
    p.add_argument("after")
    p.add_argument("out")
    p.add_argument("--fault", required=True, choices=("input", "load"))
    args = parser.parse_args()

    try:
        if args.command == "edit":
            design = json.load(open(args.netlist))
            copies, moved, deleted = edit(top_module(design))
            json.dump(design, open(args.out, "w"))
            print("replicate_edit: %d copies, %d loads moved, %d originals left without loads deleted"
                  % (copies, moved, deleted))
            return 0
        if args.command == "check":
            problems = check(top_module(json.load(open(args.before))), top_module(json.load(open(args.after))))
            for problem in problems[:20]:
                print("replicate_edit: %s" % problem)
            if problems:
                print("replicate_edit: FAIL: %d differences" % len(problems))
                return 1
            copies = sum(1 for n in top_module(json.load(open(args.after)))["cells"] if n.startswith(PREFIX))
            if not copies:
                print("replicate_edit: FAIL: no copy to check")
                return 1
            print("replicate_edit: %d copies equal their originals, every moved load reads a copy of its flop"
                  % copies)
            return 0
        design = json.load(open(args.after))
        top = top_module(design)
        names = sorted(n for n in top["cells"] if n.startswith(PREFIX))
        if not names:
            raise EditError("no copy to plant on")
        cells = top["cells"]
        if args.fault == "input":
            # a copy whose enable reads the wrong net
            name = next((n for n in names if "CE" in cells[n]["connections"]), names[0])
            port = "CE" if "CE" in cells[name]["connections"] else "DI"
            cells[name]["connections"][port] = ["1" if cells[name]["connections"][port] != ["1"] else "0"]
        else:
            # a load moved to the copy of another flop
            first, second = names[0], next(n for n in names if cells[n]["attributes"]["replica_of"] !=
                                            cells[names[0]]["attributes"]["replica_of"])
            target = cells[first]["connections"]["Q"][0]
            other = cells[second]["connections"]["Q"][0]
            for cell in cells.values():
                for port, bits in cell["connections"].items():
                    if cell["port_directions"].get(port) == "input" and target in bits:
                        bits[bits.index(target)] = other
                        break
                else:
                    continue
                break
        json.dump(design, open(args.out, "w"))
        print("replicate_edit: %s fault planted in %s" % (args.fault, args.out))
        return 0
    except (OSError, ValueError, KeyError, StopIteration, EditError) as error:
        print("replicate_edit: FAIL: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
