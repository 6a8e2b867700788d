#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutants.py : planted-fault table, draw and run
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import fnmatch
import functools
import json
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = "tests/cases/mutants.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutant", "check", "status"]
DRAW_COLUMNS = COLUMNS[:-1]

# ---------------------------------------------------------------------------
# checks
# ---------------------------------------------------------------------------

# File pattern, the make target that must catch a fault in it, its time-out
# in seconds, and the kind of text (which operators apply). In .ci/run on a
# clean clone of 282d8c1 the unmodified checks took 12 s (host-test), 62 s
# (branch-test), 66 s (est-test), 250 s (core-test) and 360 s (trace-test)
# beside the other checks of make test. A check that runs out of time on
# the unmodified copy fails the run, and on a planted copy counts as caught,
# so the time-outs leave four to five times those figures for a loaded
# machine.
CHECKS = [
    ("rtl/shell/host_*.sv",    "host-test",            60, "rtl"),
    ("rtl/core/pim_br_*.sv",   "branch-test",        1200, "rtl"),
    ("rtl/core/pim_branch.sv", "branch-test",        1200, "rtl"),
    ("rtl/core/pim_stager.sv", "core-test",          1500, "rtl"),
    ("rtl/core/pim_lms*.sv",   "core-test",          1500, "rtl"),
    ("rtl/core/pim_est*.sv",   "est-test",           1200, "rtl"),
    ("rtl/shell/trace_*.sv",   "trace-test",         1800, "rtl"),
    ("rtl/shell/sdram_*.sv",   "trace-test",         1800, "rtl"),
    ("constraints/*.lpf",      "signoff-constraints", 300, "lpf"),
]

# Checks that earlier rows were drawn for and no pattern leads to any more.
FORMER_CHECKS = {"pins-check": 120}

# Checks that read the synthesized netlist get it from the main build, so
# that a copy of the tree need not synthesize again.
NETLIST_CHECKS = {"signoff-constraints"}

RTL_BUILD_FILES = "scripts/filelist_sim.f"
TOP = "alavus_top"


def check_for(path):
    for pattern, target, timeout, kind in CHECKS:
        if fnmatch.fnmatchcase(path, pattern):
            return target, timeout, kind
    return None


def fail(message):
    sys.exit("mutants: " + message)


# ---------------------------------------------------------------------------
# SystemVerilog tokens
# ---------------------------------------------------------------------------

OPERATORS = sorted("""
<<<= >>>= <<< >>> === !== ==? !=? <<= >>= <-> |-> |=> -> => == != <= >= && || ** << >>
++ -- += -= *= /= %= &= |= ^= +: -: :: ~& ~| ~^ ^~ ## '{ @* (* *)
+ - * / % < > = ! ~ & | ^ ? : ; , . ( ) [ ] { } # @ ' $
""".split(), key=len, reverse=True)

BASED = re.compile(r"(\d[\d_]*\s*)?'([sS]?)(?:([bB])([01xXzZ?_]+)|([oO])([0-7xXzZ?_]+)"
                   r"|([dD])(\d[\d_]*|[xXzZ?])|([hH])([0-9a-fA-FxXzZ?_]+))")
UNBASED = re.compile(r"'[01xXzZ](?![\w$])")
DECIMAL = re.compile(r"\d[\d_]*(\.\d[\d_]*)?([eE][+-]?\d+)?")
IDENT = re.compile(r"[A-Za-z_][\w$]*|\$[A-Za-z_][\w$]*|`[A-Za-z_]\w*|\\\S+")

KEYWORDS = set("""
always always_comb always_ff always_latch and assign automatic begin bit case casez
casex default else end endcase endfunction endgenerate endmodule for foreach forever
function generate genvar if initial inout input int integer localparam logic module
negedge not or output parameter posedge reg return signed typedef unique unsigned
while wire enum struct packed import package priority
""".split())

DECLARATIONS = {"input", "output", "inout", "logic", "reg", "bit", "wire", "int",
                "integer", "typedef", "module", "import", "package", "genvar",
                "function", "task", "enum", "struct", "endmodule", "endfunction"}

# simulation-only tasks; their lines are never mutated
SIM_TASKS = {"$display", "$write", "$error", "$fatal", "$warning", "$info", "$finish",
             "$stop", "$readmemh", "$readmemb", "assert", "assume", "cover"}


class Token:
    def __init__(self, kind, text, start):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = start + len(text)
        self.depth = 0
        self.in_range = False


def tokenize(line, in_comment):
    """Tokens of one line; returns (tokens, still inside a block comment)."""
    tokens = []
    i = 0
    while i < len(line):
        if in_comment:
            close = line.find("*/", i)
            if close < 0:
                return tokens, True
            i = close + 2
            in_comment = False
            continue
        if line[i].isspace():
            i += 1
            continue
        if line.startswith("//", i):
            break
        if line.startswith("/*", i):
            in_comment = True
            i += 2
            continue
        if line[i] == '"':
            j = i + 1
            while j < len(line) and line[j] != '"':
                j += 2 if line[j] == "\\" else 1
            tokens.append(Token("string", line[i:j + 1], i))
            i = j + 1
            continue
        for kind, pattern in (("based", BASED), ("unbased", UNBASED), ("number", DECIMAL),
                              ("ident", IDENT)):
            match = pattern.match(line, i)
            if match:
                tokens.append(Token(kind, match.group(0), i))
                i = match.end()
                break
        else:
            op = next((o for o in OPERATORS if line.startswith(o, i)), line[i])
            tokens.append(Token("op", op, i))
            i += len(op)

    # nesting depth, and whether a token sits in a [msb:lsb] range
    depth = 0
    stack = []
    for index, token in enumerate(tokens):
        if token.text in ("(", "[", "{", "'{"):
            token.depth = depth
            depth += 1
            stack.append((index, token.text, False))
        elif token.text in (")", "]", "}"):
            depth -= 1
            token.depth = depth
            if stack:
                opened, kind, ranged = stack.pop()
                if kind == "[" and ranged:
                    for inner in tokens[opened:index + 1]:
                        inner.in_range = True
        else:
            token.depth = depth
            if token.text in (":", "+:", "-:") and stack and stack[-1][1] == "[":
                stack[-1] = stack[-1][:2] + (True,)
    return tokens, in_comment


def is_operand_end(token):
    if token is None:
        return False
    if token.kind in ("number", "based", "unbased"):
        return True
    if token.kind == "ident":
        return token.text not in KEYWORDS
    return token.text in (")", "]", "}")


def literal_value(token):
    """(width text, signed, base, digits) of an integer literal, or None."""
    if token.kind == "number":
        if not re.fullmatch(r"\d[\d_]*", token.text):
            return None
        return None, "", "d", token.text
    if token.kind == "based":
        match = BASED.fullmatch(token.text)
        groups = match.groups()
        width = groups[0]
        for base_index in (2, 4, 6, 8):
            if groups[base_index]:
                return width, groups[1], groups[base_index], groups[base_index + 1]
    return None


def step_literal(token, rng):
    parsed = literal_value(token)
    if parsed is None:
        return None
    width, signed, base, digits = parsed
    clean = digits.replace("_", "")
    if re.search(r"[xXzZ?]", clean):
        return None
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = int(clean, radix)
    limit = None
    if width is not None:
        limit = (1 << int(width.strip().replace("_", ""))) - 1
    steps = [step for step in (1, -1)
             if value + step >= 0 and (limit is None or value + step <= limit)]
    if not steps:
        return None
    value += rng.choice(steps)
    if radix == 2:
        text = format(value, "b").zfill(len(clean))
    elif radix == 8:
        text = format(value, "o")
    elif radix == 16:
        text = format(value, "x" if clean == clean.lower() else "X")
    else:
        text = str(value)
    if token.kind == "number":
        return text
    return "%s'%s%s%s" % (width or "", signed, base, text)


# ---------------------------------------------------------------------------
# operators
# ---------------------------------------------------------------------------

# Each operator returns the list of possible edits of a line as
# (start, end, replacement) triples, or an empty list.

def op_arith_swap(line, tokens, rng):
    edits = []
    for index, token in enumerate(tokens):
        if token.text in ("+", "-") and not token.in_range:
            before = tokens[index - 1] if index else None
            if is_operand_end(before):
                edits.append((token.start, token.end, "-" if token.text == "+" else "+"))
    return edits


def op_equality_invert(line, tokens, rng):
    return [(t.start, t.end, "!=" if t.text == "==" else "==")
            for t in tokens if t.text in ("==", "!=")]


def op_relation_invert(line, tokens, rng):
    swap = {"<": ">=", ">": "<=", ">=": "<", "<=": ">"}
    edits = []
    for index, token in enumerate(tokens):
        if token.text not in swap or token.in_range:
            continue
        # outside parentheses <= is a nonblocking assignment
        if token.text == "<=" and token.depth == 0:
            continue
        before = tokens[index - 1] if index else None
        if is_operand_end(before):
            edits.append((token.start, token.end, swap[token.text]))
    return edits


def op_constant_step(line, tokens, rng):
    edits = []
    for index, token in enumerate(tokens):
        if token.in_range:
            continue
        after = tokens[index + 1] if index + 1 < len(tokens) else None
        if after is not None and after.text == "'":
            continue  # cast width
        before = tokens[index - 1] if index else None
        if before is not None and before.text in ("<<", ">>", "<<<", ">>>"):
            continue  # left to shift-bit
        text = step_literal(token, rng)
        if text is not None:
            edits.append((token.start, token.end, text))
    return edits


def op_shift_bit(line, tokens, rng):
    edits = []
    for index, token in enumerate(tokens[:-1]):
        if token.text not in ("<<", ">>", "<<<", ">>>"):
            continue
        amount = tokens[index + 1]
        parsed = literal_value(amount)
        if parsed is None or re.search(r"[xXzZ?]", parsed[3]):
            continue
        width, signed, base, digits = parsed
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        bits = [bit for bit in range(value.bit_length()) if value >> bit & 1]
        if not bits:
            continue
        value &= ~(1 << rng.choice(bits))
        text = str(value) if amount.kind == "number" else "%s'%sd%d" % (width or "", signed, value)
        edits.append((amount.start, amount.end, text))
    return edits


def ternary_parts(tokens, question):
    """Token index ranges (then, else) of the ternary at tokens[question]."""
    depth = 0
    colon = None
    for index in range(question + 1, len(tokens)):
        text = tokens[index].text
        if text in ("(", "[", "{", "'{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0 and text == "?":
            return None
        elif depth == 0 and text == ":":
            colon = index
            break
    if colon is None or colon == question + 1:
        return None
    depth = 0
    for index in range(colon + 1, len(tokens)):
        text = tokens[index].text
        if text in ("(", "[", "{", "'{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
            if depth < 0:
                break
        elif depth == 0 and text in (";", ","):
            break
        elif depth == 0 and text == "?":
            return None
    else:
        return None  # continues on the next line
    if index == colon + 1:
        return None
    return (question + 1, colon), (colon + 1, index)


def op_ternary_swap(line, tokens, rng):
    edits = []
    for index, token in enumerate(tokens):
        if token.text != "?":
            continue
        parts = ternary_parts(tokens, index)
        if parts is None:
            continue
        (a0, a1), (b0, b1) = parts
        then_text = line[tokens[a0].start:tokens[a1 - 1].end]
        else_text = line[tokens[b0].start:tokens[b1 - 1].end]
        if then_text == else_text:
            continue
        middle = line[tokens[a1 - 1].end:tokens[b0].start]
        edits.append((tokens[a0].start, tokens[b1 - 1].end, else_text + middle + then_text))
    return edits


def op_condition_invert(line, tokens, rng):
    edits = []
    for index, token in enumerate(tokens[:-1]):
        if token.text != "if" or tokens[index + 1].text != "(":
            continue
        depth = 0
        for close in range(index + 1, len(tokens)):
            if tokens[close].text in ("(", "[", "{", "'{"):
                depth += 1
            elif tokens[close].text in (")", "]", "}"):
                depth -= 1
                if depth == 0:
                    break
        else:
            continue
        inner = line[tokens[index + 2].start:tokens[close - 1].end] if close > index + 2 else ""
        if inner:
            edits.append((tokens[index + 1].start, tokens[close].end, "(!(%s))" % inner))
    return edits


RTL_OPERATORS = {
    "arith-swap":     op_arith_swap,
    "eq-invert":      op_equality_invert,
    "rel-invert":     op_relation_invert,
    "const-step":     op_constant_step,
    "shift-bit":      op_shift_bit,
    "ternary-swap":   op_ternary_swap,
    "cond-invert":    op_condition_invert,
}


def rtl_edits(text):
    """Per line number, the operators that apply, each bound to its line."""
    lines = text.split("\n")
    result = {}
    in_comment = False
    probe = random.Random(0)
    for number, line in enumerate(lines, 1):
        tokens, in_comment = tokenize(line, in_comment)
        if not tokens:
            continue
        words = {t.text for t in tokens}
        if words & SIM_TASKS:
            continue
        if tokens[0].text in DECLARATIONS and "=" not in words:
            continue
        found = {name: functools.partial(operator, line, tokens)
                 for name, operator in RTL_OPERATORS.items() if operator(line, tokens, probe)}
        if found:
            result[number] = found
    return lines, result


# ---- constraints ------------------------------------------------------------

LPF_FREQUENCY = re.compile(r'(\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+)(\d+(?:\.\d+)?)(\s*MHz\s*;.*)')
LPF_IO_TYPE = re.compile(r'(\s*IOBUF\s+PORT\s+"[^"]+".*\bIO_TYPE=)(\w+)(.*)')
LPF_LOCATE = re.compile(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")(\w+)(".*)')
LPF_STATEMENT = re.compile(r'\s*(FREQUENCY|IOBUF|LOCATE|BLOCK|SYSCONFIG|INPUT_SETUP|CLOCK_TO_OUT|'
                           r'MAXDELAY|MULTICYCLE|BANK|USE)\b[^;]*;\s*(#.*)?')

# The fault list of the constraints: a clock relaxed, an I/O standard
# swapped, a pin moved within its bank, a line removed.
FREQUENCY_SCALES = [0.5, 0.9]
IO_TYPE_SWAPS = {"LVDS": "LVCMOS25", "LVDS25": "LVCMOS25", "LVCMOS33": "LVCMOS25",
                 "LVCMOS25": "LVCMOS33", "LVCMOS18": "LVCMOS33"}
IODB_PLACES = [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
               "/usr/share/trellis/database"]
IODB = "ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"


@functools.lru_cache(maxsize=None)
def package_pins():
    for place in IODB_PLACES:
        path = pathlib.Path(place) / IODB if place else None
        if path and path.is_file():
            data = json.loads(path.read_text())
            banks = {(m["row"], m["col"], m["pio"]): m["bank"] for m in data["pio_metadata"]}
            pins = {}
            for pin, site in data["packages"][PACKAGE].items():
                key = (site["row"], site["col"], site["pio"])
                if key in banks:
                    pins[pin] = (banks[key], site["row"], site["col"])
            return pins
    fail("Trellis database not found (set TRELLIS_DB)")


def lpf_frequency(line, used, rng):
    match = LPF_FREQUENCY.fullmatch(line)
    if not match:
        return []
    value = float(match.group(2)) * rng.choice(FREQUENCY_SCALES)
    return [(match.start(2), match.end(2), "%.3f" % value)]


def lpf_io_type(line, used, rng):
    match = LPF_IO_TYPE.fullmatch(line)
    if not match or match.group(2) not in IO_TYPE_SWAPS:
        return []
    return [(match.start(2), match.end(2), IO_TYPE_SWAPS[match.group(2)])]


def lpf_pin_move(line, used, rng):
    match = LPF_LOCATE.fullmatch(line)
    if not match:
        return []
    pins = package_pins()
    site = pins.get(match.group(2))
    if site is None:
        return []
    taken = {pins[pin][1:] for pin in used if pin in pins}
    free = sorted(pin for pin, other in pins.items()
                  if other[0] == site[0] and other[1:] not in taken)
    if not free:
        return []
    return [(match.start(2), match.end(2), rng.choice(free))]


# the other bank of the same side and supply
SAME_SIDE = {0: 1, 1: 0, 2: 3, 3: 2, 6: 7, 7: 6}


def lpf_pin_bank(line, used, rng):
    match = LPF_LOCATE.fullmatch(line)
    if not match:
        return []
    pins = package_pins()
    site = pins.get(match.group(2))
    if site is None or site[0] not in SAME_SIDE:
        return []
    taken = {pins[pin][1:] for pin in used if pin in pins}
    free = sorted(pin for pin, other in pins.items()
                  if other[0] == SAME_SIDE[site[0]] and other[1:] not in taken)
    if not free:
        return []
    return [(match.start(2), match.end(2), rng.choice(free))]


def lpf_line_drop(line, used, rng):
    if LPF_STATEMENT.fullmatch(line):
        return [(0, len(line), "")]
    return []


LPF_OPERATORS = {
    "frequency":  lpf_frequency,
    "io-type":    lpf_io_type,
    "pin-move":   lpf_pin_move,
    "pin-bank":   lpf_pin_bank,
    "line-drop":  lpf_line_drop,
}


def lpf_edits(text):
    lines = text.split("\n")
    used = {m.group(2) for m in map(LPF_LOCATE.fullmatch, lines) if m}
    result = {}
    probe = random.Random(0)
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        found = {}
        for name, operator in LPF_OPERATORS.items():
            # pin-move needs the database only when it is drawn
            if name == "pin-move":
                applies = LPF_LOCATE.fullmatch(line)
            else:
                applies = operator(line, used, probe)
            if applies:
                found[name] = functools.partial(operator, line, used)
        if found:
            result[number] = found
    return lines, result


def line_edits(relative, text):
    check = check_for(relative)
    if check is None:
        fail("%s: no check covers this file (see CHECKS)" % relative)
    return rtl_edits(text) if check[2] == "rtl" else lpf_edits(text)


# ---------------------------------------------------------------------------
# table
# ---------------------------------------------------------------------------

def escape(text):
    return text.replace("\\", "\\\\").replace("\t", "\\t")


def unescape(text):
    return re.sub(r"\\(.)", lambda m: "\t" if m.group(1) == "t" else m.group(1), text)


TABLE_HEADER = """\
# ----------------------------------------------------------------------------
# mutants.tsv : planted faults and the checks that must catch them
# ----------------------------------------------------------------------------
# Rows are appended by scripts/mutants.py draw and never removed. The status
# column is written by scripts/mutants.py run --update and mark.
"""


def read_table(text):
    rows = []
    for number, line in enumerate(text.split("\n"), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields == COLUMNS:
            continue
        if len(fields) != len(COLUMNS):
            fail("table line %d: %d fields, %d expected" % (number, len(fields), len(COLUMNS)))
        row = dict(zip(COLUMNS, (unescape(f) for f in fields)))
        if not re.fullmatch(r"M\d{3,}", row["id"]) or not row["line"].isdigit():
            fail("table line %d: bad id or line number" % number)
        rows.append(row)
    return rows


def load_table(path):
    if not path.is_file():
        return [], TABLE_HEADER + "\t".join(COLUMNS) + "\n"
    text = path.read_text()
    return read_table(text), text


def format_row(row):
    return "\t".join(escape(str(row[c])) for c in COLUMNS) + "\n"


def write_statuses(path, statuses):
    out = []
    for line in path.read_text().split("\n"):
        fields = line.split("\t")
        if len(fields) == len(COLUMNS) and fields[0] in statuses:
            fields[-1] = escape(statuses[fields[0]])
            line = "\t".join(fields)
        out.append(line)
    path.write_text("\n".join(out))


def git(*args, check=True):
    result = subprocess.run(["git", "-C", str(ROOT)] + list(args), capture_output=True, text=True)
    if check and result.returncode != 0:
        fail("git %s: %s" % (" ".join(args), result.stderr.strip()))
    return result


def check_history(relative, rows):
    """Every committed version of the table extends the one before it, and
    the rows read now are the committed rows."""
    if git("rev-parse", "--is-inside-work-tree", check=False).returncode != 0:
        fail("not a git checkout, so the table cannot be checked against its commits")
    commits = git("log", "--format=%H", "--reverse", "--", relative).stdout.split()
    if not commits:
        fail("%s has never been committed; commit it before any run" % relative)
    previous = []
    for commit in commits:
        shown = git("show", "%s:%s" % (commit, relative), check=False)
        current = [tuple(r[c] for c in DRAW_COLUMNS)
                   for r in read_table(shown.stdout)] if shown.returncode == 0 else []
        if current[:len(previous)] != previous:
            fail("commit %s changes or removes drawn rows of %s" % (commit[:10], relative))
        previous = current
    now = [tuple(r[c] for c in DRAW_COLUMNS) for r in rows]
    if now != previous:
        fail("%s holds rows that are not committed; commit the draw before running it" % relative)


# ---------------------------------------------------------------------------
# draw
# ---------------------------------------------------------------------------

def draw(args):
    table_path = ROOT / args.table
    rows, text = load_table(table_path)
    taken = {(r["file"], int(r["line"])) for r in rows}
    rng = random.Random(args.seed)

    candidates = []
    edits_of = {}
    # Lines are drawn from the committed text, whatever the work tree holds.
    for relative in [os.path.relpath(os.path.abspath(f), ROOT) for f in args.files]:
        shown = git("show", "HEAD:" + relative, check=False)
        if shown.returncode != 0:
            fail("%s is not committed" % relative)
        lines, found = line_edits(relative, shown.stdout)
        if args.operators:
            unknown = set(args.operators) - set(RTL_OPERATORS) - set(LPF_OPERATORS)
            if unknown:
                fail("unknown operators %s" % ", ".join(sorted(unknown)))
            found = {number: {name: edit for name, edit in operators.items() if name in args.operators}
                     for number, operators in found.items()}
            found = {number: operators for number, operators in found.items() if operators}
        for number in sorted(found):
            if (relative, number) not in taken:
                candidates.append((relative, number))
                edits_of[(relative, number)] = (lines[number - 1], found[number])
    if len(candidates) < args.count:
        fail("%d lines where an operator applies, %d asked" % (len(candidates), args.count))

    next_id = 1 + max((int(r["id"][1:]) for r in rows), default=0)
    new_rows = []
    for relative, number in rng.sample(candidates, args.count):
        original, operators = edits_of[(relative, number)]
        name = rng.choice(sorted(operators))
        edits = operators[name](rng)
        if not edits:
            fail("%s:%d: %s found no edit" % (relative, number, name))
        start, end, replacement = rng.choice(edits)
        mutant = original[:start] + replacement + original[end:]
        new_rows.append({
            "id": "M%03d" % next_id, "file": relative, "line": number, "operator": name,
            "original": original, "mutant": mutant, "check": check_for(relative)[0],
            "status": "open",
        })
        next_id += 1

    command = "# draw --seed %s --count %d --files %s" % (args.seed, args.count, " ".join(args.files))
    if args.operators:
        command += " --operators %s" % " ".join(args.operators)
    if not text.endswith("\n"):
        text += "\n"
    text += command + "\n" + "".join(format_row(r) for r in new_rows)
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text(text)
    for row in new_rows:
        print("%s  %s:%s  %s  ->  %s" % (row["id"], row["file"], row["line"], row["operator"],
                                       row["mutant"].strip() or "(line removed)"))


# ---------------------------------------------------------------------------
# run
# ---------------------------------------------------------------------------

def locate(row, lines):
    """Line number of the row's original text now, or None if it is gone."""
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1] == row["original"]:
        return number
    places = [i for i, text in enumerate(lines, 1) if text == row["original"]]
    if not places:
        return None
    return min(places, key=lambda i: abs(i - number))


def tracked_files():
    listed = git("ls-files", "-z").stdout.split("\0")
    return [f for f in listed if f and (ROOT / f).is_file()]


def make_copy(target, files):
    if target.exists():
        shutil.rmtree(target)
    for relative in files:
        destination = target / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(ROOT / relative, destination)


def clean_environment():
    environment = dict(os.environ)
    for name in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD"):
        environment.pop(name, None)
    environment.setdefault("TMPDIR", "/tmp")
    return environment


def run_logged(command, directory, log, timeout):
    """Exit status of command, or None on time-out (its process group is ended)."""
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=directory, stdout=out, stderr=subprocess.STDOUT,
                                   env=clean_environment(), start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def builds(row, copy):
    """Whether the mutated copy still elaborates; (ok, message)."""
    if check_for(row["file"])[2] == "lpf":
        lines = (copy / row["file"]).read_text().split("\n")
        for number, line in enumerate(lines, 1):
            if line.strip() and not line.lstrip().startswith("#") and not LPF_STATEMENT.fullmatch(line):
                return False, "line %d is no LPF statement" % number
        return True, ""
    filelist = (copy / RTL_BUILD_FILES).read_text().split()
    if row["file"] not in filelist:
        return False, "%s is not in %s" % (row["file"], RTL_BUILD_FILES)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if datdir.returncode != 0:
        fail("yosys-config not found, the ECP5 cell library is needed to elaborate %s" % TOP)
    cells = datdir.stdout.strip() + "/ecp5/cells_bb.v"
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", TOP, "-f", RTL_BUILD_FILES, "-v", cells]
    log = copy / "elaborate.log"
    status = run_logged(command, copy, log, 300)
    if status != 0:
        errors = [l for l in log.read_text().split("\n") if "%Error" in l]
        return False, errors[0] if errors else "verilator exit %s" % status
    return True, ""


FAILURE_LINE = re.compile(r"\bERROR\b|\bFAIL|\bFATAL\b|%Error|%Fatal|Assertion failed|differ:|"
                          r"mismatch|expected .* got|got .* expected|not registered")


def evidence(log):
    """First line of a log that says why the check failed."""
    lines = pathlib.Path(log).read_text(errors="replace").split("\n")
    for number, line in enumerate(lines):
        if FAILURE_LINE.search(line):
            # Verilator names the warnings that made it stop before it stops
            if "Exiting due to" in line:
                line = next((l for l in lines[:number] if l.startswith("%Warning-")), line)
            return line.strip()[:160]
    stopped = [l for l in lines if l.startswith("make: ***")]
    return stopped[0].strip()[:160] if stopped else ""


def run_check(target, timeout, copy, netlist=None):
    started = time.monotonic()
    log = copy / "check.log"
    command = ["make", "--no-print-directory", "BUILD=build", target]
    if target in NETLIST_CHECKS:
        command.append("SIGNOFF_NETLIST=%s" % netlist)
    status = run_logged(command, copy, log, timeout)
    return status, time.monotonic() - started, log


def run(args):
    started = time.monotonic()
    table_path = ROOT / args.table
    rows, _ = load_table(table_path)
    if not rows:
        fail("%s holds no rows" % args.table)
    if args.uncommitted:
        print("mutants: %s is not checked against its commits (--uncommitted)" % args.table)
    else:
        check_history(args.table, rows)
    if shutil.which("make") is None or shutil.which("verilator") is None:
        fail("make and verilator are needed")

    build = (ROOT / args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    files = tracked_files()
    selected = [r for r in rows if not args.only or r["id"] in args.only]

    # ---- apply each live row in its own copy --------------------------------

    outcome = {}
    live = []
    for row in selected:
        if row["status"].startswith(("equivalent", "dropped")):
            outcome[row["id"]] = (row["status"], 0.0, "")
            continue
        source = ROOT / row["file"]
        lines = source.read_text().split("\n") if source.is_file() else []
        number = locate(row, lines)
        if number is None:
            outcome[row["id"]] = ("dropped: line gone", 0.0, "")
            continue
        copy = build / row["id"]
        make_copy(copy, files)
        lines[number - 1] = row["mutant"]
        (copy / row["file"]).write_text("\n".join(lines))
        ok, message = builds(row, copy)
        if not ok:
            outcome[row["id"]] = ("dropped: does not build", 0.0, message)
            continue
        moved = "" if number == int(row["line"]) else "line moved to %d" % number
        live.append((row, copy, moved))

    # ---- the unmutated copy must pass every check used ----------------------

    timeouts = dict(FORMER_CHECKS)
    timeouts.update({target: timeout for _, target, timeout, _ in CHECKS})
    if any(row["check"] in NETLIST_CHECKS for row, _, _ in live):
        if not args.netlist or not pathlib.Path(args.netlist).is_file():
            fail("the constraint checks need the synthesized netlist (--netlist, make synth)")
    netlist = str(pathlib.Path(args.netlist).resolve()) if args.netlist else None
    work = []
    for target in sorted({row["check"] for row, _, _ in live}):
        copy = build / ("baseline-" + target)
        make_copy(copy, files)
        work.append((("baseline", target), target, copy))
    work += [((row["id"], moved), row["check"], copy) for row, copy, moved in live]

    # longest checks first, so that the slowest one does not start last
    work.sort(key=lambda item: -timeouts[item[1]])
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [(key, pool.submit(run_check, target, timeouts[target], copy, netlist))
                for key, target, copy in work]
        results = [(key, job.result()) for key, job in jobs]

    row_check = {row["id"]: row["check"] for row, _, _ in live}
    baseline_bad = []
    for (name, detail), (status, seconds, log) in results:
        if name == "baseline":
            state = "passes" if status == 0 else "FAILS" if status is not None else "TIME-OUT"
            print("baseline  %-12s %-9s %6.1f s" % (detail, state, seconds))
            if status != 0:
                baseline_bad.append(detail)
                print("          " + evidence(log))
            continue
        if status is None:
            note = "time-out after %d s" % timeouts[row_check[name]]
            outcome[name] = ("caught", seconds, "; ".join(filter(None, [note, evidence(log)])))
        elif status != 0:
            outcome[name] = ("caught", seconds, evidence(log))
        else:
            outcome[name] = ("missed", seconds, "check passed on the mutant")
        if detail:
            outcome[name] = (outcome[name][0], seconds, detail + "; " + outcome[name][2])

    # ---- report -------------------------------------------------------------

    report = ["\t".join(["id", "file", "line", "operator", "check", "outcome", "seconds", "evidence"])]
    print()
    for row in selected:
        state, seconds, note = outcome[row["id"]]
        print("%-5s %-12s %-26s %-12s %-24s %6.1f s  %s" % (
            row["id"], row["check"], "%s:%s" % (pathlib.Path(row["file"]).name, row["line"]),
            row["operator"], state[:24], seconds, note))
        report.append("\t".join([row["id"], row["file"], row["line"], row["operator"], row["check"],
                                 state, "%.1f" % seconds, escape(note)]))
    (build / "results.tsv").write_text("\n".join(report) + "\n")

    caught = [r for r in selected if outcome[r["id"]][0] == "caught"]
    missed = [r for r in selected if outcome[r["id"]][0] == "missed"]
    constraint_caught = [r for r in caught if check_for(r["file"])[2] == "lpf"]
    elapsed = time.monotonic() - started
    print("\nmutants: %d caught, %d missed, %d equivalent, %d dropped, %.0f s" % (
        len(caught), len(missed),
        sum(1 for r in selected if outcome[r["id"]][0].startswith("equivalent")),
        sum(1 for r in selected if outcome[r["id"]][0].startswith("dropped")), elapsed))

    if args.update:
        write_statuses(table_path, {r["id"]: outcome[r["id"]][0] for r in selected})

    problems = []
    if baseline_bad:
        problems.append("unmutated copy fails %s" % ", ".join(baseline_bad))
    if missed:
        problems.append("missed %s" % ", ".join(r["id"] for r in missed))
    if not args.only:
        if len(caught) < 3:
            problems.append("%d rows caught, at least 3 needed (draw more)" % len(caught))
        if not constraint_caught:
            problems.append("no constraint row caught (draw one)")
    if problems:
        print("mutants: FAIL: " + "; ".join(problems))
        return 1
    print("mutants: PASS")
    return 0


# ---------------------------------------------------------------------------
# mark
# ---------------------------------------------------------------------------

def mark(args):
    table_path = ROOT / args.table
    rows, _ = load_table(table_path)
    if args.id not in {r["id"] for r in rows}:
        fail("%s not in %s" % (args.id, args.table))
    if not args.reason.strip():
        fail("an equivalent row needs its reason")
    write_statuses(table_path, {args.id: "equivalent: " + args.reason.strip()})


def main():
    parser = argparse.ArgumentParser(description="planted faults and the checks that catch them")
    sub = parser.add_subparsers(dest="command", required=True)

    p = sub.add_parser("draw", help="append rows drawn from lines of the given files")
    p.add_argument("--seed", required=True)
    p.add_argument("--count", type=int, required=True)
    p.add_argument("--files", nargs="+", required=True)
    p.add_argument("--operators", nargs="+", help="draw only lines where one of these applies")
    p.add_argument("--table", default=TABLE)
    p.set_defaults(handler=draw)

    p = sub.add_parser("run", help="apply each live row in a copy and run its check")
    p.add_argument("--table", default=TABLE)
    p.add_argument("--build", default="build/mutants")
    p.add_argument("--jobs", type=int, default=max(1, min(4, (os.cpu_count() or 1) // 4)))
    p.add_argument("--netlist", help="synthesized netlist for the checks that read it")
    p.add_argument("--only", nargs="+", help="row ids (skips the three-row rule)")
    p.add_argument("--update", action="store_true", help="write the outcomes into the table")
    p.add_argument("--uncommitted", action="store_true",
                   help="run a table that is not committed (trials only)")
    p.set_defaults(handler=run)

    p = sub.add_parser("mark", help="mark a row equivalent, with its reason")
    p.add_argument("id")
    p.add_argument("reason")
    p.add_argument("--table", default=TABLE)
    p.set_defaults(handler=mark)

    args = parser.parse_args()
    sys.exit(args.handler(args) or 0)


if __name__ == "__main__":
    main()
