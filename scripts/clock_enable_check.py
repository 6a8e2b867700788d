#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_enable_check.py : the clock-enable edit keeps the logic, by proof
# ----------------------------------------------------------------------------

# EBR ports are compared on their clock and enables only, because the
# DP16KD model holds 18 kbit of state and is far too large for a proof.

import argparse
import concurrent.futures
import itertools
import json
import os
import pathlib
import shutil
import subprocess
import sys

DEFAULT_DCC = "core.u_lms_clock.divider"
DCC_MODEL = pathlib.Path(__file__).resolve().parent.parent / "tb" / "primitives" / "DCCA.sv"
LUT_PINS = ("A", "B", "C", "D")
CONSTANTS = ("0", "1")
FF_DEFAULTS = {"GSR": "ENABLED", "CEMUX": "1", "CLKMUX": "CLK", "LSRMUX": "LSR",
               "SRMODE": "LSR_OVER_CE", "REGSET": "RESET", "LSRMODE": "LSR"}
FF_EDITABLE_PARAMETERS = ("CEMUX", "LSRMUX")
FF_EDITABLE_PINS = ("CLK", "CE", "LSR")
EBR_PORT_PINS = ("CLK", "CE", "OCE")
PROOF_TIMEOUT = 300


class CheckError(Exception):
    pass


def describe_error(error):
    return str(error) if isinstance(error, (CheckError, OSError)) else "%s %s" % (type(error).__name__, error)


def load(path):
    design = json.load(open(path))
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise CheckError("%s: expected one top module, found %d" % (path, len(tops)))
    return design, tops[0]


def text(value):
    # yosys writes a string parameter that looks binary with a trailing blank
    return value.rstrip() if isinstance(value, str) else json.dumps(value)


def parameters(cell):
    return {name: text(value) for name, value in cell["parameters"].items()}


def ff_parameters(cell):
    values = dict(FF_DEFAULTS)
    values.update({k: v for k, v in parameters(cell).items() if k in FF_DEFAULTS})
    return values


def pin(cell, name, default=None):
    bits = cell["connections"].get(name)
    return bits[0] if bits else default


def is_net(bit):
    return isinstance(bit, int)


def driven_bits(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    if is_net(bit):
                        drivers[bit] = (name, port)
    return drivers


def readers(module, bit):
    found = ["%s.%s" % (name, port) for name, cell in module["cells"].items()
             for port, bits in cell["connections"].items()
             if cell["port_directions"].get(port) != "output" and bit in bits]
    found += ["port %s" % name for name, port in module["ports"].items()
              if port["direction"] != "input" and bit in port["bits"]]
    return found


def all_bits(module):
    bits = {b for cell in module["cells"].values() for v in cell["connections"].values() for b in v}
    bits |= {b for port in module["ports"].values() for b in port["bits"]}
    return {b for b in bits if is_net(b)}


# ---------------------------------------------------------------------------
# LUT4 functions
# ---------------------------------------------------------------------------

def lut_table(cell):
    init = cell["parameters"]["INIT"]
    if isinstance(init, int):
        return [(init >> i) & 1 for i in range(16)]
    init = init.strip()
    if set(init) - set("01"):
        raise CheckError("LUT4 INIT %r is not binary" % init)
    return [int(init[-1 - i]) if i < len(init) else 0 for i in range(16)]


def lut_evaluate(cell, value):
    """Output of a LUT4 with value(bit) giving each input net's level."""
    index = 0
    for position, name in enumerate(LUT_PINS):
        bit = pin(cell, name, "x")
        level = int(bit) if bit in CONSTANTS else value(bit)
        index |= level << position
    return lut_table(cell)[index]


def and_gate(cell, phase):
    """(source, inverted) when the LUT4 computes phase & source or
    phase & ~source for every level of its inputs, else None."""
    nets = []
    for name in LUT_PINS:
        bit = pin(cell, name, "x")
        key = bit if bit not in CONSTANTS else None
        if key is not None and key not in nets:
            nets.append(key)
    if phase not in nets:
        return None
    for source, inverted in itertools.product([n for n in nets if is_net(n) and n != phase], (False, True)):
        if all(lut_evaluate(cell, lambda b: levels[nets.index(b)])
               == (levels[nets.index(phase)] & (levels[nets.index(source)] ^ inverted))
               for levels in itertools.product((0, 1), repeat=len(nets))):
            return source, inverted
    return None


def and_init(cell, phase, source, inverted):
    """INIT string giving phase & source (or & ~source) on the LUT's pins."""
    pins = [pin(cell, name, "x") for name in LUT_PINS]
    at_phase, at_source = pins.index(phase), pins.index(source)
    table = [((i >> at_phase) & 1) & (((i >> at_source) & 1) ^ inverted) for i in range(16)]
    return "".join(str(b) for b in reversed(table))


# ---------------------------------------------------------------------------
# structure
# ---------------------------------------------------------------------------

class Edit:
    """The cells the rules touch, as found in the two netlists."""

    def __init__(self, before, after, dcc_name):
        self.before, self.after = before, after
        dcc = before["cells"].get(dcc_name)
        if dcc is None or dcc["type"] != "DCCA":
            raise CheckError("no DCCA named %s before the edit" % dcc_name)
        self.dcc_name = dcc_name
        self.clock, self.phase, self.divided = (pin(dcc, p) for p in ("CLKI", "CE", "CLKO"))
        if not all(is_net(b) for b in (self.clock, self.phase, self.divided)):
            raise CheckError("%s has a constant pin" % dcc_name)

        # the enable must be a flop on the DCC's own clock
        drivers = driven_bits(before)
        driver = drivers.get(self.phase)
        if driver is None or before["cells"][driver[0]]["type"] != "TRELLIS_FF":
            raise CheckError("the enable of %s is not a flip-flop output" % dcc_name)
        self.phase_flop = before["cells"][driver[0]]
        if pin(self.phase_flop, "CLK") != self.clock or ff_parameters(self.phase_flop)["CLKMUX"] != "CLK":
            raise CheckError("the enable flop %s is not on the rising edge of %s's input clock"
                             % (driver[0], dcc_name))

        self.problems = []
        self.flops, self.ebr_ports = [], []
        for name, cell in before["cells"].items():
            if name == dcc_name:
                continue
            pins = sorted(p for p, bits in cell["connections"].items()
                          if self.divided in bits and cell["port_directions"].get(p) != "output")
            if not pins:
                continue
            if cell["type"] == "TRELLIS_FF" and pins == ["CLK"]:
                self.flops.append(name)
            elif cell["type"] == "DP16KD" and set(pins) <= {"CLKA", "CLKB"}:
                self.ebr_ports += [(name, p[-1]) for p in pins]
            else:
                self.problems.append("%s (%s) reads the divided clock on %s, which no rule covers"
                                     % (name, cell["type"], "/".join(pins)))
        for name, port in before["ports"].items():
            if port["direction"] != "input" and self.divided in port["bits"]:
                self.problems.append("port %s carries the divided clock" % name)

        self.gates = {}
        self.compare()

    def compare(self):
        before, after = self.before, self.after
        problem = self.problems.append
        if before["ports"] != after["ports"]:
            problem("top-level ports differ")

        removed = sorted(set(before["cells"]) - set(after["cells"]))
        if removed != [self.dcc_name]:
            problem("cells removed: %s, expected %s alone" % (", ".join(removed[:4]) or "none", self.dcc_name))

        # added cells: AND gates of the phase, on fresh nets
        old_bits = all_bits(before)
        for name in sorted(set(after["cells"]) - set(before["cells"])):
            cell = after["cells"][name]
            gate = and_gate(cell, self.phase) if cell["type"] == "LUT4" else None
            if gate is None:
                problem("%s (%s) added and is not a 2-input AND of the DCC enable" % (name, cell["type"]))
                continue
            output = pin(cell, "Z")
            if not is_net(output) or output in old_bits:
                problem("added %s drives a net that existed before the edit" % name)
            if gate[0] in (self.clock, self.divided):
                problem("added %s reads a clock net" % name)
            if not readers(after, output):
                problem("added %s drives nothing" % name)
            self.check_directions(name, cell)
            self.gates[output] = (name, gate[0], gate[1])

        # nothing left on the divided net
        for reader in readers(after, self.divided):
            problem("the divided clock is still read by %s" % reader)

        # cells in both
        flops, ebr = set(self.flops), {}
        for name, port in self.ebr_ports:
            ebr.setdefault(name, []).append(port)
        for name, old in before["cells"].items():
            new = after["cells"].get(name)
            if new is None or name == self.dcc_name:
                continue
            if old["type"] != new["type"]:
                problem("%s: type %s became %s" % (name, old["type"], new["type"]))
                continue
            old_parameters, new_parameters = parameters(old), parameters(new)
            if name in flops:
                old_parameters, new_parameters = ff_parameters(old), ff_parameters(new)
                changed_pins = self.compare_flop(name, old, new)
                changed_parameters = FF_EDITABLE_PARAMETERS
            elif name in ebr:
                changed_pins = self.compare_ebr(name, old, new, ebr[name])
                changed_parameters = ()
            else:
                changed_pins = changed_parameters = ()
            for key in sorted(set(old["connections"]) | set(new["connections"])):
                if key not in changed_pins and old["connections"].get(key) != new["connections"].get(key):
                    problem("%s: %s changed" % (name, key))
            for key in sorted(set(old_parameters) | set(new_parameters)):
                if key not in changed_parameters and old_parameters.get(key) != new_parameters.get(key):
                    problem("%s: parameter %s changed" % (name, key))

    def check_directions(self, name, cell):
        # nextpnr will not read a netlist with a connected pin that has no direction
        missing = sorted(p for p in cell["connections"] if p not in cell["port_directions"])
        if missing:
            self.problems.append("%s: no port direction for %s" % (name, "/".join(missing)))

    def compare_flop(self, name, old, new):
        self.check_directions(name, new)
        if pin(new, "CLK") != self.clock:
            self.problems.append("%s: was on the divided clock and is not on its input clock" % name)
        for key in ("CE", "LSR"):
            bit = pin(new, key)
            if bit != pin(old, key) and bit != self.phase and bit not in CONSTANTS and bit not in self.gates:
                self.problems.append("%s: %s moved to a net that is neither its own, the DCC enable "
                                     "nor an added gate" % (name, key))
        return FF_EDITABLE_PINS

    def compare_ebr(self, name, old, new, ports):
        self.check_directions(name, new)
        values = parameters(old)
        for port in ports:
            if pin(new, "CLK" + port) != self.clock:
                self.problems.append("%s: port %s is not on the DCC input clock" % (name, port))
            if values.get("CLK%sMUX" % port, "CLK" + port) != "CLK" + port:
                self.problems.append("%s: port %s has an inverted clock" % (name, port))
            # A reset released on the port clock would now be released on
            # core edges the divided clock never had, so only a constant or
            # fully asynchronous reset is accepted.
            reset = pin(old, "RST" + port, "x")
            if reset != "0" and (values.get("RESETMODE") != "ASYNC" or values.get("ASYNC_RESET_RELEASE") != "ASYNC"):
                self.problems.append("%s: port %s has a reset that is synchronous or released on the clock"
                                     % (name, port))
            new_values = parameters(new)
            for key in ("CE" + port, "OCE" + port):
                # the comparison below holds for the plain pin only
                for side, mux in (("before", values.get(key + "MUX", key)), ("after", new_values.get(key + "MUX", key))):
                    if mux != key:
                        self.problems.append("%s: %sMUX is %s %s the edit" % (name, key, mux, side))
                if not self.gated_like(pin(old, key), pin(new, key)):
                    self.problems.append("%s: %s is not the DCC enable AND its old value" % (name, key))
        return [key + port for key in EBR_PORT_PINS for port in ports]

    def gated_like(self, old, new):
        """new equals phase & old for every level of the two nets."""
        if old is None or new is None or old not in CONSTANTS and not is_net(old):
            return False
        for phase_level, old_level in itertools.product((0, 1), repeat=2):
            expected = phase_level & (int(old) if old in CONSTANTS else old_level)

            def value(bit):
                if bit == self.phase:
                    return phase_level
                if bit == old:
                    return old_level
                raise KeyError(bit)
            try:
                if self.level(new, value) != expected:
                    return False
            except KeyError:
                return False
        return True

    def level(self, bit, value):
        if bit in CONSTANTS:
            return int(bit)
        if bit in self.gates:
            cell = self.after["cells"][self.gates[bit][0]]
            return lut_evaluate(cell, lambda b: self.level(b, value))
        return value(bit)


# ---------------------------------------------------------------------------
# proofs
# ---------------------------------------------------------------------------

def verilog_parameters(values):
    return ", ".join('.%s("%s")' % (k, v) for k, v in sorted(values.items()))


class Miter:
    """Old flop behind the DCC model against the new flop and its gates,
    written with inputs named in a fixed order so that equal texts mean
    equal configurations."""

    def __init__(self, edit, name):
        self.edit = edit
        self.inputs = ["clock", "data", "preload"]
        self.nets = {}
        self.body = []
        self.luts = {}
        old, new = edit.before["cells"][name], edit.after["cells"][name]

        # enable flop, every input free
        phase_flop = edit.phase_flop
        phase_pins = {}
        for key in ("LSR", "CE", "DI", "M"):
            bit = pin(phase_flop, key, "0" if key != "CE" else "1")
            if bit in CONSTANTS:
                phase_pins[key] = "1'b" + bit
            else:
                phase_pins[key] = "phase_" + key.lower()
                self.inputs.append(phase_pins[key])
        self.body.append("    TRELLIS_FF #(%s) phase_flop (.CLK(clock), .LSR(%s), .CE(%s), .DI(%s), .M(%s), .Q(phase));"
                         % (verilog_parameters(ff_parameters(phase_flop)), phase_pins["LSR"], phase_pins["CE"],
                            phase_pins["DI"], phase_pins["M"]))
        self.body.append("    DCCA divider (.CLKI(clock), .CE(phase), .CLKO(divided));")

        # old flop on the divided clock
        gold_ce, gold_lsr = self.signal(pin(old, "CE", "1")), self.signal(pin(old, "LSR", "0"))
        self.body.append("    TRELLIS_FF #(%s) gold (.CLK(divided), .LSR(%s), .CE(%s), .DI(data), .M(preload), .Q(gold_q));"
                         % (verilog_parameters(ff_parameters(old)), gold_lsr, gold_ce))

        # new flop with its gates
        gate_clock = self.signal(pin(new, "CLK", "0"))
        gate_ce, gate_lsr = self.signal(pin(new, "CE", "1")), self.signal(pin(new, "LSR", "0"))
        self.body.append("    TRELLIS_FF #(%s) gate (.CLK(%s), .LSR(%s), .CE(%s), .DI(data), .M(preload), .Q(gate_q));"
                         % (verilog_parameters(ff_parameters(new)), gate_clock, gate_lsr, gate_ce))

        self.description = describe(edit, old, new)

    def signal(self, bit):
        edit = self.edit
        if bit in CONSTANTS:
            return "1'b" + bit
        if bit == edit.clock:
            return "clock"
        if bit == edit.phase:
            return "phase"
        if bit in edit.gates:
            if bit not in self.luts:
                cell = edit.after["cells"][edit.gates[bit][0]]
                pins = [self.signal(pin(cell, p, "x")) for p in LUT_PINS]
                wire = "and_%d" % len(self.luts)
                self.luts[bit] = wire
                init = "".join(str(b) for b in reversed(lut_table(cell)))
                self.body.append("    LUT4 #(.INIT(16'b%s)) %s_lut (.A(%s), .B(%s), .C(%s), .D(%s), .Z(%s));"
                                 % (init, wire, *pins, wire))
            return self.luts[bit]
        # any other net, x or z is a free input
        key = bit if is_net(bit) else ("undefined", len(self.nets))
        if key not in self.nets:
            self.nets[key] = "net_%d" % len(self.nets)
            self.inputs.append(self.nets[key])
        return self.nets[key]

    def verilog(self):
        wires = ["phase", "divided", "gold_q", "gate_q"] + list(self.luts.values())
        return ("module miter (input %s);\n    wire %s;\n\n%s\n\n    always @* assert (gold_q == gate_q);\n"
                "endmodule\n" % (", ".join(self.inputs), ", ".join(wires), "\n".join(self.body)))


def kind(bit):
    if bit is None:
        return "open"
    return "net" if is_net(bit) else bit


def describe(edit, old, new):
    old_values, new_values = ff_parameters(old), ff_parameters(new)

    def new_source(key, default):
        bit = pin(new, key, default)
        if bit == edit.phase:
            return "phase"
        if bit in edit.gates:
            _, source, inverted = edit.gates[bit]
            role = {pin(old, "CE"): "ce", pin(old, "LSR"): "lsr"}.get(source, "other")
            return "phase&%s%s" % ("~" if inverted else "", role)
        if bit == pin(old, key):
            return "same"
        return kind(bit)

    changes = []
    for key in FF_EDITABLE_PARAMETERS:
        if old_values[key] != new_values[key]:
            changes.append("%s %s>%s" % (key, old_values[key], new_values[key]))
    fields = ["CEMUX %s" % old_values["CEMUX"], "CE %s>%s" % (kind(pin(old, "CE")), new_source("CE", "1")),
              "SRMODE %s" % old_values["SRMODE"], "LSRMUX %s" % old_values["LSRMUX"],
              "LSR %s>%s" % (kind(pin(old, "LSR")), new_source("LSR", "0")),
              "REGSET %s" % old_values["REGSET"], "GSR %s" % old_values["GSR"]]
    if old_values["LSRMODE"] != "LSR" or old_values["CLKMUX"] != "CLK":
        fields += ["LSRMODE %s" % old_values["LSRMODE"], "CLKMUX %s" % old_values["CLKMUX"]]
    return ", ".join(fields + changes)


def prove(miter_text, folder, share):
    # clk2fflogic (sby multiclock) puts the gated clock and the DCC latch on
    # one global step, and PDR finds its own invariant where k-induction
    # need not close, since a stopped clock lets an unreachable state last
    # any number of steps.
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "miter.v").write_text(miter_text)
    models = share / "ecp5" / "cells_sim.v"
    (folder / "proof.sby").write_text(
        "[options]\nmode prove\nmulticlock on\ntimeout %d\n\n[engines]\nabc pdr\n\n[script]\n"
        "read_verilog -DNO_INCLUDES -I%s %s\nread_verilog -sv %s\nread_verilog -formal %s\nprep -top miter\n"
        % (PROOF_TIMEOUT, models.parent, models, DCC_MODEL, (folder / "miter.v").resolve()))
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=PROOF_TIMEOUT + 60)
    except subprocess.TimeoutExpired:
        return "NOT PROVED, undecided (timeout)"
    (folder / "sby.log").write_text(result.stdout + result.stderr)

    # a miter that lost its assertion would pass
    try:
        asserts = len(json.load(open(folder / "proof" / "model" / "design_aiger.ywa"))["asserts"])
    except (OSError, ValueError, KeyError, TypeError):
        asserts = 0
    if asserts != 1:
        return "NOT PROVED, %d assertions in the model" % asserts
    if result.returncode == 0 and "DONE (PASS" in result.stdout:
        return "proved"
    if "DONE (FAIL" in result.stdout:
        return "NOT PROVED, counterexample"
    return "NOT PROVED, undecided (sby status %d)" % result.returncode


# ---------------------------------------------------------------------------
# check
# ---------------------------------------------------------------------------

def check(args):
    try:
        for path in (args.before, args.after, DCC_MODEL):
            if not os.path.isfile(path):
                raise CheckError("%s not found" % path)
        share = pathlib.Path(args.yosys_share)
        if not (share / "ecp5" / "cells_sim.v").is_file():
            raise CheckError("%s not found" % (share / "ecp5" / "cells_sim.v"))
        for tool in ("sby", "yosys", "yosys-abc"):
            if shutil.which(tool) is None:
                raise CheckError("%s not on the PATH" % tool)
        _, before = load(args.before)
        _, after = load(args.after)
        edit = Edit(before, after, args.dcc)
        classes = {}
        for name in sorted(edit.flops):
            miter = Miter(edit, name)
            classes.setdefault(miter.verilog(), [miter.description, []])[1].append(name)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("clock_enable_check: FAIL: %s" % describe_error(error))
        return 1

    for problem in edit.problems[:20]:
        print("clock_enable_check: structure: %s" % problem)
    if len(edit.problems) > 20:
        print("clock_enable_check: structure: %d more" % (len(edit.problems) - 20))

    # proofs
    work = pathlib.Path(args.work)
    ordered = sorted(classes.items(), key=lambda c: (-len(c[1][1]), c[1][1][0]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda number: prove(ordered[number][0], work / ("class_%d" % number), share),
                                range(len(ordered))))
    unproved = 0
    for number, ((_, (description, names)), result) in enumerate(zip(ordered, results)):
        unproved += result != "proved"
        print("clock_enable_check: class %2d %5d flip-flops (%s, e.g. %s): %s%s"
              % (number, len(names), description, names[0][:48], result,
                 "" if result == "proved" else ", see %s" % (work / ("class_%d" % number))))

    ebr_cells = len({name for name, _ in edit.ebr_ports})
    print("clock_enable_check: %d EBR ports (%d DP16KD) on the divided clock: clock, CE and OCE checked "
          "structurally only, not proved" % (len(edit.ebr_ports), ebr_cells))
    print("clock_enable_check: %d cells compared, %s removed, %d AND gates added, %d flip-flops in %d "
          "classes, %d proved" % (len(after["cells"]), args.dcc, len(edit.gates), len(edit.flops),
                                  len(classes), len(classes) - unproved))
    reasons = []
    if edit.problems:
        reasons.append("%d structural differences" % len(edit.problems))
    if unproved:
        reasons.append("%d classes not proved" % unproved)
    if not edit.flops and not edit.ebr_ports:
        reasons.append("nothing was on the divided clock")
    if reasons:
        print("clock_enable_check: FAIL: %s" % ", ".join(reasons))
        return 1
    print("clock_enable_check: PASS")
    return 0


# ---------------------------------------------------------------------------
# planted wrong edits
# ---------------------------------------------------------------------------

def plant(args):
    _, before = load(args.before)
    design, after = load(args.after)
    edit = Edit(before, after, args.dcc)
    if edit.problems:
        raise CheckError("the edited netlist already differs: %s" % edit.problems[0])
    cells = after["cells"]
    old_cells = before["cells"]

    def flops(condition):
        found = [n for n in sorted(edit.flops) if condition(ff_parameters(old_cells[n]), old_cells[n], cells[n])]
        if not found:
            raise CheckError("no converted flip-flop fits the %s fault" % args.fault)
        return found[0]

    if args.fault == "polarity":
        # an AND-NOT gate of an inverted enable turned into a plain AND
        found = [(n, s) for _, (n, s, inverted) in sorted(edit.gates.items()) if inverted]
        if not found:
            raise CheckError("no AND-NOT gate to plant on")
        name, source = found[0]
        cells[name]["parameters"]["INIT"] = and_init(cells[name], edit.phase, source, False)
    elif args.fault == "ungated-reset":
        # a synchronous reset put back on its old net without the phase
        name = flops(lambda p, old, new: p["SRMODE"] != "ASYNC" and is_net(pin(old, "LSR"))
                     and pin(new, "LSR") != pin(old, "LSR"))
        cells[name]["connections"]["LSR"] = list(old_cells[name]["connections"]["LSR"])
        cells[name]["parameters"]["LSRMUX"] = old_cells[name]["parameters"].get("LSRMUX", "LSR")
    elif args.fault == "clock":
        # one flop on another DCC's output, or left on the divided net
        name = flops(lambda p, old, new: True)
        others = sorted(pin(c, "CLKO") for c in cells.values()
                        if c["type"] == "DCCA" and is_net(pin(c, "CLKO")) and pin(c, "CLKO") != edit.clock)
        cells[name]["connections"]["CLK"] = [others[0] if others else edit.divided]
    elif args.fault == "enable":
        # a formerly free-running flop made always enabled on the core clock
        name = flops(lambda p, old, new: p["CEMUX"] == "1")
        cells[name]["parameters"]["CEMUX"] = "1"
    elif args.fault == "ebr":
        # an EBR port on the core clock with its old, ungated enable
        if not edit.ebr_ports:
            raise CheckError("no EBR port on the divided clock")
        name, port = sorted(edit.ebr_ports)[0]
        cells[name]["connections"]["CE" + port] = list(old_cells[name]["connections"]["CE" + port])
    elif args.fault == "ebr-mux":
        # an EBR port whose gated enable is inverted by its mux
        if not edit.ebr_ports:
            raise CheckError("no EBR port on the divided clock")
        name, port = sorted(edit.ebr_ports)[0]
        cells[name]["parameters"]["CE%sMUX" % port] = "INV"
    json.dump(design, open(args.out, "w"))
    print("clock_enable_check: %s fault planted at %s in %s" % (args.fault, name, args.out))
    return 0


def plant_input(args):
    """A netlist before the edit with a distributed RAM written on the divided clock."""
    design, before = load(args.before)
    dcc = before["cells"].get(args.dcc)
    if dcc is None:
        raise CheckError("no DCCA named %s" % args.dcc)
    rams = sorted(n for n, c in before["cells"].items() if c["type"] == "TRELLIS_DPR16X4")
    if not rams:
        raise CheckError("no distributed RAM to plant on")
    before["cells"][rams[0]]["connections"]["WCK"] = [pin(dcc, "CLKO")]
    json.dump(design, open(args.out, "w"))
    print("clock_enable_check: %s written on the divided clock in %s" % (rams[0], args.out))
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("check", help="prove the clock-enable edit")
    p.add_argument("before", help="netlist before the edit")
    p.add_argument("after", help="the same netlist after the edit")
    p.add_argument("--work", required=True, help="folder for the proofs")
    p.add_argument("--yosys-share", required=True, help="yosys share folder")
    p.add_argument("--dcc", default=DEFAULT_DCC, help="DCCA cell of the divided clock")
    p.add_argument("--jobs", type=int, choices=range(1, 9), default=2, help="proofs run at once")
    p.set_defaults(handler=check)
    p = sub.add_parser("plant", help="write an edited netlist with one wrong edit")
    p.add_argument("before")
    p.add_argument("after")
    p.add_argument("out")
    p.add_argument("--dcc", default=DEFAULT_DCC)
    p.add_argument("--fault", required=True, choices=("polarity", "ungated-reset", "clock", "enable", "ebr", "ebr-mux"))
    p.set_defaults(handler=plant)
    p = sub.add_parser("plant-input", help="write a netlist that the edit must refuse")
    p.add_argument("before")
    p.add_argument("out")
    p.add_argument("--dcc", default=DEFAULT_DCC)
    p.set_defaults(handler=plant_input)
    args = parser.parse_args()
    try:
        return args.handler(args)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("clock_enable_check: FAIL: %s" % describe_error(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
