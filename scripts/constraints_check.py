#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# constraints_check.py : pins, I/O types and clocks as nextpnr reads them
# ----------------------------------------------------------------------------

# The I/O cells come from scripts/io_probe.py (packed by nextpnr with the
# constraints applied) and the clock targets from the log of that run. Both
# are compared with the specification (pin list, bank plan, clock table),
# the port table of the interface document and the Trellis database.

import argparse
import json
import os
import pathlib
import re
import sys

DATABASES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
             "/usr/share/trellis/database"]
IODB = "ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# ECP5 I/O type for each standard of the documents, and its bank supply
IO_TYPES = {"LVDS25": "LVDS", "LVCMOS33": "LVCMOS33", "LVCMOS25": "LVCMOS25", "LVCMOS18": "LVCMOS18"}
VCCIO = {"LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}
IO_SETTINGS = {"DRIVE", "SLEWRATE", "PULLMODE", "DIFFRESISTOR", "TERMINATION", "HYSTERESIS",
               "OPENDRAIN", "CLAMP"}

# The board puts 2.5 V banks on the left and right, 3.3 V on top and bottom.
SIDE_SUPPLY = {"left": 2.5, "right": 2.5, "top": 3.3, "bottom": 3.3}

# phrases of the bank plan's use column and the ports they name
BANK_USES = [
    (r"\bTXA\b",           r"^txa_"),
    (r"\bTXB\b",           r"^txb_"),
    (r"\bRX\b",            r"^rx_"),
    (r"\bOUT\b",           r"^out_"),
    (r"SDRAM data",        r"^sdram_dq\["),
    (r"\bmasks\b",         r"^sdram_dqm\["),
    (r"reference clock",   r"^ref_clk$"),
    (r"SDRAM address",     r"^sdram_a\["),
    (r"\bbank\b",          r"^sdram_ba\["),
    (r"\bcommand\b",       r"^sdram_(cke|cs_n|ras_n|cas_n|we_n)$"),
    (r"\band clock\b",     r"^sdram_clk$"),
    (r"USB bridge",        r"^usb_"),
    (r"\btrigger\b",       r"^trig_"),
    (r"\bLEDs\b",          r"^led\["),
    (r"reset button",      r"^rst_btn_n$"),
]

# clock nets and the row of the specification's clock table that sets
# their target; the lms copy is held at the core period by the rule of the
# Clocks section, and a build with the clock enable edit has none
CLOCK_NETS = [
    (r"^ref_clk$",                         "Reference"),
    (r"^clk_core$",                        "Core clock"),
    (r"(^|\.)clk_lms$",                    "Core clock"),
    (r"^(txa|txb|rx)_clk$",                "Link edge clock"),
    (r"\.phy\.eclk",                       "Link edge clock"),
    (r"^clk_link(_shift)?$",               "Link edge clock"),
    (r"rx_group\[\d\]\.port\.clk_link$",   "Link system clock"),
    (r"out_port\.clk_sys$",                "Link system clock"),
    (r"^clk_sdram(_shift)?$",              "SDRAM clock"),
    (r"^(usb_clk|clk_usb)$",               "USB bridge clock"),
]
REQUIRED_CLOCKS = [r"^ref_clk$", r"^usb_clk$", r"^txa_clk$", r"^txb_clk$", r"^rx_clk$",
                   r"^clk_core$", r"^clk_sdram$", r"^clk_sdram_shift$",
                   r"^clk_link$", r"^clk_usb$", r"out_port\.clk_sys$",
                   r"rx_group\[0\]\.port\.clk_link$", r"rx_group\[1\]\.port\.clk_link$",
                   r"rx_group\[2\]\.port\.clk_link$"]

CONSTRAINED = re.compile(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz", re.M)
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of ([\d.]+) MHz for net (\S+)", re.M)


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# documents
# ---------------------------------------------------------------------------

def simple_tables(text):
    """Every reStructuredText simple table as (header, rows of cells)."""
    lines = text.split("\n")
    tables = []
    index = 0
    while index < len(lines):
        rule = lines[index]
        if not re.fullmatch(r"=+( +=+)+ *", rule):
            index += 1
            continue
        spans = [m.span() for m in re.finditer(r"=+", rule)]
        rules = [index]
        end = index + 1
        while end < len(lines) and len(rules) < 3:
            if lines[end] == rule:
                rules.append(end)
            elif not lines[end].strip():
                break
            end += 1
        if len(rules) < 3:
            index += 1
            continue

        def cells(line):
            out = []
            for number, (start, stop) in enumerate(spans):
                stop = len(line) if number == len(spans) - 1 else spans[number + 1][0]
                out.append(line[start:stop].strip())
            return out

        header = cells(lines[rules[0] + 1])
        rows = []
        for line in lines[rules[1] + 1:rules[2]]:
            parts = cells(line)
            if rows and not parts[0]:
                rows[-1] = [(a + " " + b).strip() for a, b in zip(rows[-1], parts)]
            else:
                rows.append(parts)
        tables.append((header, rows))
        index = rules[2] + 1
    return tables


def table_with(text, first_columns, what):
    for header, rows in simple_tables(text):
        if header[:len(first_columns)] == first_columns:
            return rows
    raise CheckError("%s not found (a table headed %s)" % (what, ", ".join(first_columns)))


def expand(port, width):
    return [port] if width == 1 else ["%s[%d]" % (port, bit) for bit in range(width)]


# ---------------------------------------------------------------------------
# device
# ---------------------------------------------------------------------------

class Device:
    def __init__(self, path):
        data = json.loads(pathlib.Path(path).read_text())
        meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
        self.site = {}
        for pin, place in data["packages"][PACKAGE].items():
            key = (place["row"], place["col"], place["pio"])
            if key in meta:
                self.site[key] = dict(meta[key], pin=pin)
        rows = [k[0] for k in meta]
        cols = [k[1] for k in meta]
        self.side = {}
        for (row, col, _), entry in meta.items():
            side = ("top" if row == min(rows) else "bottom" if row == max(rows) else
                    "left" if col == min(cols) else "right" if col == max(cols) else None)
            self.side.setdefault(entry["bank"], set()).add(side)

    def at_bel(self, bel):
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if not match:
            return None
        return self.site.get((int(match.group(2)), int(match.group(1)), match.group(3)))

    def complement(self, site):
        pio = {"A": "B", "C": "D"}.get(site["pio"])
        return self.site.get((site["row"], site["col"], pio)) if pio else None


def find_iodb(given):
    if given:
        return given
    for place in DATABASES:
        path = pathlib.Path(place) / IODB if place else None
        if path and path.is_file():
            return path
    raise CheckError("Trellis database not found (set TRELLIS_DB)")


# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------

def check_pins(cells, device, interface, specification, problems):
    ports = table_with(interface, ["Port", "Dir", "Width", "Standard"], "interface port table")
    expected = {}
    for port, direction, width, standard, *_ in ports:
        for bit in expand(port, int(width)):
            expected[bit] = (direction, standard)

    pin_list = {row[0]: row for row in table_with(
        specification, ["Port", "Dir", "Pin", "N pin", "Bank", "Standard", "Settings"],
        "specification pin list")}
    banks = table_with(specification, ["Bank", "Side", "VCCIO", "Use"], "specification bank plan")

    # ---- every port as nextpnr placed it ------------------------------------
    placed = {}
    for name, cell in cells.items():
        port = name[:-len("$tr_io")] if name.endswith("$tr_io") else name
        placed[port] = cell
    for port in sorted(set(expected) - set(placed)):
        problems.append("%s: port of the interface table has no I/O cell" % port)
    for port in sorted(set(placed) - set(expected)):
        problems.append("%s: I/O cell not in the interface table" % port)

    taken = {}
    sites = {}
    for port in sorted(set(expected) & set(placed)):
        cell = placed[port]
        # nextpnr pads a string that looks like a number with a space
        attributes = {k: v.strip() for k, v in cell["attributes"].items()}
        parameters = {k: v.strip() for k, v in cell["parameters"].items()}
        direction, standard = expected[port]
        site = device.at_bel(attributes.get("BEL", ""))
        if site is None:
            problems.append("%s: not placed on a package pin (BEL %s)" % (port, attributes.get("BEL")))
            continue
        sites[port] = site
        if site["pin"] in taken:
            problems.append("%s: pin %s is also taken by %s" % (port, site["pin"], taken[site["pin"]]))
        taken[site["pin"]] = port
        io_type = attributes.get("IO_TYPE")
        if io_type is None:
            problems.append("%s: no IO_TYPE" % port)
        elif io_type != IO_TYPES.get(standard):
            problems.append("%s: IO_TYPE %s, interface gives %s" % (port, io_type, standard))
        if parameters.get("DIR") != DIRECTIONS.get(direction):
            problems.append("%s: direction %s, interface gives %s" % (port, parameters.get("DIR"), direction))
        elif direction == "inout":
            enable = cell.get("enable")
            if enable is None:
                problems.append("%s: bidirectional without an output enable" % port)
            elif enable["type"] in ("VCC", "GND") or (enable["type"] == "TRELLIS_COMB" and enable["inputs"] == 0):
                problems.append("%s: output enable constant (%s %s)" % (port, enable["driver"], enable["init"]))
        if attributes.get("LOC") not in (None, site["pin"]):
            problems.append("%s: LOC %s but placed on %s" % (port, attributes.get("LOC"), site["pin"]))

        row = pin_list.get(port)
        if row is None:
            problems.append("%s: not in the specification pin list" % port)
        else:
            listed_settings = dict(item.split("=", 1) for item in row[6].split())
            actual_settings = {key: attributes.get(key) for key in listed_settings}
            actual_settings.update({key: value for key, value in attributes.items()
                                    if key in IO_SETTINGS and key not in listed_settings})
            if actual_settings != listed_settings:
                problems.append("%s: settings %s, the pin list gives %s" % (
                    port, " ".join("%s=%s" % item for item in sorted(actual_settings.items())),
                    row[6] or "none"))
            other = device.complement(site)
            listed = (row[2], row[3], row[4], row[5])
            actual = (site["pin"], other["pin"] if (other and standard == "LVDS25") else "",
                      str(site["bank"]), standard)
            if listed != actual:
                problems.append("%s: pin %s, N pin %s, bank %s, %s; the pin list gives %s, %s, %s, %s"
                                % ((port,) + actual + listed))

    # ---- LVDS pairs -------------------------------------------------------
    for port, site in sites.items():
        direction, standard = expected[port]
        if standard != "LVDS25":
            continue
        other = device.complement(site)
        if site["pio"] not in ("A", "C") or other is None:
            problems.append("%s: %s is not the true side of a pair" % (port, site["pin"]))
        elif other["pin"] in taken:
            problems.append("%s: complement %s is used by %s" % (port, other["pin"], taken[other["pin"]]))
        if direction == "out" and site["pio"] != "A":
            problems.append("%s: LVDS output on %s, not an A/B pair" % (port, site["pin"]))
        if direction == "in" and port.endswith("_clk") and not site.get("function", "").startswith("PCLKT"):
            problems.append("%s: forwarded clock on %s, not a clock-capable pin" % (port, site["pin"]))

    # ---- bank plan ----------------------------------------------------------
    planned = {}
    for bank, side, supply, use in banks:
        volts = float(re.match(r"[\d.]+", supply).group(0))
        sides = device.side.get(int(bank), set())
        if sides != {side}:
            problems.append("bank %s: plan says %s, device has it %s" % (bank, side, "/".join(map(str, sides))))
        if SIDE_SUPPLY.get(side) != volts:
            problems.append("bank %s: %s V on the %s side" % (bank, supply, side))
        for phrase, pattern in BANK_USES:
            if re.search(phrase, use):
                for port in expected:
                    if re.search(pattern, port):
                        planned.setdefault(port, set()).add(int(bank))
        for function, pin in re.findall(r"(\w+)? ?\((\w+)\)", use):
            port = taken.get(pin)
            if port is None or not port.endswith("_clk"):
                problems.append("bank %s: no clock port on pin %s" % (bank, pin))
                continue
            actual = sites[port].get("function", "")
            if function and function not in ("input",) and function != actual:
                problems.append("bank %s: %s is %s, the plan says %s" % (bank, pin, actual, function))
            if function == "input" and "GPLL" not in actual:
                problems.append("bank %s: %s is not a PLL input (%s)" % (bank, pin, actual))
    for port, site in sites.items():
        banks_planned = planned.get(port, set())
        if len(banks_planned) != 1:
            problems.append("%s: the bank plan names %s" % (port, sorted(banks_planned) or "no bank"))
        elif site["bank"] not in banks_planned:
            problems.append("%s: on bank %d, the plan puts it in bank %d"
                            % (port, site["bank"], next(iter(banks_planned))))
        io_type = placed[port]["attributes"].get("IO_TYPE")
        row = [b for b in banks if int(b[0]) == site["bank"]]
        if row and io_type in VCCIO:
            volts = float(re.match(r"[\d.]+", row[0][2]).group(0))
            if VCCIO[io_type] != volts:
                problems.append("%s: %s in a %s V bank" % (port, io_type, volts))
    return len(sites), sum(1 for port in sites if expected[port][0] == "inout")


def check_clocks(log, specification, problems):
    rows = table_with(specification, ["Item", "Silicon", "Prototype"], "specification clock table")
    targets = {}
    for item, _, prototype in rows:
        match = re.match(r"([\d.]+) MHz", prototype)
        if match:
            targets[item] = float(match.group(1))

    constrained = [(net, text) for net, text in CONSTRAINED.findall(log)]
    constrained += [(net, text) for text, net in DERIVED.findall(log)]
    if not constrained:
        raise CheckError("the log holds no clock constraint")
    seen = set()
    for net, text in constrained:
        rule = next((item for pattern, item in CLOCK_NETS if re.search(pattern, net)), None)
        if rule is None:
            problems.append("clock %s (%s MHz) is not in the specification's clock table" % (net, text))
            continue
        item = next((name for name in targets if name.startswith(rule)), None)
        if item is None:
            problems.append("clock table has no row %s" % rule)
            continue
        # nextpnr prints to its own precision and derives periods in whole
        # picoseconds (138.24 MHz becomes 138.27 MHz)
        decimals = len(text.split(".")[1]) if "." in text else 0
        if abs(float(text) - targets[item]) > 0.5 * 10 ** -decimals + 5e-4 * targets[item]:
            problems.append("clock %s: %s MHz, the clock table gives %s %g MHz"
                            % (net, text, item, targets[item]))
        seen.add(net)
    for pattern in REQUIRED_CLOCKS:
        if not any(re.search(pattern, net) for net in seen):
            problems.append("no clock constraint reaches a net matching %s" % pattern)
    return len(constrained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("io", help="io_probe.py output")
    parser.add_argument("log", help="nextpnr log of the same run")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--iodb")
    args = parser.parse_args()

    problems = []
    try:
        device = Device(find_iodb(args.iodb))
        cells = json.load(open(args.io))
        log = open(args.log).read()
        # nextpnr keeps going after an error inside a --run script
        error = re.search(r"^ERROR: .*", log, re.M)
        if error:
            raise CheckError("%s: %s" % (args.log, error.group(0)))
        if "Program finished normally" not in log:
            raise CheckError("%s: nextpnr did not finish" % args.log)
        specification = open(args.specification).read()
        interface = open(args.interface).read()
        ports, bidirectional = check_pins(cells, device, interface, specification, problems)
        clocks = check_clocks(log, specification, problems)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("constraints_check: FAIL: %s" % error)
        return 1

    for problem in problems:
        print("constraints_check: %s" % problem)
    if problems:
        print("constraints_check: FAIL: %d problems" % len(problems))
        return 1
    print("constraints_check: PASS: %d ports (%d inout), %d clock constraints" % (ports, bidirectional, clocks))
    return 0


if __name__ == "__main__":
    sys.exit(main())
