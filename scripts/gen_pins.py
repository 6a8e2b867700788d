#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_pins.py : pin and bank plan, writes constraints/alavus.lpf
# ----------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import sys

DATABASES = [
    os.environ.get("TRELLIS_DB", ""),
    "/usr/local/share/trellis/database",
    "/usr/share/trellis/database",
]
IODB = "ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

# ---------------------------------------------------------------------------
# plan
# ---------------------------------------------------------------------------

# LVDS groups: bank, direction, forwarded clock pin function
LVDS_GROUPS = [
    ("txa", 7, "in",  "PCLKT7_0"),
    ("rx",  6, "in",  "PCLKT6_0"),
    ("txb", 2, "in",  "PCLKT2_0"),
    ("out", 3, "out", "PCLKT3_1"),
]
LANES = 8

# Single-ended ports: (name, width, direction, bank). Within a bank the
# ports take free pins in this order, starting next to the bank's
# clock input where it has one.
BANK0 = [
    ("sdram_dq",    32, "inout"),
    ("sdram_dqm",    4, "out"),
]
BANK1 = [
    ("usb_d",        8, "inout"),
    ("usb_rxf_n",    1, "in"),
    ("usb_txe_n",    1, "in"),
    ("usb_rd_n",     1, "out"),
    ("usb_wr_n",     1, "out"),
    ("usb_oe_n",     1, "out"),
    ("usb_siwu_n",   1, "out"),
    ("sdram_clk",    1, "out"),
    ("sdram_cke",    1, "out"),
    ("sdram_cs_n",   1, "out"),
    ("sdram_ras_n",  1, "out"),
    ("sdram_cas_n",  1, "out"),
    ("sdram_we_n",   1, "out"),
    ("sdram_ba",     2, "out"),
    ("sdram_a",     13, "out"),
]
BANK4 = [
    ("rst_btn_n",    1, "in"),
    ("trig_in",      1, "in"),
    ("trig_out",     1, "out"),
    ("led",          4, "out"),
]

# clock inputs on the dedicated PLL reference pins
CLOCK_PINS = [
    ("ref_clk", 0, "ULC_GPLL1T_IN", "PLL A reference, 30.72 MHz"),
    ("usb_clk", 1, "URC_GPLL1T_IN", "PLL C reference, 60 MHz"),
]

# Frequencies in MHz. PLL outputs are derived by nextpnr from the reference.
# The lms and gated clocks are DCC copies of the core clock and are held at
# the core period, because nextpnr reports paths between them and the core
# clock without checking them.
PORT_CLOCKS = [
    ("ref_clk", 30.72),
    ("usb_clk", 60.0),
    ("txa_clk", 276.48),
    ("txb_clk", 276.48),
    ("rx_clk",  276.48),
]
NET_CLOCKS = []

PULL_UP = {"rst_btn_n", "usb_rxf_n", "usb_txe_n"}
PULL_DOWN = {"trig_in"}
SLOW_OUTPUTS = {"led", "trig_out"}


# ---------------------------------------------------------------------------
# database
# ---------------------------------------------------------------------------

class Device:
    def __init__(self, path):
        data = json.loads(pathlib.Path(path).read_text())
        package = data["packages"][PACKAGE]
        self.pin_at = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}
        self.sites = []
        for meta in data["pio_metadata"]:
            key = (meta["row"], meta["col"], meta["pio"])
            if key in self.pin_at:
                self.sites.append(dict(meta, pin=self.pin_at[key]))
        self.by_function = {s["function"]: s for s in self.sites if "function" in s}

    def bank(self, number):
        return [s for s in self.sites if s["bank"] == number]

    def complement(self, site):
        pio = {"A": "B", "C": "D"}.get(site["pio"])
        if pio is None:
            return None
        return next((s for s in self.sites if (s["row"], s["col"], s["pio"]) ==
                     (site["row"], site["col"], pio)), None)


def fail(message):
    sys.exit("gen_pins: " + message)


# ---------------------------------------------------------------------------
# assignment
# ---------------------------------------------------------------------------

def assign(device):
    rows = []          # (port, site, io_type, direction, note)
    used = set()

    def take(port, site, io_type, direction, note=""):
        if site["pin"] in used:
            fail("pin %s used twice (%s)" % (site["pin"], port))
        used.add(site["pin"])
        rows.append((port, site, io_type, direction, note))

    # LVDS groups
    for group, bank, direction, clock_function in LVDS_GROUPS:
        clock = device.by_function.get(clock_function)
        if clock is None or clock["bank"] != bank:
            fail("%s not found in bank %d" % (clock_function, bank))
        if direction == "out" and clock["pio"] != "A":
            fail("%s is not a true LVDS output pair" % clock_function)
        take("%s_clk" % group, clock, "LVDS25", direction, "forwarded clock, " + clock_function)
        used.add(device.complement(clock)["pin"])

        # true sides of free pairs, nearest to the clock pair first;
        # outputs need A/B pairs, and no pair may hold a PLL or VREF pin
        candidates = []
        for site in device.bank(bank):
            if site["pio"] not in ("A", "C") or (direction == "out" and site["pio"] != "A"):
                continue
            other = device.complement(site)
            if other is None or site["pin"] in used or other["pin"] in used:
                continue
            functions = site.get("function", "") + other.get("function", "")
            if "GPLL" in functions or "VREF" in functions:
                continue
            candidates.append((abs(site["row"] - clock["row"]), site["row"], site["pio"], site))
        candidates.sort(key=lambda c: c[:3])
        if len(candidates) < LANES:
            fail("bank %d has %d free pairs for %s" % (bank, len(candidates), group))
        for lane, (_, _, _, site) in enumerate(candidates[:LANES]):
            take("%s_d[%d]" % (group, lane), site, "LVDS25", direction, "lane %d" % lane)
            used.add(device.complement(site)["pin"])

    # reference clocks
    for port, bank, function, note in CLOCK_PINS:
        site = device.by_function.get(function)
        if site is None or site["bank"] != bank:
            fail("%s not in bank %d" % (function, bank))
        take(port, site, "LVCMOS33", "in", note + ", " + function)
        used.add(device.complement(site)["pin"])   # keep the N side quiet

    # single-ended groups, in column order from the bank's clock pin
    for bank, ports, anchor in ((0, BANK0, "ref_clk"), (1, BANK1, "usb_clk"), (4, BANK4, None)):
        sites = [s for s in device.bank(bank) if s["pin"] not in used]
        if anchor:
            column = next(s for p, s, *_ in rows if p == anchor)["col"]
            sites.sort(key=lambda s: (abs(s["col"] - column), s["pio"]))
        else:
            sites.sort(key=lambda s: (s["col"], s["pio"]))
        need = sum(width for _, width, _ in ports)
        if need > len(sites):
            fail("bank %d: %d pins needed, %d free" % (bank, need, len(sites)))
        index = 0
        for name, width, direction in ports:
            for bit in range(width):
                port = name if width == 1 else "%s[%d]" % (name, bit)
                take(port, sites[index], "LVCMOS33", direction)
                index += 1
    return rows


def check(device, rows):
    lvds_banks = {group: bank for group, bank, _, _ in LVDS_GROUPS}
    count = {"in": 0, "out": 0}
    for port, site, io_type, direction, _ in rows:
        group = port.split("_")[0]
        if io_type == "LVDS25":
            if site["bank"] != lvds_banks[group]:
                fail("%s outside bank %d" % (port, lvds_banks[group]))
            if device.complement(site) is None:
                fail("%s has no complement pin" % port)
            if direction == "out" and site["pio"] != "A":
                fail("%s is not on an A/B pair" % port)
            count[direction] += 1
        elif site["bank"] not in (0, 1, 4):
            fail("%s in bank %d" % (port, site["bank"]))
    if count != {"in": 27, "out": 9}:
        fail("LVDS pair count %s" % count)


# ---------------------------------------------------------------------------
# output
# ---------------------------------------------------------------------------

def write_lpf(rows, path):
    lines = [
        "# ----------------------------------------------------------------------------",
        "# alavus.lpf : pins, I/O standards and clocks of alavus_top",
        "# ----------------------------------------------------------------------------",
        "# Written by scripts/gen_pins.py from the Trellis database; edit the",
        "# generator and rerun it (make pins) rather than this file.",
        "",
    ]

    lines += ["# ---- clocks " + "-" * 65, ""]
    for port, mhz in PORT_CLOCKS:
        lines.append('FREQUENCY PORT "%s" %.3f MHz;' % (port, mhz))
    for net, mhz, note in NET_CLOCKS:
        lines.append('FREQUENCY NET "%s" %.3f MHz;' % (net, mhz))
    lines.append("")

    sections = [
        ("reference and reset", lambda p: p in ("ref_clk", "rst_btn_n")),
        ("TXA link, bank 7", lambda p: p.startswith("txa_")),
        ("TXB link, bank 2", lambda p: p.startswith("txb_")),
        ("RX link, bank 6", lambda p: p.startswith("rx_")),
        ("OUT link, bank 3", lambda p: p.startswith("out_")),
        ("SDRAM, banks 0 and 1", lambda p: p.startswith("sdram_")),
        ("USB bridge, bank 1", lambda p: p.startswith("usb_")),
        ("trigger and LEDs, bank 4", lambda p: p.startswith(("trig_", "led"))),
    ]
    width = max(len(port) for port, *_ in rows) + 2
    for title, member in sections:
        lines += ["# ---- %s %s" % (title, "-" * (72 - len(title))), ""]
        for port, site, io_type, direction, _ in rows:
            if not member(port):
                continue
            quoted = '"%s"' % port
            lines.append('LOCATE COMP %-*s SITE "%s";' % (width, quoted, site["pin"]))
        for port, site, io_type, direction, _ in rows:
            if not member(port):
                continue
            quoted = '"%s"' % port
            lines.append("IOBUF PORT %-*s %s;" % (width, quoted, " ".join(io_settings(port, io_type, direction))))
        lines.append("")
    pathlib.Path(path).write_text("\n".join(lines))


def io_settings(port, io_type, direction):
    # LVDS25 pairs carry the ECP5 I/O type name LVDS (2.5 V bank), which is
    # the only spelling nextpnr and the bitstream database know.
    settings = ["IO_TYPE=%s" % ("LVDS" if io_type == "LVDS25" else io_type)]
    base = port.split("[")[0]
    if io_type == "LVDS25":
        if direction == "in":
            settings.append("DIFFRESISTOR=100")
    elif direction == "in":
        pull = "UP" if base in PULL_UP else "DOWN" if base in PULL_DOWN else "NONE"
        settings.append("PULLMODE=%s" % pull)
    else:
        slew = "SLOW" if base in SLOW_OUTPUTS else "FAST"
        settings += ["DRIVE=8", "SLEWRATE=%s" % slew]
        if direction == "inout":
            settings.append("PULLMODE=NONE")
    return settings


def write_doc(device, rows, path):
    table = []
    for port, site, io_type, direction, note in rows:
        other = device.complement(site) if io_type == "LVDS25" else None
        settings = " ".join(io_settings(port, io_type, direction)[1:])
        table.append((port, direction, site["pin"], other["pin"] if other else "",
                      str(site["bank"]), io_type, settings, note))
    head = ("Port", "Dir", "Pin", "N pin", "Bank", "Standard", "Settings", "Note")
    widths = [max(len(r[i]) for r in table + [head]) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip() for r in table]
    out.append(rule)
    pathlib.Path(path).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", help="iodb.json of the LFE5U-85F")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--doc")
    args = parser.parse_args()

    iodb = args.iodb
    if iodb is None:
        found = [pathlib.Path(d) / IODB for d in DATABASES if d and (pathlib.Path(d) / IODB).is_file()]
        if not found:
            fail("Trellis database not found; set TRELLIS_DB")
        iodb = found[0]
    device = Device(iodb)
    rows = assign(device)
    check(device, rows)
    write_lpf(rows, args.lpf)
    if args.doc:
        write_doc(device, rows, args.doc)
    print("gen_pins: %d ports placed" % len(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
