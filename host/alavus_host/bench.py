# ----------------------------------------------------------------------------
# bench.py : bench operations on one image
# ----------------------------------------------------------------------------

import time
from dataclasses import dataclass, field

import numpy as np

from alavus_host import plans, regs, replay, tracefile
from alavus_host.protocol import BenchError, Bridge, StatusError
from model import fixed, host as model_host

PLAN_SELECT, COMMIT, DELAY, PHASE, BYPASS, LMS_EN, ESTIMATE, LMS_MU, LMS_C, LMS_CTRL = range(1, 11)
GLOBAL_TYPES = (LMS_MU, LMS_C, LMS_CTRL)


class ImageError(BenchError):
    """The image is not one the package knows."""


class CommandError(BenchError):
    """A staged command was not applied as asked."""


class WaitTimeout(BenchError):
    """The image did not reach a state in time."""


@dataclass
class Identity:
    id: int
    version: int
    build_id: int
    sizes: regs.Sizes


@dataclass
class Applied:
    seq: int
    kind: int
    branch: int
    requested: int
    index: int = None
    late: bool = False
    plan: int = 0
    data0: int = 0
    data1: int = 0

    def text(self):
        scope = "global" if self.kind in GLOBAL_TYPES else "branch %d" % self.branch
        state = "applied at %d%s" % (self.index, " (late)" if self.late else "") \
            if self.index is not None else "pending"
        return "%-11s %-8s seq %3d requested %d, %s" % (regs.COMMAND_NAMES[self.kind], scope, self.seq,
                                                         self.requested, state)


@dataclass
class EstimateResult:
    branch: int
    outcome: str
    source: str
    grant: int
    end: int
    lag: int
    delay: int
    offsets: tuple
    command: Applied = None


@dataclass
class TraceCapture:
    sources: list
    size: int
    post: int
    positions: dict
    status: dict
    words: np.ndarray = field(default=None)


class Bench:
    """One image behind a transport."""

    def __init__(self, transport, sizes=None):
        self.transport = transport
        self.bridge = Bridge(transport)
        self.sizes = sizes
        self.seq = None
        self.log = {}

    # ========================================================================
    # Basics
    # ========================================================================
    def read(self, addr):
        return self.bridge.read(addr)

    def write(self, addr, data):
        self.bridge.write(addr, data)

    def sample_index(self):
        return self.bridge.read(regs.SAMPLE_INDEX)

    def wait_until(self, what, test, timeout_samples):
        """Polls test() until it returns a true value; the limit is in samples of the image."""
        start = self.sample_index()
        while True:
            value = test()
            if value:
                return value
            now = self.sample_index()
            if (now - start) & 0xFFFFFFFF > timeout_samples:
                raise WaitTimeout("%s: not reached within %d samples (index %d to %d)"
                                  % (what, timeout_samples, start, now))
            self.transport.pause(0.001)

    # ========================================================================
    # Identify
    # ========================================================================
    def identify(self, accept_unknown=False):
        ident = self.bridge.read(regs.ID)
        if ident != regs.ID_VALUE:
            raise ImageError("ID 0x%08X is not an alavus-pim image (0x%08X expected)" % (ident, regs.ID_VALUE))
        version = self.bridge.read(regs.VERSION)
        try:
            config0, config1, build_id = self.bridge.read_many([regs.CONFIG0, regs.CONFIG1, regs.BUILD_ID])
        except StatusError as error:
            raise ImageError("VERSION %s reports no sizes (%s); this package drives release 3 images"
                             % (regs.version_text(version), error)) from None
        sizes = regs.decode_config(config0, config1)
        identity = Identity(ident, version, build_id, sizes)
        known = regs.KNOWN_IMAGES.get(version)
        if not accept_unknown:
            if known is None:
                raise ImageError("VERSION %s is not known to this package (known: %s)"
                                 % (regs.version_text(version),
                                    ", ".join(regs.version_text(v) for v in regs.KNOWN_IMAGES)))
            if sizes != known:
                raise ImageError("VERSION %s reports sizes %s, the package knows %s"
                                 % (regs.version_text(version), sizes, known))
        self.sizes = sizes
        return identity

    # ========================================================================
    # Status
    # ========================================================================
    STATUS_ADDRESSES = [regs.RESET_STATUS, regs.SAMPLE_INDEX, regs.LINK_STATUS, regs.LINK_ERR,
                        regs.LINK_ERR + 1, regs.LINK_ERR + 2, regs.LINK_ERR + 3, regs.LINK_EPOCH,
                        regs.BRANCH_STATUS, regs.LMS_CTRL, regs.LMS_MU, regs.LMS_C, regs.LMS_STATUS,
                        regs.EST_LAMBDA, regs.EST_STATUS, regs.CMD_STATUS, regs.TRACE_STATUS,
                        regs.TRACE_HELD, regs.TRACE_LOST]

    def status(self):
        reset = self.bridge.read(regs.RESET_STATUS)
        if reset & 1:
            return {"reset": regs.decode_reset(reset), "core": None}
        values = dict(zip(self.STATUS_ADDRESSES, self.bridge.read_many(self.STATUS_ADDRESSES)))
        branch_addrs = [regs.branch_register(b, offset) for b in range(4)
                        for offset in (regs.BRANCH_DELAY, regs.BRANCH_PLAN, regs.BRANCH_EST)]
        branch_values = self.bridge.read_many(branch_addrs)
        links = regs.decode_link_status(values[regs.LINK_STATUS])
        epochs = values[regs.LINK_EPOCH]
        for g, name in enumerate(regs.GROUPS):
            links[name].update(regs.decode_link_err(values[regs.LINK_ERR + g]))
            links[name]["epoch"] = (epochs >> (8 * g)) & 0xFF if g < 3 else None
        branches = regs.decode_branch_status(values[regs.BRANCH_STATUS])
        for b in range(4):
            delay, plan, est = branch_values[3 * b:3 * b + 3]
            branches[b].update({"delay": delay, "plan": plan, "est": regs.decode_est_branch(est)})
        return {
            "reset": regs.decode_reset(reset),
            "index": values[regs.SAMPLE_INDEX],
            "links": links,
            "branches": branches,
            "lms": {"enable": values[regs.LMS_CTRL] & 1, "mu": values[regs.LMS_MU], "c": values[regs.LMS_C],
                    **regs.decode_lms_status(values[regs.LMS_STATUS])},
            "estimator": {"lambda": values[regs.EST_LAMBDA], **regs.decode_est_status(values[regs.EST_STATUS])},
            "queue": regs.decode_cmd_status(values[regs.CMD_STATUS]),
            "trace": {**regs.decode_trace_status(values[regs.TRACE_STATUS]),
                      "held": values[regs.TRACE_HELD], "lost": values[regs.TRACE_LOST]},
        }

    def wait_links_up(self, timeout_samples=65536):
        def up():
            links = regs.decode_link_status(self.bridge.read(regs.LINK_STATUS))
            return all(links[name]["up"] for name in regs.GROUPS)
        return self.wait_until("every link group up", up, timeout_samples)

    # ========================================================================
    # Domain resets
    # ========================================================================
    def reset(self, domains, action="pulse"):
        """Holds, releases or pulses domain resets; returns the domains then in reset."""
        if action not in ("hold", "release", "pulse"):
            raise ValueError("reset action %r: use hold, release or pulse" % action)
        mask = regs.reset_mask(domains)
        held = self.bridge.read(regs.RESET_CTRL)
        if action in ("hold", "pulse"):
            self.bridge.write(regs.RESET_CTRL, held | mask)
        if action in ("release", "pulse"):
            self.bridge.write(regs.RESET_CTRL, held & ~mask)

            # released domains leave RESET_STATUS after their synchronizers
            deadline = time.monotonic() + self.transport.reply_timeout(64)
            while regs.reset_mask(regs.decode_reset(self.bridge.read(regs.RESET_STATUS))) & mask:
                if time.monotonic() > deadline:
                    raise WaitTimeout("domains %s still in reset after the release" % ", ".join(domains))
                self.transport.pause(0.001)
        return regs.decode_reset(self.bridge.read(regs.RESET_STATUS))

    # ========================================================================
    # Staged commands
    # ========================================================================
    def _next_seq(self):
        if self.seq is None:
            # a fresh start per session keeps clear of entries a previous one left
            self.seq = (self.sample_index() >> 3) & 0xFF
        self.seq = (self.seq + 1) & 0xFF
        return self.seq

    def resolve_index(self, index=None, lead=None):
        """An absolute index, or the current index plus a lead ('+N' or None)."""
        if isinstance(index, str):
            text = index.strip()
            if text.startswith("+"):
                return (self.sample_index() + int(text[1:], 0)) & 0xFFFFFFFF
            return int(text, 0)
        if index is None:
            return (self.sample_index() + (lead if lead is not None else self.transport.default_lead)) & 0xFFFFFFFF
        return index

    def stage(self, kind, branch=0, plan=0, data0=0, data1=0, index=None):
        """Queues one command; returns its Applied record (pending)."""
        if kind not in regs.COMMAND_NAMES:
            raise ValueError("command type %d unknown" % kind)
        if not 0 <= branch < 4 or not 0 <= plan < 64:
            raise ValueError("branch %d or plan %d out of range" % (branch, plan))
        index = self.resolve_index(index)
        seq = self._next_seq()
        issue = regs.issue_word(kind, branch, plan, seq)
        pairs = [(regs.CMD_INDEX, index), (regs.CMD_DATA0, data0 & 0xFFFFFFFF),
                 (regs.CMD_DATA1, data1 & 0xFFFFFFFF)]
        self.bridge.write_many(pairs)
        for attempt in range(200):
            try:
                self.bridge.write(regs.CMD_ISSUE, issue)
                break
            except StatusError:
                # The type is valid, so a refusal means a full queue, which can
                # drain before CMD_STATUS is read; a core in reset refuses the read.
                self.bridge.read(regs.CMD_STATUS)
                self.collect_log()
                self.transport.pause(0.001)
        else:
            raise CommandError("command queue stayed full, %s not issued" % regs.COMMAND_NAMES[kind])
        record = Applied(seq, kind, branch, index, plan=plan, data0=data0 & 0xFFFFFFFF,
                         data1=data1 & 0xFFFFFFFF)
        self.log[seq] = record
        return record

    def collect_log(self):
        """Pops every log entry the image holds; returns the records they complete."""
        done = []
        while True:
            entry, applied = self.bridge.read_many([regs.CMD_LOG, regs.CMD_LOG_INDEX])
            fields = regs.decode_cmd_log(entry)
            if not fields["valid"]:
                return done
            record = self.log.get(fields["seq"])
            if record is None or record.index is not None:
                record = Applied(fields["seq"], 0, 0, None)
                self.log.setdefault(("foreign", len(self.log)), record)
            record.index, record.late = applied, bool(fields["late"])
            done.append(record)

    def wait_applied(self, records, timeout_samples=None):
        records = list(records)
        if timeout_samples is None:
            last = max(r.requested for r in records)
            timeout_samples = max(((last - self.sample_index()) & 0xFFFFFFFF) + 4096, 4096)
            if timeout_samples > 1 << 31:
                timeout_samples = 4096

        def all_applied():
            self.collect_log()
            return all(r.index is not None for r in records)

        self.wait_until("log entries of %s" % ", ".join("seq %d" % r.seq for r in records), all_applied,
                        timeout_samples)
        return records

    def command(self, kind, branch=0, plan=0, data0=0, data1=0, index=None, wait=True):
        record = self.stage(kind, branch, plan, data0, data1, index)
        if wait:
            self.wait_applied([record])
        return record

    # ========================================================================
    # Plans and coefficients
    # ========================================================================
    def active_plan(self, branch):
        return self.bridge.read(regs.branch_register(branch, regs.BRANCH_PLAN))

    def write_plan_table(self, branch, plan, table):
        self.bridge.write_many([(regs.plan_table_address(branch, plan, t), word) for t, word in enumerate(table)])

    def read_plan_table(self, branch, plan):
        return self.bridge.read_many([regs.plan_table_address(branch, plan, t) for t in range(4)])

    def write_set(self, address, coefficients):
        pairs = []
        for term in range(fixed.TERMS):
            for tap in range(fixed.TAPS):
                for imag in range(2):
                    pairs.append((address(term, tap, imag), int(coefficients[term, tap, imag]) & 0x3FFFF))
        self.bridge.write_many(pairs)

    def read_bank(self, branch, plan):
        addrs = [regs.bank_address(branch, plan, t, k, i) for t in range(fixed.TERMS)
                 for k in range(fixed.TAPS) for i in range(2)]
        values = self.bridge.read_many(addrs)
        bank = np.array([regs.sign_extend(v, 18) for v in values], dtype=np.int64)
        return bank.reshape(fixed.TERMS, fixed.TAPS, 2)

    def plan_load(self, branch, plan, carrier_plan, coefficients=None, index=None):
        """Writes a plan's table entry and coefficients and selects it at a staged index.

        A plan that is not active gets its bank written and a PLAN_SELECT at
        the index. The active plan refuses bank writes, so its set goes to the
        shadow set with a COMMIT at the index, and a PLAN_SELECT of the same
        plan two samples later loads the new table entry and stores the set
        in the bank. Two samples is the least the stager allows between two
        commands of one class on a branch.
        """
        entry = plans.compute(carrier_plan)
        coefficients = plans.zero_bank() if coefficients is None else coefficients
        self.write_plan_table(branch, plan, entry.table)
        active = self.active_plan(branch) == plan
        if active:
            self.write_set(lambda t, k, i: regs.shadow_address(branch, t, k, i), coefficients)
        else:
            self.write_set(lambda t, k, i: regs.bank_address(branch, plan, t, k, i), coefficients)
        index = self.resolve_index(index)
        records = []
        if active:
            records.append(self.stage(COMMIT, branch, index=index))
            index = (index + 2) & 0xFFFFFFFF
        records.append(self.stage(PLAN_SELECT, branch, plan, index=index))
        self.wait_applied(records)
        return entry, records

    # ========================================================================
    # Estimate
    # ========================================================================
    def branch_est(self, branch):
        return regs.decode_est_branch(self.bridge.read(regs.branch_register(branch, regs.BRANCH_EST)))

    def estimate(self, branch, nominal, index=None, wait=True):
        before = self.branch_est(branch)
        if before["pending"] or before["running"]:
            raise CommandError("branch %d already has an estimate %s; a new request would be dropped"
                               % (branch, "running" if before["running"] else "pending"))
        record = self.command(ESTIMATE, branch, data0=nominal, index=index)
        if not wait:
            return record
        return self.estimate_result(branch, before["ended"], record)

    def estimate_result(self, branch, ended_before, record=None, timeout_samples=None):
        """Waits for the branch's ended count to move past ended_before and reads the result."""
        timeout_samples = timeout_samples or 3 * fixed.EST_LATENCY + 4096

        def ended():
            state = self.branch_est(branch)
            return state if state["ended"] != ended_before else None

        state = self.wait_until("estimate of branch %d" % branch, ended, timeout_samples)
        offsets = [regs.BRANCH_EST_GRANT, regs.BRANCH_EST_END, regs.BRANCH_EST_LAG, regs.BRANCH_DELAY,
                   regs.BRANCH_PHASE_IM3, regs.BRANCH_PHASE_IM5]
        grant, end, lag, delay, im3, im5 = self.bridge.read_many(
            [regs.branch_register(branch, o) for o in offsets])
        return EstimateResult(branch, regs.outcome_name(state["outcome"]), regs.EST_SOURCES[state["source"]],
                              grant, end, regs.sign_extend(lag, 32), delay, (im3, im5), record)

    # ========================================================================
    # LMS
    # ========================================================================
    def lms(self, enable, mu=None, c=None, branches=(0, 1, 2, 3), index=None):
        """Global parameters and enable, and each branch's LMS_EN and bypass release, at one index."""
        index = self.resolve_index(index)
        records = []
        if mu is not None:
            records.append(self.stage(LMS_MU, data0=mu & 0xFFFF, index=index))
        if c is not None:
            records.append(self.stage(LMS_C, data0=c & 0xFFFFF, index=index))
        records.append(self.stage(LMS_CTRL, data0=1 if enable else 0, index=index))
        for branch in branches:
            records.append(self.stage(LMS_EN, branch, data0=1 if enable else 0, index=index))
        self.wait_applied(records)
        return records

    # ========================================================================
    # Trace
    # ========================================================================
    def trace_configure(self, sources, size=10, post=0, events=()):
        if not 1 <= len(sources) <= regs.TRACE_MAX_STREAMS:
            raise ValueError("a trace takes 1 to %d streams, %d given" % (regs.TRACE_MAX_STREAMS, len(sources)))
        if not 10 <= size <= 24:
            raise ValueError("trace size 2^%d words outside 2^10 to 2^24" % size)
        mask = 0
        for event in events:
            if event not in regs.TRIGGER_EVENTS:
                raise ValueError("trigger event %r: use %s" % (event, ", ".join(regs.TRIGGER_EVENTS)))
            mask |= regs.TRIGGER_EVENTS[event]
        select0, select1 = regs.select_words(sources)
        self.bridge.write_many([(regs.TRACE_STREAMS, len(sources)), (regs.TRACE_SELECT0, select0),
                                (regs.TRACE_SELECT1, select1), (regs.TRACE_TRIG_MASK, mask),
                                (regs.TRACE_POST, post), (regs.TRACE_SIZE, size)])

    def trace_status(self):
        return regs.decode_trace_status(self.bridge.read(regs.TRACE_STATUS))

    def trace_arm(self):
        self.bridge.write(regs.TRACE_CTRL, regs.TRACE_ARM)
        return self.wait_until("trace arm", lambda: self.trace_status()["state"] >= 2 or None, 16384)

    def trace_trigger(self):
        self.bridge.write(regs.TRACE_CTRL, regs.TRACE_TRIGGER)

    def trace_stop(self):
        self.bridge.write(regs.TRACE_CTRL, regs.TRACE_STOP)

    def trace_wait_stopped(self, timeout_samples):
        def stopped():
            state = self.trace_status()
            return state if state["state"] == regs.TRACE_STOPPED else None
        return self.wait_until("trace stop", stopped, timeout_samples)

    POSITION_NAMES = ("trig_index", "trig_addr", "start_index", "start_addr", "end_index", "end_addr",
                      "held", "lost")

    def trace_positions(self):
        values = self.bridge.read_many(list(range(regs.TRACE_TRIG_INDEX, regs.TRACE_LOST + 1)))
        return dict(zip(self.POSITION_NAMES, values))

    def trace_read(self, streams, size):
        """Held words of a stopped trace as (held, streams) words, oldest sample first."""
        status = self.trace_status()
        if status["state"] != regs.TRACE_STOPPED:
            raise CommandError("trace is %s, a readout needs STOPPED" % status["state_name"])
        positions = self.trace_positions()
        count = positions["held"] * streams
        buffer_words = 1 << size
        if count > buffer_words:
            raise CommandError("trace holds %d words, more than its buffer of %d" % (count, buffer_words))
        start = positions["start_addr"] & (buffer_words - 1)
        words = self.read_words(start, count, buffer_words)
        held = np.array(words, dtype=np.uint32).reshape(positions["held"], streams)
        return held, positions, status

    def read_words(self, start, count, buffer_words):
        """count words from word address start of a circular buffer, split at its end."""
        words = []
        address = start
        left = count
        while left > 0:
            base = address - address % regs.BLOCK_UNIT
            skip = address - base
            span = min(left + skip, buffer_words - base, regs.BLOCK_CHUNK)
            block = self.bridge.block_read(base // regs.BLOCK_UNIT, span)
            words.extend(block[skip:])
            left -= span - skip
            address = (base + span) % buffer_words
        return words[:count]

    def trace_capture(self, sources, size=10, post=0, events=(), trigger="host", pre_samples=None):
        """Configure, arm, trigger and wait; returns the held trace.

        trigger 'host' writes the trigger bit once pre_samples (the buffer's
        capacity by default) are written, 'event' waits for an enabled event.
        """
        self.trace_configure(sources, size, post, events)
        self.trace_arm()
        capacity = (1 << size) // len(sources)
        if trigger == "host":
            wait = capacity if pre_samples is None else pre_samples
            start = self.sample_index()
            self.wait_until("pre-trigger samples", lambda: ((self.sample_index() - start) & 0xFFFFFFFF) >= wait,
                            wait + 4096)
            self.trace_trigger()
        self.trace_wait_stopped(post + 8192 if trigger == "host" else 1 << 24)
        words, positions, status = self.trace_read(len(sources), size)
        return TraceCapture(list(sources), size, post, positions, status, words)

    def trace_registers(self):
        """Every trace register from TRACE_STATUS to TRACE_SIZE, by name."""
        names = list(tracefile.TRACE_REGISTERS)
        return dict(zip(names, self.bridge.read_many([tracefile.TRACE_REGISTERS[n] for n in names])))

    # ========================================================================
    # Capture for a replay
    # ========================================================================
    REPLAY_KINDS = ("carrier1", "carrier2", "receive", "residual")
    REPLAY_COMPARE = 64

    def snapshot(self, branch):
        addresses = [address for _, address in replay.snapshot_reads(branch)]
        return replay.snapshot_from_values(branch, self.bridge.read_many(addresses))

    def replay_size(self, branch, extra=0):
        """Smallest buffer that holds the lead, the delay line fill and the compared samples."""
        delay = self.bridge.read(regs.branch_register(branch, regs.BRANCH_DELAY))
        streams = len(self.REPLAY_KINDS) + extra
        needed = self.transport.default_lead + delay + 2 * replay.BASIS_SPAN + 4 * fixed.LMS_SLOT \
            + fixed.LMS_APPLY + fixed.LMS_HISTORY + regs.SOURCE_LAGS[7] + self.REPLAY_COMPARE + 16
        size = 10
        while (1 << size) // streams < needed:
            size += 1
        if size > 24:
            raise CommandError("a replay of delay %d needs more than the 64 MB buffer" % delay)
        return size

    def replay_capture(self, branch, size=None, extra_sources=()):
        """A held trace of one branch that the replay accepts, with its header.

        The trace is triggered at once with P equal to the buffer's capacity,
        so it holds exactly the C samples from the trigger on. A PLAN_SELECT
        of the active plan is staged inside it, late enough that the delay
        line holds traced carriers, and the replay starts there from the set
        that a BANK read returns after the capture.
        """
        sources = [regs.trace_source(branch, kind) for kind in self.REPLAY_KINDS] + list(extra_sources)
        size = size or self.replay_size(branch, len(extra_sources))
        capacity = (1 << size) // len(sources)
        self.trace_configure(sources, size, post=capacity)
        self.collect_log()
        before = self.snapshot(branch)
        registers = before["registers"]
        delay, plan = registers["DELAY"] & 0x7FF, registers["PLAN"] & 0x3F
        if registers["BRANCH_STATUS"] >> branch & 1:
            raise CommandError("branch %d is in bypass, and a replay needs it running" % branch)

        self.trace_arm()
        self.trace_trigger()
        self.wait_until("trace trigger", lambda: self.trace_status()["triggered"] or None, 4096)
        first = self.bridge.read(regs.TRACE_TRIG_INDEX)

        # The select waits for D + 5 traced samples. It is placed 8 samples
        # before the history of the branch's next LMS block, so that the
        # block's update falls inside the trace and the select discards none;
        # a select 1 to 4 samples before a history would let the block take
        # basis samples of the plan before it.
        earliest = max(self.resolve_index(), first + delay + 2 * replay.BASIS_SPAN)
        period = 4 * fixed.LMS_SLOT
        offset = fixed.LMS_SLOT * branch - fixed.LMS_HISTORY - 8
        select = earliest + (offset - earliest) % period
        last = first + capacity - 1
        apply = select + 8 + fixed.LMS_HISTORY + fixed.LMS_APPLY
        if apply + regs.SOURCE_LAGS[7] + self.REPLAY_COMPARE > last:
            select = earliest
            while True:
                history = fixed.LMS_SLOT * branch + period * (select // period) - fixed.LMS_HISTORY
                if not any(select < h < select + replay.BASIS_SETTLE for h in (history, history + period)):
                    break
                select += replay.BASIS_SETTLE
        if select + replay.ESTIMATE_SETTLE + regs.SOURCE_LAGS[7] + self.REPLAY_COMPARE > last:
            raise CommandError("the plan select at %d does not fit the trace ending at %d; use a larger size"
                               % (select, last))
        record = self.stage(PLAN_SELECT, branch, plan, index=select)
        self.trace_wait_stopped(capacity + 8192)
        self.wait_applied([record])
        if record.index != select:
            raise CommandError("the plan select was applied at %d, not at %d" % (record.index, select))

        after = self.snapshot(branch)
        plan_data = replay.plan_from_values(plan, self.bridge.read_many(
            [address for _, address in replay.plan_reads(branch, plan)]))
        self.collect_log()
        words, positions, status = self.trace_read(len(sources), size)
        commands = [{"applied": r.index, "kind": r.kind, "branch": r.branch, "plan": r.plan, "data0": r.data0,
                     "data1": r.data1, "seq": r.seq}
                    for r in self.log.values() if r.index is not None and r.kind]
        header = tracefile.make_header(sources, self.trace_registers(),
                                       configuration={"branch": branch, "before": before, "after": after,
                                                      "plan": plan_data},
                                       commands=commands)
        return header, words.reshape(-1)

    # ========================================================================
    # Link test and eye scan
    # ========================================================================
    def link_test_status(self):
        return regs.decode_lt_status(self.bridge.read(regs.LT_STATUS))

    def link_test(self, groups, enter=True, timeout_samples=65536):
        """Puts groups into their test mode or takes them out; waits for the link domains."""
        mask = sum(1 << regs.group_number(g) for g in groups)
        held = self.bridge.read(regs.LT_CTRL)
        self.bridge.write(regs.LT_CTRL, held | mask if enter else held & ~mask)

        def settled():
            state = self.link_test_status()
            return all(state[regs.GROUPS[regs.group_number(g)]]["test"] == (1 if enter else 0) for g in groups)

        self.wait_until("test mode %s on %s" % ("entered" if enter else "left", ", ".join(groups)), settled,
                        timeout_samples)
        return self.link_test_status()

    def link_test_clear(self, groups):
        self.bridge.write(regs.LT_CLEAR, sum(1 << regs.group_number(g) for g in groups))

    def link_lanes(self, group):
        """Checker state of every lane of a receive group."""
        g = regs.group_number(group)
        if g >= 3:
            raise ValueError("OUT lanes are checked at the far end")
        values = self.bridge.read_many([regs.LT_LANE + 8 * g + i for i in range(regs.LANES)])
        return [dict(regs.decode_lt_lane(v), lane=8 * g + i) for i, v in enumerate(values)]

    def wait_lanes_locked(self, group, timeout_samples=4096):
        """Waits until every lane of a receive group in test mode has locked, then clears its counts.

        The far end switches to its patterns on the next idle OUT frame, and
        an unlocked checker tries sixteen patterns of 32 link clocks each.
        """
        def locked():
            lanes = self.link_lanes(group)
            return lanes if all(lane["locked"] for lane in lanes) else None

        self.wait_until("every lane of %s locked" % group, locked, timeout_samples)
        self.link_test_clear([group])
        return self.link_lanes(group)

    def lane_alignment(self):
        values = self.bridge.read_many([regs.LANE_ALIGN + lane for lane in range(3 * regs.LANES)])
        return [dict(regs.decode_lane_align(v), lane=lane) for lane, v in enumerate(values)]

    def eye_scan(self, lane, dwell=4096, table=True, timeout_samples=None):
        """Scans one lane of a group in test mode; returns the result and the per-tap counts."""
        if not regs.DWELL_RANGE[0] <= dwell <= regs.DWELL_RANGE[1]:
            raise ValueError("dwell %d outside %d to %d link clocks" % ((dwell,) + regs.DWELL_RANGE))
        group = regs.GROUPS[lane // regs.LANES]
        if not self.link_test_status()[group]["test"]:
            raise CommandError("%s is not in test mode; a scan of %s would be refused"
                               % (group, regs.lane_name(lane)))
        self.bridge.write_many([(regs.LT_DWELL, dwell), (regs.LT_SCAN, lane)])

        # 128 taps of 4 + dwell link clocks at 138.24 MHz, in samples of 30.72 MHz
        if timeout_samples is None:
            timeout_samples = int(regs.TAPS_PER_LANE * (dwell + 4) * 30.72 / 138.24) + 65536

        def ended():
            state = self.link_test_status()[group]
            return state if not state["scanning"] and (state["valid"] or state["aborted"]) else None

        state = self.wait_until("eye scan of %s" % regs.lane_name(lane), ended, timeout_samples)
        if state["aborted"]:
            raise CommandError("eye scan of %s aborted (its group left the test or was reset)"
                               % regs.lane_name(lane))
        result = regs.decode_lt_result(self.bridge.read(regs.LT_RESULT + lane // regs.LANES))
        counts = None
        if table:
            self.bridge.write(regs.LT_TABLE_SEL, (lane // regs.LANES) << 8)
            counts = self.bridge.read_many([regs.LT_TABLE] * regs.TAPS_PER_LANE)
        return result, counts

    # ========================================================================
    # Memory test and read capture phase scan
    # ========================================================================
    def memory_status(self):
        return regs.decode_mt_status(self.bridge.read(regs.MT_STATUS))

    def memory_test(self, patterns=0xF, base=0, length=regs.SDRAM_WORDS, discard=False, timeout_samples=None):
        if not 1 <= length <= regs.SDRAM_WORDS or base + length > regs.SDRAM_WORDS or base < 0:
            raise ValueError("range of %d words from %d leaves the 2^24 words of the SDRAM" % (length, base))
        if not 0 < patterns < 16:
            raise ValueError("pattern mask 0x%X enables no pattern" % patterns)
        self.bridge.write_many([(regs.MT_PATTERNS, patterns), (regs.MT_BASE, base), (regs.MT_LENGTH, length)])
        self.bridge.write(regs.MT_CTRL, regs.MT_START | (regs.MT_DISCARD if discard else 0))

        # five passes of the range at one word a cycle, in samples
        if timeout_samples is None:
            timeout_samples = int(5 * length * regs.SDRAM_CYCLE_NS * 30.72e-3 * 2) + 65536

        def ended():
            state = self.memory_status()
            return state if state["done"] or state["aborted"] else None

        state = self.wait_until("memory test", ended, timeout_samples)
        fields = [regs.MT_FAIL_ADDR, regs.MT_FAIL_EXPECT, regs.MT_FAIL_READ, regs.MT_ERR_MASK, regs.MT_ERR_COUNT,
                  regs.MT_WORDS, regs.MT_CYCLES]
        fail, expect, read, mask, count, words, cycles = self.bridge.read_many(fields)
        seconds = cycles * regs.SDRAM_CYCLE_NS * 1e-9
        return {"status": state, "patterns": patterns, "base": base, "length": length,
                **regs.decode_mt_fail_addr(fail), "expected": expect, "read": read, "mask": mask,
                "errors": count, "words": words, "cycles": cycles,
                "bandwidth": 4 * words / seconds if seconds else 0.0}

    def phase_scan(self, length=1024, base=0, discard=False, timeout_samples=None):
        if not 1 <= length <= 0xFFFF or base + length > regs.SDRAM_WORDS:
            raise ValueError("scan length %d from %d outside the SDRAM or 1 to 65,535" % (length, base))
        self.bridge.write_many([(regs.MT_SCAN_LENGTH, length), (regs.MT_BASE, base)])
        self.bridge.write(regs.MT_CTRL, regs.MT_SCAN | (regs.MT_DISCARD if discard else 0))
        if timeout_samples is None:
            timeout_samples = int(16 * 3 * length * regs.SDRAM_CYCLE_NS * 30.72e-3 * 2) + 16 * 65536

        def ended():
            state = self.memory_status()
            return state if state["scan_done"] or state["aborted"] else None

        state = self.wait_until("phase scan", ended, timeout_samples)
        if state["aborted"]:
            raise CommandError("phase scan aborted")
        result = regs.decode_scan_result(self.bridge.read(regs.MT_SCAN_RESULT))
        failing = self.bridge.read_many([regs.MT_STEP + j for j in range(16)])
        return result, failing, state["step"]

    def set_phase(self, step):
        if not regs.PHASE_STEPS[0] <= step <= regs.PHASE_STEPS[1]:
            raise ValueError("phase step %d outside %d to %+d" % ((step,) + regs.PHASE_STEPS))
        self.bridge.write(regs.MT_PHASE, step & 0xFF)
        self.wait_until("phase step", lambda: self.memory_status()["step"] == step, 65536)


def default_sources(branch):
    return [regs.trace_source(branch, kind) for kind in ("carrier1", "carrier2", "receive", "residual")]
