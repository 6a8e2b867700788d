# ----------------------------------------------------------------------------
# host.py : register map, staged commands and host scripts
# ----------------------------------------------------------------------------

import re
from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Command types
# ----------------------------------------------------------------------------

PLAN_SELECT = 1
COMMIT = 2
DELAY = 3
PHASE = 4
BYPASS = 5
LMS_EN = 6
ESTIMATE = 7
LMS_MU = 8
LMS_C = 9
LMS_CTRL = 10

COMMAND_NAMES = {
    PLAN_SELECT: "PLAN_SELECT",
    COMMIT:      "COMMIT",
    DELAY:       "DELAY",
    PHASE:       "PHASE",
    BYPASS:      "BYPASS",
    LMS_EN:      "LMS_EN",
    ESTIMATE:    "ESTIMATE",
    LMS_MU:      "LMS_MU",
    LMS_C:       "LMS_C",
    LMS_CTRL:    "LMS_CTRL",
}

# entries of the stager's command queue; CMD_ISSUE is refused beyond them
QUEUE_DEPTH = 16

# global commands ignore the branch and plan fields and reach every branch
GLOBAL_COMMANDS = (LMS_MU, LMS_C, LMS_CTRL)

# commands that discard an LMS block whose window they fall in; the branch
# ones only on their own branch, LMS_CTRL on whichever branch the slot serves
LMS_INVALIDATING = (PLAN_SELECT, COMMIT, DELAY, PHASE, BYPASS, LMS_EN, LMS_CTRL)


@dataclass
class Command:
    index: int              # applied index
    kind: int
    branch: int
    plan: int = 0
    data0: int = 0
    data1: int = 0
    seq: int = 0


# ----------------------------------------------------------------------------
# Register map (word addresses)
# ----------------------------------------------------------------------------

REG_ID = 0x0000
REG_VERSION = 0x0001
REG_RESET_CTRL = 0x0002
REG_RESET_STATUS = 0x0003
REG_SAMPLE_INDEX = 0x0010
REG_LMS_CTRL = 0x0020
REG_LMS_MU = 0x0021
REG_LMS_C = 0x0022
REG_LMS_STATUS = 0x0023
REG_EST_LAMBDA = 0x0024
REG_EST_STATUS = 0x0025
REG_CMD_INDEX = 0x0030
REG_CMD_DATA0 = 0x0031
REG_CMD_DATA1 = 0x0032
REG_CMD_ISSUE = 0x0033
REG_CMD_STATUS = 0x0034
REG_CMD_LOG = 0x0035
REG_CMD_LOG_INDEX = 0x0036

RESET_CORE = 0x01
RESET_LMS = 0x02

BRANCH_BASE = 0x0100
BRANCH_STRIDE = 0x40
SHADOW_OFFSET = 0x10          # 0x10..0x3F, so the 48 words stay inside the 0x40 stride
PLAN_TABLE_BASE = 0x1000
PLAN_TABLE_STRIDE = 0x100
BANK_BASE = 0x4000
BANK_STRIDE = 0x1000

PLANS = 64
TERMS = 3
TAPS = 8
ORTHO_WORD = 3                # plan-table word of the T1 orthogonalization constant
ORTHO_BITS = 17


def shadow_address(branch, term, tap, imag):
    return BRANCH_BASE + BRANCH_STRIDE * branch + SHADOW_OFFSET + 2 * (term * TAPS + tap) + imag


def plan_table_address(branch, plan, term):
    return PLAN_TABLE_BASE + PLAN_TABLE_STRIDE * branch + 4 * plan + term


def bank_address(branch, plan, term, tap, imag):
    return BANK_BASE + BANK_STRIDE * branch + 2 * (24 * plan + TAPS * term + tap) + imag


def plan_word(enable, side, gain, word):
    return ((enable & 1) << 31) | ((side & 1) << 30) | ((gain & 0xF) << 24) | (word & 0x3FFFF)


def ortho_word(value):
    """Plan-table word 3: the constant R subtracted from the envelope factor of T1."""
    return value & ((1 << ORTHO_BITS) - 1)


def issue_word(kind, branch, plan, seq):
    return (kind & 0xF) | ((branch & 3) << 4) | ((plan & 0x3F) << 6) | ((seq & 0xFF) << 24)


def sign_extend(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# set by the LMS_CTRL, LMS_MU and LMS_C commands only; a write is refused
LMS_READ_ONLY = (REG_LMS_CTRL, REG_LMS_MU, REG_LMS_C)


def is_global(kind):
    return kind in GLOBAL_COMMANDS


def decode_address(addr):
    """Returns (kind, branch, fields) for a register address."""
    if addr in LMS_READ_ONLY:
        return ("lms_read_only", None, addr)
    if addr in (REG_EST_LAMBDA, REG_RESET_CTRL, REG_CMD_INDEX, REG_CMD_DATA0, REG_CMD_DATA1, REG_CMD_ISSUE):
        return ("global", None, addr)
    if BRANCH_BASE <= addr < BRANCH_BASE + 4 * BRANCH_STRIDE:
        branch, offset = divmod(addr - BRANCH_BASE, BRANCH_STRIDE)
        if SHADOW_OFFSET <= offset < SHADOW_OFFSET + 2 * TERMS * TAPS:
            index, imag = divmod(offset - SHADOW_OFFSET, 2)
            term, tap = divmod(index, TAPS)
            return ("shadow", branch, (term, tap, imag))
        return ("branch_status", branch, offset)
    if PLAN_TABLE_BASE <= addr < PLAN_TABLE_BASE + 4 * PLAN_TABLE_STRIDE:
        branch, offset = divmod(addr - PLAN_TABLE_BASE, PLAN_TABLE_STRIDE)
        plan, term = divmod(offset, 4)
        return ("plan_table", branch, (plan, term))
    if BANK_BASE <= addr < BANK_BASE + 4 * BANK_STRIDE:
        branch, offset = divmod(addr - BANK_BASE, BANK_STRIDE)
        index, imag = divmod(offset, 2)
        if index < PLANS * TERMS * TAPS:
            plan, rest = divmod(index, TERMS * TAPS)
            term, tap = divmod(rest, TAPS)
            return ("bank", branch, (plan, term, tap, imag))
        return ("unused", branch, offset)
    return ("other", None, addr)


# ----------------------------------------------------------------------------
# Host script
# ----------------------------------------------------------------------------

@dataclass
class ScriptLine:
    number: int             # line number in the script file
    op: str                 # W E R C A T
    text: str
    addr: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    index: int = 0          # C and T: requested index
    relative: bool = False  # index written as +K
    kind: int = 0
    branch: int = 0
    plan: int = 0
    data0: int = 0
    data1: int = 0
    seq: int = 0


class ScriptError(ValueError):
    pass


def _hex(token, line_number):
    if not re.fullmatch(r"(0[xX])?[0-9a-fA-F]+", token):
        raise ScriptError("line %d: bad hex value %r" % (line_number, token))
    return int(token, 16)


def _dec(token, line_number):
    if not re.fullmatch(r"[0-9]+", token):
        raise ScriptError("line %d: bad decimal value %r" % (line_number, token))
    return int(token)


def _index(token, line_number):
    if token.startswith("+"):
        return _dec(token[1:], line_number), True
    return _dec(token, line_number), False


def parse_script_line(text, number=0):
    """Parses one script line; returns None for blank and comment lines."""
    stripped = text.strip()
    if not stripped or stripped.startswith("#"):
        return None
    fields = stripped.split()
    op = fields[0]
    arity = {"W": (3, 3), "E": (3, 3), "R": (3, 4), "C": (8, 8), "A": (2, 2), "T": (2, 2)}
    if op not in arity:
        raise ScriptError("line %d: unknown operation %r" % (number, op))
    low, high = arity[op]
    if not low <= len(fields) <= high:
        raise ScriptError("line %d: %s takes %d to %d fields" % (number, op, low - 1, high - 1))
    line = ScriptLine(number=number, op=op, text=stripped)
    if op in "WE":
        line.addr = _hex(fields[1], number)
        line.data = _hex(fields[2], number)
    elif op == "R":
        line.addr = _hex(fields[1], number)
        line.data = _hex(fields[2], number)
        if len(fields) == 4:
            line.mask = _hex(fields[3], number)
    elif op == "C":
        line.index, line.relative = _index(fields[1], number)
        line.kind = _dec(fields[2], number)
        line.branch = _dec(fields[3], number)
        line.plan = _dec(fields[4], number)
        line.data0 = _hex(fields[5], number)
        line.data1 = _hex(fields[6], number)
        line.seq = _dec(fields[7], number)
        if line.kind not in COMMAND_NAMES:
            raise ScriptError("line %d: unknown command type %d" % (number, line.kind))
        if line.branch > 3 or line.plan > 63 or line.seq > 255:
            raise ScriptError("line %d: branch, plan or seq out of range" % number)
    elif op == "A":
        line.seq = _dec(fields[1], number)
    elif op == "T":
        line.index, line.relative = _index(fields[1], number)
    return line


def parse_script(text):
    lines = []
    for number, raw in enumerate(text.splitlines(), start=1):
        line = parse_script_line(raw, number)
        if line is not None:
            lines.append(line)
    return lines


def queue_overruns(lines):
    """Script lines whose command could find the queue full.

    A command counts as queued from its C line until an A line waits for it
    or for one issued after it, because the queue pops in issue order.
    """
    queued, overruns = [], []
    for line in lines:
        if line.op == "C":
            if len(queued) >= QUEUE_DEPTH:
                overruns.append(line)
            queued.append(line.seq)
        elif line.op == "A" and line.seq in queued:
            del queued[:queued.index(line.seq) + 1]
    return overruns


def format_command_line(index, kind, branch, plan, data0, data1, seq):
    return "C %d %d %d %d %x %x %d" % (index, kind, branch, plan, data0, data1, seq)
