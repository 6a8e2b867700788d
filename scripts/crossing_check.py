#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_check.py : asynchronous crossings bounded from routed delays
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from clock_bounds import read_budget, CheckError as BudgetError  # noqa: E402

UNCLOCKED = "<async>"


class CheckError(Exception):
    pass


# ============================================================================
# cell timing
# ============================================================================

def timing_database(path, grade):
    if path is None:
        tool = shutil.which("ecppack") or shutil.which("nextpnr-ecp5")
        if tool is None:
            raise CheckError("neither ecppack nor nextpnr-ecp5 on PATH, give --timing-db")
        path = os.path.join(os.path.dirname(os.path.realpath(tool)), "..", "share", "trellis", "database")
    cells = os.path.join(path, "ECP5", "timing", "speed_%s" % grade, "cells.json")
    if not os.path.isfile(cells):
        raise CheckError("no Trellis timing database at %s" % cells)
    return json.load(open(cells))


class CellTiming:
    """Slowest corner of each Trellis figure, in ns, as nextpnr-ecp5 reads them."""

    def __init__(self, database, budget):
        self.paths = {}
        self.setups = {}
        for kind, entries in database.items():
            for entry in entries:
                if entry["type"] == "IOPath":
                    key = (kind, entry["from_pin"], entry["to_pin"])
                    value = max(entry["rising"] + entry["falling"]) / 1000.0
                    self.paths[key] = max(value, self.paths.get(key, 0.0))
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    key = (kind, entry["clock"][1], entry["pin"])
                    self.setups[key] = max(max(entry["setup"]) / 1000.0, self.setups.get(key, 0.0))
        self.budget = budget

    def path(self, kind, *pairs):
        values = [self.paths[(kind, a, b)] for a, b in pairs if (kind, a, b) in self.paths]
        if not values:
            raise CheckError("no delay %s in the timing database for %s" % (pairs, kind))
        return max(values)

    def setup(self, kind, clock, *pins):
        values = [self.setups[(kind, clock, p)] for p in pins if (kind, clock, p) in self.setups]
        return max(values + [self.budget["ff_setup"]])


# nextpnr-ecp5 gives the I/O logic fixed figures rather than database ones
IO_CLOCK_TO_Q = 0.5
IO_SETUP = 0.1

SLICE_INPUTS = ("A", "B", "C", "D")
CLOCK_CONTROL = {"ECLKSYNCB": ("STOP",), "CLKDIVF": ("RST", "ALIGNWD"), "ECLKBRIDGECS": ("SEL",)}
CLOCK_ONLY = ("TRELLIS_ECLKBUF",)


class Model:
    """How the pins of one cell take part in timing.

    sinks:     input pin -> (clock pin, 'data' or 'async', setup ns)
    sources:   output pin -> (clock pin, clock to output ns)
    arcs:      input pin -> [(output pin, delay ns)]
    control:   input pins that start or stop a clock
    unclocked: outputs driven from a pin or a PLL lock
    """

    def __init__(self):
        self.sinks = {}
        self.sources = {}
        self.arcs = {}
        self.control = set()
        self.unclocked = set()


def number(value):
    """A parameter as nextpnr prints it: 32 binary digits, or decimal."""
    return int(value, 2) if len(value) == 32 and set(value) <= set("01") else int(value)


def slice_arcs(timing, model, mode):
    if mode == "CCU2":
        for pin in SLICE_INPUTS:
            model.arcs[pin] = [("F", timing.path("SCCU2C", (pin + "0", "F0"), (pin + "1", "F1"))),
                               ("FCO", timing.path("SCCU2C", (pin + "0", "FCO"), (pin + "1", "FCO")))]
        model.arcs["FCI"] = [("F", timing.path("SCCU2C", ("FCI", "F0"), ("FCI", "F1"))),
                             ("FCO", timing.path("SCCU2C", ("FCI", "FCO")))]
    elif mode == "DPRAM":
        read = timing.path("SDPRAME", *[("RAD%d" % i, f) for i in range(4) for f in ("F0", "F1")])
        for pin in SLICE_INPUTS:
            model.arcs[pin] = [("F", read)]
        model.sources["F"] = ("WCK", timing.path("SDPRAME", ("WCK", "F0"), ("WCK", "F1")))
        model.sinks["WD"] = ("WCK", "data", timing.setup("SDPRAME", "WCK", "WD0", "WD1"))
        model.sinks["WRE"] = ("WCK", "data", timing.setup("SDPRAME", "WCK", "WRE"))
        for i in range(4):
            model.sinks["WAD%d" % i] = ("WCK", "data", timing.setup("SDPRAME", "WCK", "WAD%d" % i))
    elif mode in ("LOGIC", "RAMW_BLOCK"):
        for pin in SLICE_INPUTS:
            model.arcs[pin] = [("F", timing.path("SLOGICB", (pin + "0", "F0"), (pin + "1", "F1")))]
    else:
        raise CheckError("TRELLIS_COMB mode %s not handled" % mode)


def build_model(timing, kind, params, connected):
    model = Model()
    if kind == "TRELLIS_COMB":
        slice_arcs(timing, model, params.get("MODE", "LOGIC"))
    elif kind == "TRELLIS_RAMW":
        for (cell_kind, source, sink), value in timing.paths.items():
            if cell_kind == "SRAMWB":
                model.arcs.setdefault(source, []).append((sink, value))
    elif kind == "TRELLIS_FF":
        if params.get("CLKMUX", "CLK") != "CLK":
            raise CheckError("flip-flop clock mux %s not handled" % params.get("CLKMUX"))
        clock_to_q = max(timing.path("SLOGICB", ("CLK", "Q0"), ("CLK", "Q1")), timing.budget["tcq_max"])
        model.sources["Q"] = ("CLK", clock_to_q)
        model.sinks["DI"] = ("CLK", "data", timing.setup("SLOGICB", "CLK", "DI0", "DI1"))
        model.sinks["M"] = ("CLK", "data", timing.setup("SLOGICB", "CLK", "M0", "M1"))
        model.sinks["CE"] = ("CLK", "data", timing.setup("SLOGICB", "CLK", "CE"))
        # nextpnr's own default for SRMODE is the synchronous reset
        reset = "async" if params.get("SRMODE", "LSR_OVER_CE") == "ASYNC" else "data"
        model.sinks["LSR"] = ("CLK", reset, timing.setup("SLOGICB", "CLK", "LSR"))
    elif kind == "DP16KD":
        regs = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (params.get("REGMODE_A", "NOREG"), params.get("REGMODE_B", "NOREG"))
        # yosys writes a 36-bit memory on port A and reads it on port B, with
        # the data spread over the DI and DO pins of both ports.
        wide_write = number(params.get("DATA_WIDTH_A", "0")) == 36
        wide_read = number(params.get("DATA_WIDTH_B", "0")) == 36
        for pin in connected:
            letter = pin.rstrip("0123456789")[-1]
            if pin in ("CLKA", "CLKB") or letter not in "AB":
                continue
            if pin.startswith("DI") and wide_write:
                letter = "A"
            elif pin.startswith("DO") and wide_read:
                letter = "B"
            clock = "CLK" + letter
            if pin.startswith("DO"):
                model.sources[pin] = (clock, timing.path(regs, *[(clock, "DO%s%d" % (side, i))
                                                                  for side in "AB" for i in range(18)]))
            elif pin.startswith("RST"):
                reset = "async" if params.get("RESETMODE", "SYNC") == "ASYNC" else "data"
                model.sinks[pin] = (clock, reset, timing.setup(regs, clock, pin))
            else:
                twin = pin[:2] + letter + pin[3:] if pin.startswith("DI") else pin
                model.sinks[pin] = (clock, "data", timing.setup(regs, clock, pin, twin))
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        for pin, direction in connected.items():
            if pin in ("CLK", "ECLK"):
                continue
            if pin in ("PADDI", "DI"):
                continue
            if pin == "INDD":
                model.unclocked.add(pin)
            elif pin == "IOLDO" or pin == "IOLTO":
                continue
            elif direction == "out":
                model.sources[pin] = ("CLK", IO_CLOCK_TO_Q)
            elif pin == "LSR":
                asynchronous = kind == "IOLOGIC" or params.get("SRMODE", "LSR_OVER_CE") == "ASYNC"
                model.sinks[pin] = ("CLK", "async" if asynchronous else "data", IO_SETUP)
            else:
                model.sinks[pin] = ("CLK", "data", IO_SETUP)
    elif kind == "MULT18X18D":
        if any(pin.startswith("CLK") for pin in connected):
            raise CheckError("registered MULT18X18D not handled")
        delay = max(v for (k, _, _), v in timing.paths.items() if k == "MULT18X18D:REGS=NONE")
        outputs = [pin for pin, direction in connected.items() if direction == "out"]
        for pin, direction in connected.items():
            if direction == "in":
                model.arcs[pin] = [(out, delay) for out in outputs]
    elif kind == "DCCA":
        # the DCC delay is assumed, nextpnr has none
        model.arcs["CLKI"] = [("CLKO", timing.budget["dcc_max"])]
    elif kind == "TRELLIS_IO":
        model.unclocked.add("O")
    elif kind == "EHXPLLL":
        model.unclocked.add("LOCK")
    elif kind in CLOCK_CONTROL:
        model.control.update(CLOCK_CONTROL[kind])
    elif kind in CLOCK_ONLY:
        pass
    else:
        raise CheckError("cell type %s not handled" % kind)
    return model


# ============================================================================
# routed graph
# ============================================================================

class Graph:
    def __init__(self, probe, timing):
        self.cells = probe["cells"]
        self.driver = {}
        self.users = {}
        self.pins = {name: {} for name in self.cells}
        for name, cell, port, users in probe["nets"]:
            self.driver[name] = (cell, port)
            self.users[name] = users
            self.pins[cell][port] = ("out", name, None)
            for user, pin, delay in users:
                self.pins[user][pin] = ("in", name, delay)
        self.unrouted = set(probe.get("unrouted", []))
        self.models = {}
        cache = {}
        for name, record in self.cells.items():
            kind, params = record[0], record[1]
            connected = {pin: entry[0] for pin, entry in self.pins[name].items()}
            key = (kind, json.dumps(params, sort_keys=True), tuple(sorted(connected.items())))
            if key not in cache:
                try:
                    cache[key] = build_model(timing, kind, params, connected)
                except CheckError as error:
                    raise CheckError("%s (%s)" % (error, name))
            self.models[name] = cache[key]
        self.tokens = {}

    def net_on(self, cell, pin):
        entry = self.pins[cell].get(pin)
        return entry[1] if entry else None

    def domain(self, net):
        """Clock net back through any DCC chain to the net that feeds it."""
        seen = set()
        while net not in seen:
            seen.add(net)
            cell, port = self.driver.get(net, (None, None))
            if cell is None or self.cells[cell][0] != "DCCA" or port != "CLKO":
                return net
            upstream = self.net_on(cell, "CLKI")
            if upstream is None:
                return net
            net = upstream
        raise CheckError("clock net %s loops through DCCs" % net)

    def clock_domain(self, cell, clock_pin):
        net = self.net_on(cell, clock_pin)
        return self.domain(net) if net else None

    def source_domain(self, cell, port):
        model = self.models[cell]
        if port in model.sources:
            return self.clock_domain(cell, model.sources[port][0])
        if port in model.unclocked:
            return UNCLOCKED
        return None

    # ---- domains reaching each net, forward through the logic --------------

    def spread_domains(self):
        tokens = self.tokens
        work = []
        for cell, model in self.models.items():
            for port in list(model.sources) + list(model.unclocked):
                net = self.net_on(cell, port)
                domain = self.source_domain(cell, port)
                if net is None or domain is None:
                    continue
                if domain not in tokens.setdefault(net, set()):
                    tokens[net].add(domain)
                    work.append(net)
        while work:
            net = work.pop()
            here = tokens[net]
            for cell, pin, _ in self.users.get(net, ()):
                for out, _ in self.models[cell].arcs.get(pin, ()):
                    target = self.net_on(cell, out)
                    if target is None:
                        continue
                    there = tokens.setdefault(target, set())
                    if not here <= there:
                        there |= here
                        work.append(target)

    # ---- sinks that another domain reaches ----------------------------------

    def crossing_sinks(self):
        found = []
        for cell, model in self.models.items():
            pins = self.pins[cell]
            for pin, (clock_pin, kind, setup) in model.sinks.items():
                entry = pins.get(pin)
                if entry is None or entry[0] != "in":
                    continue
                domain = self.clock_domain(cell, clock_pin)
                if domain is None:
                    continue
                reaching = self.tokens.get(entry[1], set())
                foreign = reaching - {domain} if kind == "async" else reaching - {domain, UNCLOCKED}
                if foreign:
                    found.append((cell, pin, domain, kind, setup, foreign))
            for pin in model.control:
                entry = pins.get(pin)
                if entry is None or entry[0] != "in":
                    continue
                reaching = self.tokens.get(entry[1], set())
                if reaching:
                    found.append((cell, pin, None, "control", 0.0, set(reaching)))
        return found

    # ---- arrival at a net from each source, back through the logic ----------

    def arrivals(self, net, memo):
        """{(cell, port): [latest, earliest, net it came through]}"""
        if net in memo:
            return memo[net]
        memo[net] = {}
        result = {}
        cell, port = self.driver[net]
        model = self.models[cell]
        if port in model.sources:
            delay = model.sources[port][1]
            result[(cell, port)] = [delay, delay, None]
        elif port in model.unclocked:
            result[(cell, port)] = [0.0, 0.0, None]
        for pin, arcs in model.arcs.items():
            for out, cell_delay in arcs:
                if out != port:
                    continue
                entry = self.pins[cell].get(pin)
                if entry is None or entry[0] != "in":
                    continue
                upstream = entry[1]
                if upstream in self.unrouted:
                    raise CheckError("net %s on a crossing path is not routed" % upstream)
                for source, (late, early, _) in self.arrivals(upstream, memo).items():
                    add = entry[2] + cell_delay
                    have = result.get(source)
                    if have is None:
                        result[source] = [late + add, early + add, upstream]
                    else:
                        if late + add > have[0]:
                            have[0], have[2] = late + add, upstream
                        have[1] = min(have[1], early + add)
        memo[net] = result
        return result

    def path_cells(self, net, source, memo):
        cells = []
        while net is not None:
            cells.append(self.driver[net][0])
            net = memo[net][source][2]
        return list(reversed(cells))

    def outputs(self, cell):
        return [entry[1] for entry in self.pins[cell].values() if entry[0] == "out"]


# ---- names the table matches against --------------------------------------

SYNC_RTL = re.compile(r"(^|/)cell_sync\.sv:")
RSTSYNC_RTL = re.compile(r"(^|/)cell_rstsync\.sv:")
STAGE_NET = re.compile(r"^(.+)\.stage(\[\d+\])?$")


def synchronizer(graph, cell):
    """('sync' or 'rstsync', instance) for a synchronizer flop, else None."""
    rtl = graph.cells[cell][3] or ""
    if SYNC_RTL.search(rtl):
        kind = "sync"
    elif RSTSYNC_RTL.search(rtl):
        kind = "rstsync"
    else:
        return None
    # the first stage drives <instance>.stage, the second stage is fed by it
    for pin in ("Q", "DI", "M"):
        net = graph.net_on(cell, pin)
        match = STAGE_NET.match(net or "")
        if match:
            return kind, match.group(1)
    raise CheckError("synchronizer flop %s has no <instance>.stage net" % cell)


def sink_names(graph, cell):
    found = synchronizer(graph, cell)
    if found:
        return ["%s:%s" % found]
    names = ["register", cell] + graph.outputs(cell)
    if graph.cells[cell][3]:
        names.append("rtl:" + graph.cells[cell][3])
    return names


def source_names(graph, cell, port):
    names = [cell, graph.net_on(cell, port)]
    found = synchronizer(graph, cell) if graph.cells[cell][0] == "TRELLIS_FF" else None
    if found:
        names.append("%s:%s" % found)
    if graph.cells[cell][3]:
        names.append("rtl:" + graph.cells[cell][3])
    return names


GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|TRELLIS_IO|CCU2C|MULT18X18D|DP16KD)_|\$")


def label(graph, cell, port):
    """A name for reports: the flop's RTL name where synthesis kept one."""
    kind = graph.cells[cell][0]
    if kind == "TRELLIS_IO":
        return "pin " + cell.split("$")[0]
    if kind == "EHXPLLL":
        return "%s.%s" % (cell, port)
    if kind == "TRELLIS_FF":
        found = synchronizer(graph, cell)
        if found:
            first = STAGE_NET.match(graph.net_on(cell, "Q") or "")
            return "%s.%s" % (found[1], "stage" if first else "rst_n" if found[0] == "rstsync" else "q")
    net = graph.net_on(cell, port) if port else None
    for name in (net, cell):
        if name and not GENERATED.search(name):
            return name
    rtl = graph.cells[cell][3]
    if rtl:
        return "register at %s:%s" % (os.path.basename(rtl.split(":")[0]), rtl.split(":")[1].split(".")[0])
    return net or cell


def find_crossings(graph):
    graph.spread_domains()
    memo = {}
    crossings = []
    for cell, pin, domain, kind, setup, foreign in graph.crossing_sinks():
        net, route = graph.pins[cell][pin][1], graph.pins[cell][pin][2]
        if net in graph.unrouted:
            raise CheckError("net %s into %s.%s is not routed" % (net, cell, pin))
        sink_clock = graph.net_on(cell, graph.models[cell].sinks[pin][0]) if kind != "control" else None
        for source, (late, early, _) in graph.arrivals(net, memo).items():
            source_domain = graph.source_domain(*source)
            if source_domain not in foreign:
                continue
            model = graph.models[source[0]]
            source_clock = graph.net_on(source[0], model.sources[source[1]][0]) if source[1] in model.sources else None
            crossings.append({
                "source": source[0], "source_port": source[1], "source_domain": source_domain,
                "source_clock": source_clock, "source_names": source_names(graph, *source),
                "sink": cell, "sink_port": pin, "sink_domain": domain, "sink_clock": sink_clock,
                "sink_names": sink_names(graph, cell), "kind": kind,
                "source_label": label(graph, *source), "sink_label": label(graph, cell, "Q"), "setup": setup, "net": net,
                "latest": late + route, "earliest": early + route,
                "path": graph.path_cells(net, source, memo) + [cell],
            })
    return crossings


# ============================================================================
# crossing table
# ============================================================================

KINDS = ("gray", "level", "held", "memory", "reset")


def glob(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


class Rule:
    def __init__(self, number, fields, line):
        if len(fields) != 8:
            raise CheckError("table line %d: 8 fields expected, %d found" % (line, len(fields)))
        row, kind, source_domain, sink_domain, source, sink, lead, cycles = fields
        if kind not in KINDS:
            raise CheckError("table line %d: kind %s unknown" % (line, kind))
        if source == "*" and sink == "*":
            raise CheckError("table line %d: a rule must name its source or its sink" % line)
        if (kind in ("held", "memory")) != (lead != "-" and cycles != "-"):
            raise CheckError("table line %d: lead and cycles go with held fields and memories only" % line)
        self.number = number
        self.row = int(row)
        self.kind = kind
        self.text = "%s %s -> %s" % (kind, source if source != "*" else "", sink if sink != "*" else "")
        self.source_domain, self.sink_domain = glob(source_domain), glob(sink_domain)
        self.source, self.sink = glob(source), glob(sink)
        if sink in ("*", "register"):
            self.label = "from " + re.sub(r"^rtl:(.*/)?(.*?)(\.\*)?$", r"\2", source)
        else:
            self.label = sink
        self.lead = int(lead) if lead != "-" else None
        self.cycles = int(cycles) if cycles != "-" else None

    def matches(self, crossing):
        if (crossing["kind"] == "data") == (self.kind == "reset"):
            return False
        if not self.source_domain.match(crossing["source_domain"] or "-"):
            return False
        if not self.sink_domain.match(crossing["sink_domain"] or "-"):
            return False
        return (any(self.source.match(n) for n in crossing["source_names"] if n)
                and any(self.sink.match(n) for n in crossing["sink_names"] if n))


def read_table(path):
    rows, rules = {}, []
    for line, text in enumerate(open(path), 1):
        text = text.split("#", 1)[0].strip()
        if not text:
            continue
        word, rest = (text.split(None, 1) + [""])[:2]
        if word == "row":
            number, rest = rest.split(None, 1)
            cells = [c.strip() for c in rest.split("|")]
            if len(cells) != 3:
                raise CheckError("table line %d: a row has from | to | crossing" % line)
            rows[int(number)] = cells
        elif word == "rule":
            rules.append(Rule(len(rules) + 1, rest.split(), line))
        else:
            raise CheckError("table line %d: %s is neither row nor rule" % (line, word))
    for rule in rules:
        if rule.row not in rows:
            raise CheckError("rule %d names row %d, which the table lacks" % (rule.number, rule.row))
    for number in rows:
        if not any(rule.row == number for rule in rules):
            raise CheckError("row %d has no rule" % number)
    return rows, rules


def spec_rows(path):
    """From, To and Crossing of each row of the specification's Crossings table."""
    lines = open(path).read().split("\n")
    for index in range(len(lines) - 1):
        if lines[index] == "Crossings" and set(lines[index + 1]) == {"-"}:
            break
    else:
        raise CheckError("%s has no section Crossings" % path)
    borders = [i for i in range(index, len(lines)) if re.match(r"^=+( +=+)+$", lines[i])]
    if len(borders) < 3:
        raise CheckError("the Crossings section of %s has no table" % path)
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for text in lines[borders[1] + 1:borders[2]]:
        cells = [text[a:b if k < len(spans) - 1 else None].strip() for k, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append(cells[:3])
        elif rows:
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells[:3])]
    return rows


def same_rows(table_rows, specified):
    squash = lambda cells: [" ".join(c.split()) for c in cells]
    problems = []
    if len(table_rows) != len(specified):
        problems.append("the table has %d rows, the specification %d" % (len(table_rows), len(specified)))
    for number, cells in enumerate(specified, 1):
        if number in table_rows and squash(table_rows[number]) != squash(cells):
            problems.append("row %d differs from the specification: %s" % (number, " | ".join(cells)))
    return problems


# ============================================================================
# verdict
# ============================================================================

def clock_periods(report):
    periods = {}
    for net, figures in report.get("fmax", {}).items():
        if figures.get("constraint"):
            periods[net] = 1000.0 / figures["constraint"]
    if not periods:
        raise CheckError("the report has no clock constraints")
    return periods


def period_of(periods, domain):
    for name in ("$glbnet$" + domain, domain):
        if name in periods:
            return periods[name]
    raise CheckError("no clock constraint for domain %s in the report" % domain)


def bound_of(rule, crossing, periods):
    if rule.kind == "reset":
        return None
    capture = period_of(periods, crossing["sink_domain"])
    launch = period_of(periods, crossing["source_domain"])
    setup = crossing["setup"]
    if rule.kind == "gray":
        return min(launch, capture) - setup
    if rule.kind == "level":
        return capture - setup
    return rule.lead * launch + rule.cycles * capture - setup


def nextpnr_arrivals(report):
    """(net, launch event) -> {(cell, port): [latest arrival, ...]} from --detailed-timing-report."""
    index = {}
    for entry in report.get("detailed_net_timings", ()):
        ends = index.setdefault((entry["net"], entry["event"]), {})
        for end in entry["endpoints"]:
            ends.setdefault((end["cell"], end["port"]), []).append(float(end["delay"][1]))
    return index


def compare_with_nextpnr(crossings, index):
    """Largest amount by which nextpnr's arrival exceeds ours, over the endpoints it times once.

    nextpnr lists an endpoint once for each launch domain that reaches it but
    labels every copy with the net's first domain, so an endpoint listed
    more than once cannot be compared.
    """
    ours = {}
    for crossing in crossings:
        if crossing["source_clock"] is None:
            continue
        key = (crossing["net"], "posedge " + crossing["source_clock"], crossing["sink"], crossing["sink_port"])
        ours[key] = max(ours.get(key, 0.0), crossing["latest"])
    compared, worst = 0, (0.0, None)
    for (net, event, cell, port), latest in ours.items():
        theirs = index.get((net, event), {}).get((cell, port), [])
        if len(theirs) != 1:
            continue
        compared += 1
        if theirs[0] - latest > worst[0]:
            worst = (theirs[0] - latest, "%s.%s from %s" % (cell, port, event.split(" ", 1)[1]))
    return len(ours), compared, worst


def instance_of(crossing):
    for name in crossing["sink_names"]:
        if name.startswith(("sync:", "rstsync:")):
            return name.split(":", 1)[1]
    return crossing["sink_label"]


def judge(crossings, rows, rules, periods, out):
    failures = []
    matched = {rule.number: [] for rule in rules}
    unlisted, ambiguous = [], []
    for crossing in crossings:
        hits = [rule for rule in rules if rule.matches(crossing)]
        if not hits:
            unlisted.append(crossing)
        elif len(hits) > 1:
            ambiguous.append((crossing, hits))
        else:
            matched[hits[0].number].append(crossing)

    out.append("%-4s %-48s %-7s %6s %8s %8s %8s  %s" % (
        "row", "crossing and check", "kind", "paths", "worst", "bound", "slack", "result"))
    resets = []
    for number in sorted(rows):
        source, sink, how = rows[number]
        out.append("%-4d %s -> %s (%s)" % (number, source, sink, how))
        for rule in [r for r in rules if r.row == number]:
            arcs = matched[rule.number]
            label = re.sub(r"^(sync|rstsync):", "", rule.label)
            if len(label) > 46:
                label = "..." + label[-43:]
            if not arcs:
                out.append("     %-46s %-7s %6d %8s %8s %8s  NO PATH" % (label, rule.kind, 0, "-", "-", "-"))
                failures.append("rule %d of row %d (%s) matches no path" % (rule.number, number, rule.label))
                continue
            if rule.kind == "reset":
                latest = max(a["latest"] for a in arcs)
                out.append("     %-46s %-7s %6d %8.3f %8s %8s  listed" % (label, rule.kind, len(arcs), latest, "none", "-"))
                resets.extend((number, a) for a in arcs)
                continue
            checked = [(bound_of(rule, a, periods) - a["latest"], a) for a in arcs]
            slack, worst = min(checked, key=lambda item: item[0])
            ok = slack >= 0
            out.append("     %-46s %-7s %6d %8.3f %8.3f %8.3f  %s" % (
                label, rule.kind, len(arcs), worst["latest"], bound_of(rule, worst, periods), slack,
                "met" if ok else "MISSED"))
            if not ok:
                failures.append("row %d, %s: %s -> %s %.3f ns over its bound" % (
                    number, rule.kind, worst["source_label"], instance_of(worst), -slack))
                for spare, arc in sorted(checked, key=lambda item: item[0])[:5]:
                    if spare < 0:
                        out.append("         %8.3f  %s -> %s.%s" % (spare, arc["source_label"],
                                                                    arc["sink_label"], arc["sink_port"]))
            if rule.kind == "gray":
                groups = {}
                for arc in arcs:
                    groups.setdefault(instance_of(arc), []).append(arc)
                spreads = []
                for name, group in groups.items():
                    spread = max(a["latest"] for a in group) - min(a["earliest"] for a in group)
                    bound = min(bound_of(rule, a, periods) for a in group)
                    spreads.append((bound - spread, spread, bound, name, len(group)))
                spare, spread, bound, name, bits = min(spreads)
                out.append("     %-46s %-7s %6d %8.3f %8.3f %8.3f  %s" % (
                    "skew over the bits of one pointer", "", len(groups), spread, bound, spare,
                    "met" if spare >= 0 else "MISSED"))
                if spare < 0:
                    failures.append("row %d: skew of %s is %.3f ns over its bound" % (number, name, -spare))

    if resets:
        out.append("")
        out.append("Asynchronous assertion paths, listed without a bound (ns)")
        out.append("%-4s %-48s %-56s %8s" % ("row", "source", "destination", "delay"))
        for number, arc in sorted(resets, key=lambda item: (item[0], item[1]["sink_label"], -item[1]["latest"])):
            out.append("%-4d %-48s %-56s %8.3f" % (number, arc["source_label"][-48:],
                                                  ("%s.%s" % (arc["sink_label"], arc["sink_port"]))[-56:],
                                                  arc["latest"]))

    if unlisted:
        out.append("")
        out.append("Crossings in no row of the table: %d paths" % len(unlisted))
        groups = {}
        for arc in unlisted:
            key = (arc["source_domain"], arc["sink_domain"], instance_of(arc), arc["sink_port"])
            groups.setdefault(key, []).append(arc)
        for (source_domain, sink_domain, name, port), arcs in sorted(groups.items(), key=lambda item: str(item[0]))[:40]:
            worst = max(arcs, key=lambda a: a["latest"])
            out.append("  %s -> %s  %s.%s from %s (%d paths, worst %.3f)" % (
                source_domain, sink_domain, name, port, worst["source_label"], len(arcs), worst["latest"]))
        if len(groups) > 40:
            out.append("  and %d more destinations" % (len(groups) - 40))
        failures.append("%d paths cross between domains in no row of the table" % len(unlisted))
    if ambiguous:
        out.append("")
        out.append("Crossings matched by more than one rule: %d paths" % len(ambiguous))
        for arc, hits in ambiguous[:10]:
            out.append("  %s -> %s.%s: rules %s" % (arc["source_label"], arc["sink_label"], arc["sink_port"],
                                                  ", ".join(str(r.number) for r in hits)))
        failures.append("%d paths match more than one rule" % len(ambiguous))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("graph", help="scripts/crossing_probe.py output")
    parser.add_argument("report", help="nextpnr --report JSON of the same run, with --detailed-timing-report")
    parser.add_argument("--table", default="scripts/crossings.txt")
    parser.add_argument("--spec", default="doc/specification.rst", help="source of the budget figures")
    parser.add_argument("--spec-rows", action="store_true", help="the table rows must be the specification's")
    parser.add_argument("--timing-db", help="Trellis database folder")
    parser.add_argument("--grade", default="8")
    parser.add_argument("--out")
    args = parser.parse_args()

    out = []
    try:
        rows, rules = read_table(args.table)
        if args.spec_rows:
            problems = same_rows(rows, spec_rows(args.spec))
            if problems:
                raise CheckError("; ".join(problems))
        budget = read_budget(args.spec)
        timing = CellTiming(timing_database(args.timing_db, args.grade), budget)
        report = json.load(open(args.report))
        if "detailed_net_timings" not in report:
            raise CheckError("%s has no detailed_net_timings (run nextpnr with --detailed-timing-report)"
                             % args.report)
        periods = clock_periods(report)
        graph = Graph(json.load(open(args.graph)), timing)
        crossings = find_crossings(graph)

        out.append("Asynchronous crossings against their bounds, from the routed delays (ns)")
        out.append("routed graph %s, clock periods from %s" % (args.graph, args.report))
        domains = sorted(({c["source_domain"] for c in crossings} | {c["sink_domain"] for c in crossings})
                         - {UNCLOCKED, None})
        for domain in domains:
            out.append("  %-40s %8.3f ns" % (domain, period_of(periods, domain)))
        out.append("")
        failures = judge(crossings, rows, rules, periods, out)

        total, found, (excess, where) = compare_with_nextpnr(crossings, nextpnr_arrivals(report))
        out.append("")
        out.append("%d crossing endpoints, %d of them timed once in nextpnr's detailed report; nextpnr's "
                   "arrival exceeds ours by %.3f ns at most%s" % (total, found, excess, " (%s)" % where if where else ""))
        if excess > 0.01:
            failures.append("nextpnr's arrival at %s is %.3f ns later than the check's" % (where, excess))
    except (OSError, ValueError, KeyError, CheckError, BudgetError) as error:
        sys.stdout.write("\n".join(out) + ("\n" if out else ""))
        print("crossing_check: FAIL: %s" % error)
        return 1

    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        open(args.out, "w").write(text)
    if failures:
        for failure in failures:
            print("crossing_check: FAIL: %s" % failure)
        return 1
    print("crossing_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
