#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_report.py : resources per unit from a hierarchical synthesis
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

# unit, module name pattern (modules as read_slang names them, one per
# instance), in the order of the specification's resource table
UNITS = [
    ("link ports",               r"^link_(rx|tx)_port\$"),
    ("delay lines and basis",    r"^pim_br_(delay|basis)\$"),
    ("NCO and half-band",        r"^pim_br_(nco|halfband)\$"),
    ("FIR, coefficients, subtract", r"^pim_br_(fir|coef|residual)\$"),
    ("branch control",           r"^pim_br_ctrl\$"),
    ("LMS engine",               r"^pim_lms(_sched)?\$"),
    ("estimator",                r"^pim_est_ctrl\$"),
    ("trace capture",            r"^trace_subsystem\$"),
    ("host bridge and registers", r"^(host_bridge|pim_regs|pim_stager)\$"),
    ("top level and glue",       r"^(alavus_top|pim_branch\$|shell_(clocks|resets)\$)"),
]

# TRELLIS_COMB that nextpnr-ecp5 packs for each cell: a carry cell is two,
# and a DPR16X4 is four LUTs and two write-port halves
COMB = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
COUNTED = {"comb": None, "flip-flops": "TRELLIS_FF", "EBR": "DP16KD", "MULT18X18D": "MULT18X18D",
           "DPR16X4": "TRELLIS_DPR16X4"}


class ReportError(Exception):
    pass


def own_counts(cells):
    counts = collections.Counter()
    counts["comb"] = sum(cells.get(name, 0) * weight for name, weight in COMB.items())
    for label, name in COUNTED.items():
        if name:
            counts[label] = cells.get(name, 0)
    return counts


def unit_of(module):
    name = module.lstrip("\\")
    for unit, pattern in UNITS:
        if re.search(pattern, name):
            return unit
    raise ReportError("module %s belongs to no unit" % name)


def per_unit(modules):
    names = {name.lstrip("\\"): name for name in modules}
    totals = collections.OrderedDict((unit, collections.Counter()) for unit, _ in UNITS)
    copies = collections.Counter()
    for name, module in modules.items():
        unit = unit_of(name)
        cells = module["num_cells_by_type"]
        totals[unit].update(own_counts(cells))
        copies[unit] += 1
        for child in cells:
            if child.lstrip("\\") in names and cells[child] != 1:
                raise ReportError("%s holds %d instances of %s, expected one per module"
                                  % (name, cells[child], child))
    return totals, copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys stat -json of the hierarchical synthesis")
    parser.add_argument("--flat", required=True, help="yosys stat -json of make synth")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        modules = json.load(open(args.stat))["modules"]
        flat = json.load(open(args.flat))["design"]["num_cells_by_type"]
        totals, copies = per_unit(modules)
    except (OSError, ValueError, KeyError, ReportError) as error:
        print("unit_report: FAIL: %s" % error)
        return 1

    columns = ["comb", "flip-flops", "EBR", "MULT18X18D", "DPR16X4"]
    lines = ["%-28s %7s %9s %10s %5s %10s %7s" % (("unit", "modules") + tuple(columns))]
    grand = collections.Counter()
    for unit, counts in totals.items():
        grand.update(counts)
        lines.append("%-28s %7d %9d %10d %5d %10d %7d" % ((unit, copies[unit]) + tuple(counts[c] for c in columns)))
    lines.append("%-28s %7s %9d %10d %5d %10d %7d" % (("total", "") + tuple(grand[c] for c in columns)))
    flat_counts = own_counts(flat)
    lines.append("%-28s %7s %9d %10d %5d %10d %7d" % (("flat synthesis", "") + tuple(flat_counts[c] for c in columns)))

    # the kept hierarchy may cost logic, but never a block
    problems = ["%s: %d in the units, %d in the flat netlist" % (c, grand[c], flat_counts[c])
                for c in ("EBR", "MULT18X18D") if grand[c] != flat_counts[c]]

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)
    for problem in problems:
        print("unit_report: %s" % problem)
    if problems:
        print("unit_report: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
