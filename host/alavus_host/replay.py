# ----------------------------------------------------------------------------
# replay.py : held branch trace replayed through the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

from alavus_host import tracefile

try:
    from model import fixed
    from model import host as regmap
except ImportError:
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
    from model import fixed
    from model import host as regmap

# ----------------------------------------------------------------------------
# Register snapshots
# ----------------------------------------------------------------------------
# BRANCH_STATUS is read ahead of EST_BRANCH: a branch out of bypass at the
# BRANCH_STATUS read has raised the relock request of any earlier outage,
# so the EST_BRANCH read after it shows that request.

GLOBAL_REGISTERS = (
    ("RESET_STATUS",  0x0003),
    ("LINK_STATUS",   0x0011),
    ("LINK_ERR_0",    0x0012),
    ("LINK_ERR_1",    0x0013),
    ("LINK_ERR_2",    0x0014),
    ("LINK_ERR_3",    0x0015),
    ("LINK_EPOCH",    0x0016),
    ("BRANCH_STATUS", 0x0018),
    ("LMS_CTRL",      0x0020),
    ("LMS_MU",        0x0021),
    ("LMS_C",         0x0022),
    ("LMS_STATUS",    0x0023),
    ("EST_STATUS",    0x0025),
    ("CMD_STATUS",    0x0034),
)
BRANCH_REGISTERS = (
    ("DELAY",      0x0),
    ("PHASE_IM3",  0x1),
    ("PHASE_IM5",  0x2),
    ("PLAN",       0x3),
    ("EST_BRANCH", 0x4),
    ("EST_GRANT",  0x5),
    ("EST_END",    0x6),
    ("EST_LAG",    0x7),
)
SAMPLE_INDEX = 0x0010

RESET_CORE, RESET_LMS = 1, 2
CMD_LOG_OVERFLOW = 1 << 17
INDEX_MOD = 1 << 32

# local index origin of the model run: a multiple of the NCO period, so the
# phase and the LMS slots of the local index are those of the sample index
ORIGIN_STEP = 1 << 17
ORIGIN_MARGIN = 2048

# samples after a plan select before the basis (5) and the estimate (12)
# hold no sample of the previous plan
BASIS_SETTLE = 5
ESTIMATE_SETTLE = 12
# carrier samples behind the basis sample u(n): e(n - 10) to e(n)
BASIS_SPAN = 10


def snapshot_reads(branch):
    """(name, address) in read order; SAMPLE_INDEX opens and closes the snapshot."""
    base = regmap.BRANCH_BASE + regmap.BRANCH_STRIDE * branch
    reads = [("FIRST_INDEX", SAMPLE_INDEX)] + list(GLOBAL_REGISTERS)
    reads += [(name, base + offset) for name, offset in BRANCH_REGISTERS]
    return reads + [("LAST_INDEX", SAMPLE_INDEX)]


def plan_reads(branch, plan):
    reads = [("TABLE_%d" % t, regmap.plan_table_address(branch, plan, t)) for t in range(4)]
    for t in range(regmap.TERMS):
        for k in range(regmap.TAPS):
            for imag in range(2):
                reads.append(("BANK_%d_%d_%d" % (t, k, imag), regmap.bank_address(branch, plan, t, k, imag)))
    return reads


def snapshot_from_values(branch, values):
    names = [name for name, _ in snapshot_reads(branch)]
    if len(values) != len(names):
        raise ValueError("%d snapshot values, %d registers" % (len(values), len(names)))
    registers = {name: int(value) & 0xFFFFFFFF for name, value in zip(names, values)}
    return {"first_index": registers.pop("FIRST_INDEX"), "last_index": registers.pop("LAST_INDEX"),
            "registers": registers}


def plan_from_values(plan, values):
    if len(values) != 4 + 2 * regmap.TERMS * regmap.TAPS:
        raise ValueError("%d plan values, 52 expected" % len(values))
    return {"plan": plan, "table": [int(v) & 0xFFFFFFFF for v in values[:4]],
            "bank": [regmap.sign_extend(int(v), 18) for v in values[4:]]}


def take_snapshot(read, branch):
    """Snapshot through read(address) -> value, for the bench host."""
    return snapshot_from_values(branch, [read(address) for _, address in snapshot_reads(branch)])


def read_plan(read, branch, plan):
    return plan_from_values(plan, [read(address) for _, address in plan_reads(branch, plan)])


# ----------------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------------

class Refused(Exception):
    def __init__(self, reasons):
        super().__init__("; ".join(reasons))
        self.reasons = list(reasons)


@dataclass
class State:
    delay: int
    offset: tuple
    plan: int
    force: int
    lms_en: int
    lms_global: int
    lms_mu: int
    lms_c: int

    @classmethod
    def from_snapshot(cls, snapshot, branch):
        regs = snapshot["registers"]
        status = regs["BRANCH_STATUS"]
        return cls(delay=regs["DELAY"] & 0x7FF,
                   offset=(regs["PHASE_IM3"] & 0x3FFFF, regs["PHASE_IM5"] & 0x3FFFF),
                   plan=regs["PLAN"] & 0x3F, force=(status >> (8 + branch)) & 1,
                   lms_en=(status >> (12 + branch)) & 1, lms_global=regs["LMS_CTRL"] & 1,
                   lms_mu=regs["LMS_MU"] & 0xFFFF, lms_c=regs["LMS_C"] & 0xFFFFF)

    def apply(self, cmd):
        if cmd.kind == regmap.PLAN_SELECT:
            self.plan = cmd.plan
        elif cmd.kind == regmap.DELAY:
            self.delay = min(cmd.data0 & 0xFFFFFFFF, fixed.DEPTH - 1)
        elif cmd.kind == regmap.PHASE:
            self.offset = (cmd.data0 & 0x3FFFF, cmd.data1 & 0x3FFFF)
        elif cmd.kind == regmap.BYPASS:
            self.force = cmd.data0 & 1
        elif cmd.kind == regmap.LMS_EN:
            self.lms_en = cmd.data0 & 1
        elif cmd.kind == regmap.LMS_MU:
            self.lms_mu = cmd.data0 & 0xFFFF
        elif cmd.kind == regmap.LMS_C:
            self.lms_c = cmd.data0 & 0xFFFFF
        elif cmd.kind == regmap.LMS_CTRL:
            self.lms_global = cmd.data0 & 1


@dataclass
class Plan:
    """What the conditions established: the replay's start, its commands and its ranges."""
    branch: int
    start: int                 # START_INDEX, unwrapped
    end: int
    select: object             # the PLAN_SELECT the replay starts from
    state: State               # in effect at START_INDEX
    commands: list             # applied in (START, END], model Commands with unwrapped indices
    table: list
    bank: np.ndarray           # (3, 8, 2)
    streams: dict
    warnings: list = field(default_factory=list)


def _unwrap(value, reference):
    return reference + (((value - reference + (1 << 31)) % INDEX_MOD) - (1 << 31))


def _commands(header, branch, start):
    out = []
    for number, entry in enumerate(header.get("commands", [])):
        try:
            cmd = regmap.Command(index=_unwrap(int(entry["applied"]), start), kind=int(entry["kind"]),
                                 branch=int(entry.get("branch", 0)), plan=int(entry.get("plan", 0)),
                                 data0=int(entry.get("data0", 0)), data1=int(entry.get("data1", 0)),
                                 seq=int(entry.get("seq", 0)))
        except (KeyError, TypeError, ValueError):
            raise Refused(["command entry %d is incomplete: %r" % (number, entry)]) from None
        if cmd.branch == branch or regmap.is_global(cmd.kind):
            out.append(cmd)
    order = sorted(range(len(out)), key=lambda i: (out[i].index, i))
    return [out[i] for i in order]


def _name(cmd):
    return "%s (seq %d) at %d" % (regmap.COMMAND_NAMES.get(cmd.kind, "type %d" % cmd.kind), cmd.seq, cmd.index)


def prepare(header, words):
    """Checks the replay conditions; returns a Plan or raises Refused with every reason found."""
    try:
        regs = tracefile.check_header(header)
        streams = tracefile.decode(header, words)
    except tracefile.TraceError as error:
        raise Refused(["trace: %s" % error]) from None

    config = header.get("configuration")
    if not isinstance(config, dict) or "branch" not in config:
        raise Refused(["the header has no branch configuration"])
    branch = int(config["branch"])
    if not 0 <= branch <= 3:
        raise Refused(["branch %d outside 0 to 3" % branch])
    reasons = []

    # streams
    needed = [tracefile.source_number(branch, kind) for kind in ("carrier1", "carrier2", "receive", "residual")]
    missing = [tracefile.source_name(s) for s in needed if s not in streams]
    if missing:
        reasons.append("streams missing: %s (the replay needs both carriers, the receive stream and the "
                       "residual of the branch)" % ", ".join(missing))

    # snapshots
    snapshots = {}
    for name in ("before", "after"):
        snapshot = config.get(name)
        wanted = [n for n, _ in snapshot_reads(branch)[1:-1]]
        if (not isinstance(snapshot, dict) or "registers" not in snapshot
                or any(n not in snapshot["registers"] for n in wanted)):
            reasons.append("no complete register snapshot %s the capture" % name)
        else:
            snapshots[name] = snapshot
    if len(snapshots) < 2 or missing:
        raise Refused(reasons)

    start = regs["TRACE_START_INDEX"]
    end = start + regs["TRACE_HELD"] - 1
    before, after = snapshots["before"], snapshots["after"]
    b_first, b_last = (_unwrap(before[key], start) for key in ("first_index", "last_index"))
    a_first, a_last = (_unwrap(after[key], start) for key in ("first_index", "last_index"))
    if b_last > start:
        reasons.append("the before snapshot ends at %d, after the first held sample %d" % (b_last, start))
    if a_first <= end:
        reasons.append("the after snapshot starts at %d, not after the last held sample %d" % (a_first, end))

    # presence: only the snapshots and the relock requests show it
    b_regs, a_regs = before["registers"], after["registers"]
    for name, snap in (("before", b_regs), ("after", a_regs)):
        status = snap["BRANCH_STATUS"]
        if not (status >> (4 + branch)) & 1:
            reasons.append("branch %d absent at the %s snapshot" % (branch, name))
        if (status >> branch) & 1:
            reasons.append("branch %d in bypass at the %s snapshot (BRANCH_STATUS %08x)" % (branch, name, status))
        if snap["RESET_STATUS"] & (RESET_CORE | RESET_LMS):
            reasons.append("core or lms domain in reset at the %s snapshot" % name)
        if snap["EST_BRANCH"] & 0x7:
            reasons.append("estimate request pending, running or retry waiting at the %s snapshot "
                           "(EST_BRANCH %08x)" % (name, snap["EST_BRANCH"]))
    if (b_regs["EST_BRANCH"] ^ a_regs["EST_BRANCH"]) & 0xFFFFFC00:
        reasons.append("an estimate request of branch %d was raised between the snapshots (EST_BRANCH %08x, "
                       "then %08x): a relock after lost samples, a host ESTIMATE or a retry"
                       % (branch, b_regs["EST_BRANCH"], a_regs["EST_BRANCH"]))
    groups = (0 if branch < 2 else 1, 2)
    for group in groups:
        label = ("TXA", "TXB", "RX")[group]
        key = "LINK_ERR_%d" % group
        if b_regs[key] != a_regs[key]:
            reasons.append("%s retrained or saw CRC errors between the snapshots (LINK_ERR %08x, then %08x)"
                           % (label, b_regs[key], a_regs[key]))
        if (b_regs["LINK_EPOCH"] ^ a_regs["LINK_EPOCH"]) >> (8 * group) & 0xFF:
            reasons.append("%s changed its epoch between the snapshots" % label)
    status = header["trace"]["TRACE_STATUS"]
    if status & tracefile.CAUSE_BYPASS:
        reasons.append("the capture was triggered by a bypass entry, which the cause bits do not assign to a branch")
    if status & tracefile.CAUSE_GROUP_DOWN:
        reasons.append("the capture was triggered by a receive group going down")
    if a_regs["CMD_STATUS"] & CMD_LOG_OVERFLOW:
        reasons.append("the command log overflowed, so the applied commands are not all known")

    # commands and the state they give
    commands = _commands(header, branch, start)
    state = State.from_snapshot(before, branch)
    window = []
    predicted = State(**vars(state))
    for cmd in commands:
        if cmd.index <= b_first:
            continue
        if cmd.index <= b_last or a_first < cmd.index <= a_last:
            reasons.append("%s was applied during a snapshot" % _name(cmd))
            continue
        if cmd.index > a_last:
            continue
        predicted.apply(cmd)
        if cmd.index <= start:
            state.apply(cmd)
        elif cmd.index <= end:
            window.append(cmd)
        if cmd.kind == regmap.ESTIMATE:
            reasons.append("%s: an estimate changes the delay and offsets outside the command log" % _name(cmd))
    seen = State.from_snapshot(after, branch)
    changed = [key for key in vars(seen) if getattr(seen, key) != getattr(predicted, key)]
    if changed:
        reasons.append("the after snapshot differs from the before snapshot and the logged commands in %s "
                       "(a command missing from the header, an estimate result or a reset)" % ", ".join(changed))

    # the plan select the replay starts from
    selects = [c for c in commands if c.kind == regmap.PLAN_SELECT and b_last < c.index <= a_first]
    select = selects[-1] if selects else None
    if select is None or select.index < start:
        reasons.append("no PLAN_SELECT of branch %d inside the held trace: the active set is not readable, "
                       "so the replay starts at a plan select whose set a BANK read returns" % branch)
        raise Refused(reasons)
    if select.index > end:
        reasons.append("%s lies after the held trace, and the BANK read returns the set it stored" % _name(select))
        raise Refused(reasons)
    plan_data = config.get("plan")
    if (not isinstance(plan_data, dict) or plan_data.get("plan") != select.plan
            or len(plan_data.get("table", [])) != 4 or len(plan_data.get("bank", [])) != 48):
        reasons.append("the header has no plan table entry and bank of plan %d read after the capture" % select.plan)
        raise Refused(reasons)
    if (a_regs["PLAN"] & 0x3F) != select.plan:
        reasons.append("plan %d active at the after snapshot, the last select chose %d" % (a_regs["PLAN"] & 0x3F,
                                                                                          select.plan))
    for cmd in window:
        if cmd.kind == regmap.COMMIT and cmd.index >= select.index:
            reasons.append("%s after the plan select loads a shadow set the replay does not know" % _name(cmd))

    # delay line full of traced samples from BASIS_SPAN before the first exact basis sample
    delays = [(start, state.delay)]
    for cmd in window:
        if cmd.kind == regmap.DELAY:
            delays.append((cmd.index, min(cmd.data0 & 0xFFFFFFFF, fixed.DEPTH - 1)))
    first_needed = select.index + BASIS_SETTLE - BASIS_SPAN
    for i, (since, delay) in enumerate(delays):
        until = delays[i + 1][0] if i + 1 < len(delays) else end + 1
        low = max(since, first_needed)
        if low < until and low - delay < start:
            reasons.append("the trace starts at %d, %d samples too late: with D = %d the delay line holds traced "
                           "samples from %d, and the replay needs them from %d (the plan select at %d minus D + 5)"
                           % (start, start - (low - delay), delay, start + delay, low, select.index))

    # the first LMS block after the select must not capture basis samples of the previous plan
    period = 4 * fixed.LMS_SLOT
    first_slot = fixed.LMS_SLOT * branch + period * (select.index // period)
    for slot_start in (first_slot, first_slot + period):
        history = slot_start - fixed.LMS_HISTORY
        if select.index < history < select.index + BASIS_SETTLE:
            reasons.append("the plan select at %d falls %d samples before the history of the LMS block at %d, "
                           "which would capture basis samples of the previous plan"
                           % (select.index, history - select.index, slot_start))
    if end - tracefile.source_lag(needed[3]) < select.index + ESTIMATE_SETTLE:
        reasons.append("no residual sample to compare: the held trace ends %d samples after the plan select"
                       % (end - select.index))
    if reasons:
        raise Refused(reasons)

    bank = np.array(plan_data["bank"], dtype=np.int64).reshape(regmap.TERMS, regmap.TAPS, 2)
    return Plan(branch=branch, start=start, end=end, select=select, state=state, commands=window,
                table=[int(w) for w in plan_data["table"]], bank=bank, streams=streams)


# ----------------------------------------------------------------------------
# Model run
# ----------------------------------------------------------------------------

class ReplayBranch(fixed.Branch):
    """The model branch with the active set of the starting plan select taken from the BANK read."""

    def __init__(self, *args, select_index=None, start_set=None, **kwargs):
        self.select_index = select_index
        self.start_set = start_set
        super().__init__(*args, **kwargs)

    def _command(self, n, cmd):
        super()._command(n, cmd)
        if cmd.kind == regmap.PLAN_SELECT and n == self.select_index:
            self.A = self.start_set.copy()


@dataclass
class StreamResult:
    name: str
    first: int
    last: int
    compared: int = 0
    mismatches: int = 0
    first_mismatch: tuple = None     # (sample, trace index, traced word, model word)


@dataclass
class Result:
    branch: int
    start: int
    end: int
    select: int
    streams: list
    lms_updates: list

    @property
    def mismatches(self):
        return sum(s.mismatches for s in self.streams)

    def first_mismatch(self):
        found = [(s.first_mismatch, s.name) for s in self.streams if s.first_mismatch]
        return min(found) if found else None


def _truncated_word(values):
    """Bits 17:2 of 18-bit I and Q, as the trace tap takes the basis and the estimate."""
    values = np.asarray(values, dtype=np.int64) >> 2
    return ((values[..., 0] & 0xFFFF) << 16) | (values[..., 1] & 0xFFFF)


def run(plan):
    origin = ((plan.start - ORIGIN_MARGIN) // ORIGIN_STEP) * ORIGIN_STEP

    def local(n):
        return n - origin

    length = local(plan.end) + 1
    begin = local(plan.start)
    branch = plan.branch

    tx = np.zeros((length, 2, 2), dtype=np.int64)
    rx = np.zeros((length, 2), dtype=np.int64)
    for c, kind in enumerate(("carrier1", "carrier2")):
        tx[begin:, c] = tracefile.to_iq(plan.streams[tracefile.source_number(branch, kind)])
    rx[begin:] = tracefile.to_iq(plan.streams[tracefile.source_number(branch, "receive")])

    events = []
    for cmd in plan.commands:
        moved = regmap.Command(local(cmd.index), cmd.kind, cmd.branch, cmd.plan, cmd.data0, cmd.data1, cmd.seq)
        events.append((moved.index, 1, ("command", moved)))
    model = ReplayBranch(branch, tx, rx, np.ones(length, dtype=bool), events,
                         select_index=local(plan.select.index), start_set=plan.bank)

    state = plan.state
    model.plan = state.plan
    model.PT[plan.select.plan] = plan.table
    model.params = fixed.PlanParams.from_words(plan.table)
    model.delay = state.delay
    model.offset = list(state.offset)
    model.force = state.force
    model.lms_en = state.lms_en
    model.lms_global = state.lms_global
    model.lms_mu = state.lms_mu
    model.lms_c = state.lms_c
    model.lms_regs = [(-(1 << 40), state.lms_mu, state.lms_c)]
    model.simulate()

    results = []
    checks = [("residual", plan.select.index + ESTIMATE_SETTLE, lambda n: fixed.iq_to_word(model.r[n]))]
    checks += [("t%d" % t, plan.select.index + BASIS_SETTLE,
                lambda n, t=t: _truncated_word(model.u[t][fixed.PAD + n])) for t in range(3)]
    checks += [("estimate", plan.select.index + ESTIMATE_SETTLE, lambda n: _truncated_word(model.est[n]))]
    for kind, first, produce in checks:
        source = tracefile.source_number(branch, kind)
        if source not in plan.streams:
            continue
        lag = tracefile.source_lag(source)
        last = plan.end - lag
        samples = np.arange(first, last + 1)
        traced = plan.streams[source][samples + lag - plan.start].astype(np.int64)
        modelled = produce(local(samples)).astype(np.int64)
        bad = np.flatnonzero(traced != modelled)
        result = StreamResult(kind, first, last, compared=len(samples), mismatches=len(bad))
        if len(bad):
            i = bad[0]
            result.first_mismatch = (int(samples[i]) % INDEX_MOD, int(samples[i] + lag) % INDEX_MOD,
                                     int(traced[i]), int(modelled[i]))
        results.append(result)

    updates = [entry["index"] + origin for entry in model.lms_log
               if entry["valid"] and entry["index"] + origin > plan.select.index]
    return Result(branch=branch, start=plan.start % INDEX_MOD, end=plan.end % INDEX_MOD,
                  select=plan.select.index % INDEX_MOD, streams=results, lms_updates=updates)


def replay(header, words):
    return run(prepare(header, words))


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(result):
    lines = ["branch %d, held %d to %d, replay from the PLAN_SELECT at %d"
             % (result.branch, result.start, result.end, result.select),
             "LMS updates replayed at %s" % (", ".join(str(i) for i in result.lms_updates) or "none"),
             "%-9s  %10s  %10s  %8s  %10s" % ("stream", "first", "last", "compared", "mismatches")]
    for s in result.streams:
        lines.append("%-9s  %10d  %10d  %8d  %10d" % (s.name, s.first, s.last, s.compared, s.mismatches))
    first = result.first_mismatch()
    if first is None:
        lines.append("0 mismatches")
    else:
        (sample, index, traced, modelled), name = first
        lines.append("%d mismatches, first in %s at sample %d (trace index %d): traced %08x, model %08x"
                     % (result.mismatches, name, sample, index, traced, modelled))
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay a held branch trace through the bit-exact model.")
    parser.add_argument("trace", help="trace file with the branch configuration in its header")
    args = parser.parse_args(argv)
    try:
        header, words = tracefile.read(args.trace)
        result = replay(header, words)
    except tracefile.TraceError as error:
        print("replay refused: %s" % error)
        return 2
    except Refused as refusal:
        print("replay refused:")
        for reason in refusal.reasons:
            print("  %s" % reason)
        return 2
    print(report(result))
    return 0 if result.mismatches == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
