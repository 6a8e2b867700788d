# ----------------------------------------------------------------------------
# regs.py : register map, fields and known images
# ----------------------------------------------------------------------------

from dataclasses import dataclass

from model import host as model_host
from model.host import (BRANCH_BASE, BRANCH_STRIDE, COMMAND_NAMES, QUEUE_DEPTH, bank_address, issue_word, ortho_word, plan_table_address, plan_word,
                        shadow_address, sign_extend)

__all__ = ["bank_address", "issue_word", "ortho_word", "plan_table_address", "plan_word",
           "shadow_address", "sign_extend", "QUEUE_DEPTH", "COMMAND_NAMES"]

# ============================================================================
# Bridge registers (usb domain, always reachable)
# ============================================================================
ID = 0x0000
VERSION = 0x0001
RESET_CTRL = 0x0002
RESET_STATUS = 0x0003
CONFIG0 = 0x0004
CONFIG1 = 0x0005
BUILD_ID = 0x0006

ID_VALUE = 0x50494D31

RESET_DOMAINS = ("core", "lms", "txa", "txb", "rx", "out", "sdram")

# ============================================================================
# Core registers
# ============================================================================
SAMPLE_INDEX = model_host.REG_SAMPLE_INDEX
LINK_STATUS = 0x0011
LINK_ERR = 0x0012                  # 0x0012 to 0x0015, TXA to OUT
LINK_EPOCH = 0x0016
BRANCH_STATUS = 0x0018
LMS_CTRL = model_host.REG_LMS_CTRL
LMS_MU = model_host.REG_LMS_MU
LMS_C = model_host.REG_LMS_C
LMS_STATUS = model_host.REG_LMS_STATUS
EST_LAMBDA = model_host.REG_EST_LAMBDA
EST_STATUS = model_host.REG_EST_STATUS
CMD_INDEX = model_host.REG_CMD_INDEX
CMD_DATA0 = model_host.REG_CMD_DATA0
CMD_DATA1 = model_host.REG_CMD_DATA1
CMD_ISSUE = model_host.REG_CMD_ISSUE
CMD_STATUS = model_host.REG_CMD_STATUS
CMD_LOG = model_host.REG_CMD_LOG
CMD_LOG_INDEX = model_host.REG_CMD_LOG_INDEX

GROUPS = ("TXA", "TXB", "RX", "OUT")

# ============================================================================
# Branch registers, offsets from 0x0100 + 0x40 b
# ============================================================================
BRANCH_DELAY = 0x00
BRANCH_PHASE_IM3 = 0x01
BRANCH_PHASE_IM5 = 0x02
BRANCH_PLAN = 0x03
BRANCH_EST = 0x04
BRANCH_EST_GRANT = 0x05
BRANCH_EST_END = 0x06
BRANCH_EST_LAG = 0x07

BRANCH_NAMES = {BRANCH_DELAY: "DELAY", BRANCH_PHASE_IM3: "PHASE_IM3", BRANCH_PHASE_IM5: "PHASE_IM5",
                BRANCH_PLAN: "PLAN", BRANCH_EST: "EST_BRANCH", BRANCH_EST_GRANT: "EST_GRANT",
                BRANCH_EST_END: "EST_END", BRANCH_EST_LAG: "EST_LAG"}


def branch_register(branch, offset):
    return BRANCH_BASE + BRANCH_STRIDE * branch + offset


# ============================================================================
# Trace registers
# ============================================================================
TRACE_CTRL = 0x0040
TRACE_STATUS = 0x0041
TRACE_STREAMS = 0x0042
TRACE_SELECT0 = 0x0043
TRACE_SELECT1 = 0x0044
TRACE_TRIG_MASK = 0x0045
TRACE_POST = 0x0046
TRACE_TRIG_INDEX = 0x0047
TRACE_TRIG_ADDR = 0x0048
TRACE_START_INDEX = 0x0049
TRACE_START_ADDR = 0x004A
TRACE_END_INDEX = 0x004B
TRACE_END_ADDR = 0x004C
TRACE_HELD = 0x004D
TRACE_LOST = 0x004E
TRACE_SIZE = 0x004F

TRACE_ARM, TRACE_TRIGGER, TRACE_STOP = 1, 2, 4
TRACE_STATES = ("IDLE", "ARMING", "PRE", "POST", "ENDING", "DRAIN", "STOPPED")
TRACE_STOPPED = 6
TRACE_MAX_STREAMS = 10
TRIGGER_EVENTS = {"bypass": 1, "group-down": 2, "pin": 4}

# source 8 b + s of the trace tap, with its lag in samples
SOURCE_KINDS = ("carrier1", "carrier2", "receive", "t0", "t1", "t2", "estimate", "residual")
SOURCE_LAGS = (0, 0, 0, 4, 4, 4, 6, 10)

# block reads start at multiples of 256 words and carry at most 65,535 words
BLOCK_UNIT = 256
BLOCK_CHUNK = 0xFF00


def trace_source(branch, kind):
    return 8 * branch + SOURCE_KINDS.index(kind)


def source_name(source):
    return "b%d.%s" % (source // 8, SOURCE_KINDS[source % 8])


def source_lag(source):
    return SOURCE_LAGS[source % 8]


def parse_source(text):
    """'b1.residual', '1.residual' or a number 0 to 31."""
    text = text.strip()
    if text.isdigit():
        value = int(text)
    else:
        branch, _, kind = text.partition(".")
        branch = branch.lstrip("b")
        if not branch.isdigit() or kind not in SOURCE_KINDS:
            raise ValueError("trace source %r: use b<branch>.<%s> or 0 to 31"
                             % (text, "|".join(SOURCE_KINDS)))
        value = 8 * int(branch) + SOURCE_KINDS.index(kind)
    if not 0 <= value < 32:
        raise ValueError("trace source %r out of range 0 to 31" % text)
    return value


def select_words(sources):
    """TRACE_SELECT0 and TRACE_SELECT1 for a list of sources."""
    words = [0, 0]
    for i, source in enumerate(sources):
        words[i // 6] |= (source & 0x1F) << (5 * (i % 6))
    return words


# ============================================================================
# Sizes of an image
# ============================================================================
@dataclass(frozen=True)
class Sizes:
    depth: int
    window: int
    branches: int
    plans: int
    terms: int
    taps: int
    trace_sources: int
    max_streams: int

    def words(self):
        config0 = (self.depth & 0xFFF) | ((self.window & 0xFFF) << 12) | ((self.branches & 0xF) << 24)
        config1 = ((self.plans & 0xFF) | ((self.terms & 0xF) << 8) | ((self.taps & 0xF) << 12)
                   | ((self.trace_sources & 0xFF) << 16) | ((self.max_streams & 0xF) << 24))
        return config0, config1


def decode_config(config0, config1):
    return Sizes(depth=config0 & 0xFFF, window=(config0 >> 12) & 0xFFF, branches=(config0 >> 24) & 0xF,
                 plans=config1 & 0xFF, terms=(config1 >> 8) & 0xF, taps=(config1 >> 12) & 0xF,
                 trace_sources=(config1 >> 16) & 0xFF, max_streams=(config1 >> 24) & 0xF)


RELEASE_3 = 0x00030000

# images this package can drive: VERSION and the sizes it must report
KNOWN_IMAGES = {
    RELEASE_3: Sizes(depth=1127, window=282, branches=4, plans=64, terms=3, taps=8,
                     trace_sources=32, max_streams=10),
}


def version_text(version):
    return "%d.%d.%d" % (version >> 16, (version >> 8) & 0xFF, version & 0xFF)


# ============================================================================
# Field decoders
# ============================================================================
def bits(value, low, width=1):
    return (value >> low) & ((1 << width) - 1)


def decode_link_status(value):
    groups = {}
    for g, name in enumerate(GROUPS):
        byte = bits(value, 8 * g, 8)
        groups[name] = {"aligned": bits(byte, 0), "up": bits(byte, 1), "training": bits(byte, 2),
                        "clock": bits(byte, 3)}
    return groups


def decode_link_err(value):
    return {"retrains": bits(value, 16, 16), "crc_errors": bits(value, 0, 16)}


def decode_branch_status(value):
    return [{"bypass": bits(value, b), "present": bits(value, 4 + b), "force": bits(value, 8 + b),
             "lms": bits(value, 12 + b)} for b in range(4)]


def decode_lms_status(value):
    return {"discarded": bits(value, 16, 16), "applied": bits(value, 0, 16)}


def decode_est_status(value):
    return {"busy": bits(value, 0), "branch": bits(value, 1, 2), "pending": bits(value, 4, 4),
            "grants": bits(value, 16, 16)}


EST_OUTCOMES = ("none", "applied", "no lock", "refused", "cancelled", "missed")
EST_SOURCES = ("host", "relock", "retry", "?")


def decode_est_branch(value):
    return {"pending": bits(value, 0), "running": bits(value, 1), "retry": bits(value, 2),
            "forced": bits(value, 3), "outcome": bits(value, 4, 3), "source": bits(value, 8, 2),
            "dropped": bits(value, 10, 6), "ended": bits(value, 16, 16)}


def outcome_name(code):
    return EST_OUTCOMES[code] if code < len(EST_OUTCOMES) else "code %d" % code


def decode_cmd_status(value):
    return {"queue": bits(value, 0, 5), "log": bits(value, 8, 6), "late": bits(value, 16),
            "overflow": bits(value, 17)}


def decode_cmd_log(value):
    return {"valid": bits(value, 31), "late": bits(value, 30), "seq": bits(value, 16, 8)}


def decode_trace_status(value):
    state = bits(value, 0, 3)
    return {"state": state, "state_name": TRACE_STATES[state] if state < len(TRACE_STATES) else "?",
            "triggered": bits(value, 4), "full": bits(value, 5), "overflow": bits(value, 6),
            "cause": bits(value, 8, 4), "host_stop": bits(value, 12), "sdram_reset": bits(value, 16)}


def decode_reset(value):
    return [name for i, name in enumerate(RESET_DOMAINS) if bits(value, i)]


def reset_mask(names):
    mask = 0
    for name in names:
        if name not in RESET_DOMAINS:
            raise ValueError("unknown domain %r: use %s" % (name, ", ".join(RESET_DOMAINS)))
        mask |= 1 << RESET_DOMAINS.index(name)
    return mask


# ============================================================================
# Address names for messages
# ============================================================================
FIXED_NAMES = {
    ID: "ID", VERSION: "VERSION", RESET_CTRL: "RESET_CTRL", RESET_STATUS: "RESET_STATUS",
    CONFIG0: "CONFIG0", CONFIG1: "CONFIG1", BUILD_ID: "BUILD_ID", SAMPLE_INDEX: "SAMPLE_INDEX",
    LINK_STATUS: "LINK_STATUS", LINK_EPOCH: "LINK_EPOCH", BRANCH_STATUS: "BRANCH_STATUS",
    LMS_CTRL: "LMS_CTRL", LMS_MU: "LMS_MU", LMS_C: "LMS_C", LMS_STATUS: "LMS_STATUS",
    EST_LAMBDA: "EST_LAMBDA", EST_STATUS: "EST_STATUS", CMD_INDEX: "CMD_INDEX",
    CMD_DATA0: "CMD_DATA0", CMD_DATA1: "CMD_DATA1", CMD_ISSUE: "CMD_ISSUE",
    CMD_STATUS: "CMD_STATUS", CMD_LOG: "CMD_LOG", CMD_LOG_INDEX: "CMD_LOG_INDEX",
    TRACE_CTRL: "TRACE_CTRL", TRACE_STATUS: "TRACE_STATUS", TRACE_STREAMS: "TRACE_STREAMS",
    TRACE_SELECT0: "TRACE_SELECT0", TRACE_SELECT1: "TRACE_SELECT1",
    TRACE_TRIG_MASK: "TRACE_TRIG_MASK", TRACE_POST: "TRACE_POST",
    TRACE_TRIG_INDEX: "TRACE_TRIG_INDEX", TRACE_TRIG_ADDR: "TRACE_TRIG_ADDR",
    TRACE_START_INDEX: "TRACE_START_INDEX", TRACE_START_ADDR: "TRACE_START_ADDR",
    TRACE_END_INDEX: "TRACE_END_INDEX", TRACE_END_ADDR: "TRACE_END_ADDR", TRACE_HELD: "TRACE_HELD",
    TRACE_LOST: "TRACE_LOST", TRACE_SIZE: "TRACE_SIZE",
}
for _g in range(4):
    FIXED_NAMES[LINK_ERR + _g] = "LINK_ERR_%s" % GROUPS[_g]

EXTRA_NAMES = {}


def register_name(addr):
    """Readable name of a word address, for error messages and tables."""
    if addr in FIXED_NAMES:
        return FIXED_NAMES[addr]
    if addr in EXTRA_NAMES:
        return EXTRA_NAMES[addr]
    kind, branch, fields = model_host.decode_address(addr)
    if kind == "shadow":
        term, tap, imag = fields
        return "SHADOW b%d t%d k%d %s" % (branch, term, tap, "im" if imag else "re")
    if kind == "plan_table":
        plan, term = fields
        return "PLAN_%s b%d p%d" % ("ORTHO" if term == 3 else "TABLE", branch, plan) + \
            ("" if term == 3 else " t%d" % term)
    if kind == "bank":
        plan, term, tap, imag = fields
        return "BANK b%d p%d t%d k%d %s" % (branch, plan, term, tap, "im" if imag else "re")
    if kind == "branch_status" and fields in BRANCH_NAMES:
        return "%s b%d" % (BRANCH_NAMES[fields], branch)
    return "0x%04X" % addr



# ============================================================================
# Link test and eye scan
# ============================================================================
LT_CTRL = 0x0050
LT_STATUS = 0x0051
LT_CLEAR = 0x0052
LT_SCAN = 0x0053
LT_DWELL = 0x0054
LT_RESULT = 0x0055                 # 0x0055 to 0x0057, TXA, TXB, RX
LT_TABLE_SEL = 0x0058
LT_TABLE = 0x0059
LT_LANE = 0x0060                   # 0x0060 + 8 g + i
LANE_ALIGN = 0x0080

LANES = 8
RECEIVE_GROUPS = ("TXA", "TXB", "RX")
TAPS_PER_LANE = 128
DWELL_RANGE = (16, (1 << 20) - 1)
TAP_PS = 25


def group_number(name):
    name = name.upper()
    if name not in GROUPS:
        raise ValueError("group %r: use %s" % (name, ", ".join(GROUPS)))
    return GROUPS.index(name)


def lane_number(text):
    """'TXB3', 'rx7' or 0 to 23."""
    text = text.strip().upper()
    if text.isdigit():
        lane = int(text)
    else:
        for g, name in enumerate(RECEIVE_GROUPS):
            if text.startswith(name) and text[len(name):].isdigit():
                lane = 8 * g + int(text[len(name):])
                break
        else:
            raise ValueError("lane %r: use TXA0 to RX7 or 0 to 23" % text)
        if int(text[len(name):]) >= LANES:
            raise ValueError("lane %r: lanes 0 to 7 of a group" % text)
    if not 0 <= lane < 3 * LANES:
        raise ValueError("lane %r outside 0 to 23" % text)
    return lane


def lane_name(lane):
    return "%s%d" % (RECEIVE_GROUPS[lane // LANES], lane % LANES)


def decode_lt_status(value):
    groups = {}
    for g, name in enumerate(GROUPS):
        byte = bits(value, 8 * g, 8)
        groups[name] = {"test": bits(byte, 0), "clock": bits(byte, 1), "scanning": bits(byte, 2),
                        "valid": bits(byte, 3), "aborted": bits(byte, 4)}
    return groups


def decode_lt_result(value):
    return {"first": bits(value, 0, 7), "length": bits(value, 8, 8), "centre": bits(value, 16, 7),
            "cut": bits(value, 23), "runs": bits(value, 24, 8)}


def decode_lt_lane(value):
    return {"errors": bits(value, 0, 16), "heard": bits(value, 16, 3), "locked": bits(value, 19),
            "lost": bits(value, 20), "inverted": bits(value, 21)}


def decode_lane_align(value):
    return {"tap": bits(value, 0, 7), "eye": bits(value, 7), "offset": bits(value, 8, 8)}


def passing_runs(counts):
    """(first, length) of every run of taps with no error, in tap order."""
    runs, first = [], None
    for tap, count in enumerate(list(counts) + [1]):
        if count == 0 and first is None:
            first = tap
        elif count != 0 and first is not None:
            runs.append((first, tap - first))
            first = None
    return runs


# ============================================================================
# Memory test and read capture phase scan
# ============================================================================
MT_CTRL = 0x00A0
MT_PATTERNS = 0x00A1
MT_BASE = 0x00A2
MT_LENGTH = 0x00A3
MT_STATUS = 0x00A4
MT_FAIL_ADDR = 0x00A5
MT_FAIL_EXPECT = 0x00A6
MT_FAIL_READ = 0x00A7
MT_ERR_MASK = 0x00A8
MT_ERR_COUNT = 0x00A9
MT_WORDS = 0x00AA
MT_CYCLES = 0x00AB
MT_PHASE = 0x00AC
MT_SCAN_LENGTH = 0x00AD
MT_SCAN_RESULT = 0x00AE
MT_STEP = 0x00B0                   # 0x00B0 + j, step j - 5

MT_START, MT_SCAN, MT_ABORT, MT_DISCARD = 1, 2, 4, 8
MT_PATTERN_NAMES = ("address walk", "address in address", "data bus walk", "PRBS data")
SDRAM_WORDS = 1 << 24
SDRAM_CYCLE_NS = 1e3 / 122.88
PHASE_STEPS = (-5, 10)
PHASE_STEP_PS = 254.3
PHASE_BUILT_IN_NS = 3.05


def decode_mt_status(value):
    return {"running": bits(value, 0), "done": bits(value, 1), "failed": bits(value, 2),
            "aborted": bits(value, 3), "scanning": bits(value, 4), "scan_done": bits(value, 5),
            "step": sign_extend(bits(value, 8, 8), 8)}


def decode_mt_fail_addr(value):
    return {"address": bits(value, 0, 24), "pattern": bits(value, 24, 3)}


def decode_scan_result(value):
    return {"passing": bits(value, 0, 16), "length": bits(value, 16, 5), "first": bits(value, 21, 4) - 5,
            "centre": bits(value, 25, 4) - 5, "runs": bits(value, 29, 3)}


def pattern_mask(names):
    mask = 0
    for name in names:
        key = name.strip().lower().replace("-", " ")
        aliases = {"walk": 0, "address": 0, "address walk": 0, "aia": 1, "address in address": 1,
                   "data": 2, "data bus walk": 2, "prbs": 3, "prbs data": 3}
        if key not in aliases:
            raise ValueError("pattern %r: use walk, aia, data or prbs" % name)
        mask |= 1 << aliases[key]
    return mask


for _lane in range(3 * LANES):
    EXTRA_NAMES[LT_LANE + _lane] = "LT_LANE %s" % lane_name(_lane)
    EXTRA_NAMES[LANE_ALIGN + _lane] = "LANE_ALIGN %s" % lane_name(_lane)
for _g in range(3):
    EXTRA_NAMES[LT_RESULT + _g] = "LT_RESULT_%s" % RECEIVE_GROUPS[_g]
for _j in range(16):
    EXTRA_NAMES[MT_STEP + _j] = "MT_STEP %+d" % (_j - 5)
EXTRA_NAMES.update({
    LT_CTRL: "LT_CTRL", LT_STATUS: "LT_STATUS", LT_CLEAR: "LT_CLEAR", LT_SCAN: "LT_SCAN",
    LT_DWELL: "LT_DWELL", LT_TABLE_SEL: "LT_TABLE_SEL", LT_TABLE: "LT_TABLE", MT_CTRL: "MT_CTRL",
    MT_PATTERNS: "MT_PATTERNS", MT_BASE: "MT_BASE", MT_LENGTH: "MT_LENGTH", MT_STATUS: "MT_STATUS",
    MT_FAIL_ADDR: "MT_FAIL_ADDR", MT_FAIL_EXPECT: "MT_FAIL_EXPECT", MT_FAIL_READ: "MT_FAIL_READ",
    MT_ERR_MASK: "MT_ERR_MASK", MT_ERR_COUNT: "MT_ERR_COUNT", MT_WORDS: "MT_WORDS",
    MT_CYCLES: "MT_CYCLES", MT_PHASE: "MT_PHASE", MT_SCAN_LENGTH: "MT_SCAN_LENGTH",
    MT_SCAN_RESULT: "MT_SCAN_RESULT",
})
