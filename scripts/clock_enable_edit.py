#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_enable_edit.py : the divided LMS clock becomes a core clock enable
# ----------------------------------------------------------------------------

# The divide-by-two cell (rtl/cells/fpga/cell_clkdiv2.sv) passes every second
# core edge through a DCC whose input is the core clock's global net, so the
# LMS flops see the clock one DCC delay after the core flops, and the
# shortest core-to-LMS paths cannot cover that lag plus hold. This pass
# removes that DCC after synthesis and clocks every one of its loads from
# the core clock instead, enabled by the DCC's own enable (the divider's
# phase flop, on the core clock):
#
#   flip-flop, no enable            CE = phase
#   flip-flop, enable e (or ~e)     CE = phase & e (or phase & ~e), one LUT4
#   flip-flop, synchronous LSR r    LSR = phase & r (or phase & ~r), one LUT4
#   flip-flop, asynchronous LSR     unchanged
#   EBR port on the divided clock   CE and OCE as a flip-flop's enable
#
# A DCC passes the edges at which its enable, taken while the clock is low,
# is high; a flip-flop on the core clock with the same signal in front of
# its enable takes exactly those edges and holds on the others, and a
# synchronous reset gated the same way acts only on those edges. The core
# and LMS flops then share one global net and nextpnr times and checks
# every path between them. scripts/clock_enable_check.py proves the edit.
# One LUT4 is added per distinct enable or reset net and polarity.

import argparse
import json
import sys

AND_INIT = "1000100010001000"       # Z = A & B (C, D tied low)
AND_NOT_INIT = "0010001000100010"   # Z = A & ~B
DEFAULT_DCC = "core.u_lms_clock.divider"


class EditError(Exception):
    pass


def text(value):
    """yosys writes string parameters with a trailing blank when they look
    like binary numbers."""
    return value.rstrip() if isinstance(value, str) else value


def top_module(design):
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise EditError("expected one flattened top module, found %d" % len(tops))
    return tops[0]


def edit(top, dcc_name):
    cells = top["cells"]
    dcc = cells.get(dcc_name)
    if dcc is None or dcc["type"] != "DCCA":
        raise EditError("no DCCA named %s" % dcc_name)
    clock = dcc["connections"]["CLKI"][0]
    enable = dcc["connections"]["CE"][0]
    gated = dcc["connections"]["CLKO"][0]
    if not all(isinstance(b, int) for b in (clock, enable, gated)):
        raise EditError("%s has a constant pin" % dcc_name)

    # the enable must be a flop on the same clock, so that it changes only
    # after rising edges and the DCC and the flop enable see one value
    drivers = [(n, c) for n, c in cells.items()
               if c["type"] == "TRELLIS_FF" and c["connections"].get("Q") == [enable]]
    if len(drivers) != 1:
        raise EditError("the enable of %s is not driven by one flip-flop" % dcc_name)
    phase = drivers[0][1]
    if phase["connections"]["CLK"] != [clock] or text(phase["parameters"].get("CLKMUX", "CLK")) != "CLK":
        raise EditError("the enable flop of %s is not on its input clock's rising edge" % dcc_name)

    next_bit = 1 + max(b for m in [top] for c in m["cells"].values()
                       for bits in c["connections"].values() for b in bits if isinstance(b, int))
    next_bit = max(next_bit, 1 + max(b for n in top["netnames"].values() for b in n["bits"]
                                     if isinstance(b, int)))
    gates = {}

    def gated_signal(source, inverted):
        """Net carrying enable & source (or enable & ~source)."""
        nonlocal next_bit
        if source == "1" and not inverted or source == "0" and inverted:
            return enable
        if source in ("0", "1"):
            return "0"
        key = (source, inverted)
        if key not in gates:
            bit = next_bit
            next_bit += 1
            name = "$clock_enable$%s$%d" % ("and_not" if inverted else "and", len(gates))
            cells[name] = {
                "hide_name": 1,
                "type": "LUT4",
                "parameters": {"INIT": AND_NOT_INIT if inverted else AND_INIT},
                "attributes": {},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input",
                                    "Z": "output"},
                "connections": {"A": [enable], "B": [source], "C": ["0"], "D": ["0"], "Z": [bit]},
            }
            top["netnames"][name + "$z"] = {"hide_name": 1, "bits": [bit], "attributes": {}}
            gates[key] = bit
        return gates[key]

    counts = {"flip-flops": 0, "synchronous resets": 0, "EBR ports": 0}
    for name, cell in list(cells.items()):
        if name == dcc_name:
            continue
        pins = [p for p, bits in cell["connections"].items() if gated in bits]
        if not pins:
            continue
        params = cell["parameters"]
        conns = cell["connections"]
        directions = cell["port_directions"]
        if cell["type"] == "TRELLIS_FF":
            if pins != ["CLK"] or text(params.get("CLKMUX", "CLK")) != "CLK":
                raise EditError("%s uses the divided clock on %s" % (name, "/".join(pins)))
            conns["CLK"] = [clock]
            mux = text(params.get("CEMUX", "1"))
            if mux in ("1", "CE", "INV"):
                source = "1" if mux == "1" else conns["CE"][0]
                conns["CE"] = [gated_signal(source, mux == "INV")]
                directions["CE"] = "input"
                params["CEMUX"] = "CE"
            elif mux != "0":
                raise EditError("%s: CEMUX %r" % (name, mux))
            lsr = conns.get("LSR", ["0"])[0]
            lsr_mux = text(params.get("LSRMUX", "LSR"))
            if text(params.get("SRMODE", "LSR_OVER_CE")) != "ASYNC" and \
                    not (lsr == "0" and lsr_mux == "LSR"):
                if lsr_mux not in ("LSR", "INV"):
                    raise EditError("%s: LSRMUX %r" % (name, lsr_mux))
                conns["LSR"] = [gated_signal(lsr, lsr_mux == "INV")]
                directions["LSR"] = "input"
                params["LSRMUX"] = "LSR"
                counts["synchronous resets"] += 1
            counts["flip-flops"] += 1
        elif cell["type"] == "DP16KD":
            if not set(pins) <= {"CLKA", "CLKB"}:
                raise EditError("%s uses the divided clock on %s" % (name, "/".join(pins)))
            for pin in pins:
                port = pin[-1]
                if text(params.get("CLK%sMUX" % port, "CLK" + port)) != "CLK" + port:
                    raise EditError("%s: port %s clock inverted" % (name, port))

                # a reset released on the clock would now see core edges
                reset = conns.get("RST" + port, ["0"])[0]
                if reset != "0" and (text(params.get("RESETMODE", "SYNC")) != "ASYNC" or
                                     text(params.get("ASYNC_RESET_RELEASE", "SYNC")) != "ASYNC"):
                    raise EditError("%s: reset on port %s acts on the clock" % (name, port))
                conns[pin] = [clock]
                for enable_pin in ("CE" + port, "OCE" + port):
                    if enable_pin not in conns:
                        raise EditError("%s: %s not connected" % (name, enable_pin))
                    # an inverting enable mux would turn phase AND enable into its complement
                    mux = text(params.get(enable_pin + "MUX", enable_pin))
                    if mux != enable_pin:
                        raise EditError("%s: %sMUX %r" % (name, enable_pin, mux))
                    conns[enable_pin] = [gated_signal(conns[enable_pin][0], False)]
                    directions[enable_pin] = "input"
                counts["EBR ports"] += 1
        else:
            raise EditError("%s (%s) uses the divided clock" % (name, cell["type"]))

    del cells[dcc_name]
    for name in [n for n, v in top["netnames"].items() if gated in v["bits"]]:
        del top["netnames"][name]
    for cell in cells.values():
        for bits in cell["connections"].values():
            if gated in bits:
                raise EditError("the divided clock is still read")
    return counts, len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist to edit in place")
    parser.add_argument("--dcc", default=DEFAULT_DCC, help="DCCA cell of the divided clock")
    parser.add_argument("--out", help="write here instead of in place")
    args = parser.parse_args()
    try:
        design = json.load(open(args.netlist))
        counts, gates = edit(top_module(design), args.dcc)
    except (OSError, ValueError, KeyError, EditError) as error:
        print("clock_enable_edit: FAIL: %s" % error)
        return 1
    json.dump(design, open(args.out or args.netlist, "w"))
    print("clock_enable_edit: %s removed; %d flip-flops (%d with a synchronous reset) and %d EBR "
          "ports moved to its input clock with its enable, %d LUT4 added"
          % (args.dcc, counts["flip-flops"], counts["synchronous resets"], counts["EBR ports"], gates))
    return 0


if __name__ == "__main__":
    sys.exit(main())
