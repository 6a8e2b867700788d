#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_branch.py : pim_branch unit test against the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import fixed, host, scenario  # noqa: E402

BRANCH = 0             # branch of the directed case
SAMPLES = 12288
LOOP_LATENCY = 48


# ----------------------------------------------------------------------------
# Branch-local addresses (branch 0: the global map minus the branch base)
# ----------------------------------------------------------------------------

def local_address(addr, branch=BRANCH):
    """Branch-relative bus address, or None for another branch or a global register."""
    kind, owner, _fields = host.decode_address(addr)
    if owner != branch:
        return None
    if kind in ("shadow", "branch_status"):
        return addr - host.BRANCH_BASE - host.BRANCH_STRIDE * branch
    if kind == "plan_table" or addr < host.BANK_BASE:
        return addr - host.PLAN_TABLE_STRIDE * branch
    return addr - host.BANK_STRIDE * branch


def to18(value):
    return value & 0x3FFFF


def sign_word(value):
    return host.sign_extend(value, 18) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Test plan
# ----------------------------------------------------------------------------

@dataclass
class Command:
    index: int
    kind: int
    plan: int = 0
    data0: int = 0
    data1: int = 0


class Plan:
    """Events for the RTL (sample, phase) and the model (index, order)."""

    def __init__(self, rng, branch=BRANCH):
        self.rng = rng
        self.branch = branch
        self.rtl = []           # (sample, phase, text)
        self.model = []         # (index, order, item)
        self.commands = []
        self.reads = []         # (sample, local addr, expected or None, error expected)
        self.writes = []        # (sample, local addr, data, error expected)
        self.held = []          # (local addr, issue sample, earliest reply) of requests a plan move holds

    def bus_write(self, sample, addr, data, error=False, lands=None):
        """lands: the index from which the model sees the write, if a plan
        move holds it"""
        local = local_address(addr, self.branch)
        self.rtl.append((sample, 0, "W %d %d %04x %08x" % (sample, 0, local, data)))
        self.writes.append((sample, local, data, error))
        if addr >= host.BRANCH_BASE:
            self.model.append((sample if lands is None else lands, 0, ("write", addr, data)))

    def bus_read(self, sample, addr, expected=None, error=False, local=None):
        local = local if local is not None else local_address(addr, self.branch)
        self.rtl.append((sample, 1, "R %d %d %04x" % (sample, 1, local)))
        self.reads.append((sample, local, expected, error))

    def model_write(self, index, addr, data):
        self.model.append((index, 0, ("write", addr, data)))

    def model_command(self, index, kind, data0=0):
        """A global LMS command, which the core keeps and the branch never sees."""
        self.model.append((index, 1, ("command", host.Command(index, kind, self.branch, 0, data0))))

    # delivery lead in samples and phase, cycled; (2, 7) is the latest the
    # stager can deliver: nine cycles before the tick of the applied index
    LEADS = ((2, 7), (4, 0), (3, 5), (2, 3))

    def command(self, index, kind, plan=0, data0=0, data1=0):
        lead, phase = self.LEADS[len(self.commands) % len(self.LEADS)]
        self.rtl.append((index - lead, phase, "C %d %d %d %d %d %x %x" % (
            index - lead, phase, kind, index, plan, data0 & 0xFFFFFFFF, data1 & 0xFFFFFFFF)))
        cmd = host.Command(index, kind, self.branch, plan, data0, data1, len(self.commands))
        self.commands.append(Command(index, kind, plan, data0, data1))
        self.model.append((index, 1, ("command", cmd)))

    def deliver(self, sample, phase, applied, kind, plan=0, data0=0, data1=0, seq=0):
        """A command popped by the test's stager at (sample, phase)."""
        self.rtl.append((sample, phase, "C %d %d %d %d %d %x %x" % (
            sample, phase, kind, applied, plan, data0 & 0xFFFFFFFF, data1 & 0xFFFFFFFF)))
        cmd = host.Command(applied, kind, self.branch, plan, data0, data1, seq)
        self.commands.append(Command(applied, kind, plan, data0, data1))
        self.model.append((applied, 1, ("command", cmd)))

    def delta(self, sample, values, apply_index):
        """24 delta words over three samples, then the commit."""
        for i, (t, k) in enumerate((t, k) for t in range(3) for k in range(8)):
            re, im = (int(v) & 0xFFFFFF for v in values[t, k])
            self.rtl.append((sample + i // 8, i % 8, "D %d %d %d %012x" % (
                sample + i // 8, i % 8, 8 * t + k, (re << 24) | im)))
        self.rtl.append((sample + 3, 5, "M %d %d %d" % (sample + 3, 5, apply_index)))


def random_coefficients(rng, scale):
    return rng.integers(-scale, scale + 1, size=(3, 8, 2))


def build_case(samples, seed, scale, early_held=False):
    rng = np.random.default_rng(seed)
    plan_signal = scenario.PLANS["three_nco"]
    source = scenario.PimSource(seed=seed)
    signals = scenario.branch_signals(plan_signal, source, samples)
    gains, ortho = scenario.plan_settings(signals.tx, plan_signal)
    delay = scenario.nominal_delay(source)

    # plan 1: the scenario's three-NCO plan with its R; plan 2: lower sides
    # and the largest R; plan 3: IM5 upper with T1 on, gains at their ends
    # and R written with its reserved bits set
    words = {
        1: scenario.plan_words(plan_signal, gains, ortho),
        2: [host.plan_word(1, 1, 9, 0x12345), host.plan_word(1, 0, 15, 0x00F00), host.plan_word(1, 1, 3, 0x3FFC0),
            host.ortho_word(0x1FFFF)],
        3: [host.plan_word(0, 0, 0, 0x20000), host.plan_word(1, 1, 7, 0x1FFFF), host.plan_word(1, 0, 15, 0x01000),
            0xFFFE1234],
    }
    banks = {p: random_coefficients(rng, scale) for p in (1, 2, 3)}
    shadow_a = random_coefficients(rng, scale // 2)
    shadow_b = random_coefficients(rng, min(8 * scale, (1 << 17) - 1))

    plan = Plan(rng)

    # LMS parameters of the model (the engine's; the RTL test plays the engine)
    plan.model_command(0, host.LMS_MU, scenario.LMS_MU)
    plan.model_command(0, host.LMS_C, scenario.LMS_C)
    plan.model_command(0, host.LMS_CTRL, 1)

    # setup through the branch bus
    s = 2
    for p in (1, 2, 3):
        for t in range(4):
            plan.bus_write(s, host.plan_table_address(BRANCH, p, t), words[p][t])
    for p in (1, 2, 3):
        for t in range(3):
            for k in range(8):
                for i in range(2):
                    plan.bus_write(s, host.bank_address(BRANCH, p, t, k, i), to18(int(banks[p][t, k, i])))
    for t in range(3):
        for k in range(8):
            for i in range(2):
                plan.bus_write(s, host.shadow_address(BRANCH, t, k, i), to18(int(shadow_a[t, k, i])))
    plan.bus_read(s, host.plan_table_address(BRANCH, 2, 2), words[2][2] & 0xCF03FFFF)
    plan.bus_read(s, host.shadow_address(BRANCH, 1, 5, 1), sign_word(int(shadow_a[1, 5, 1])))
    plan.bus_read(s, host.bank_address(BRANCH, 3, 2, 7, 0), sign_word(int(banks[3][2, 7, 0])))
    plan.bus_read(s, host.plan_table_address(BRANCH, 1, 3), ortho)
    plan.bus_read(s, host.plan_table_address(BRANCH, 3, 3), 0x1234)
    plan.bus_read(s, None, None, error=True, local=0x0005)
    plan.bus_write(s, host.BRANCH_BASE, 7, error=True)

    # bring-up
    plan.command(300, host.DELAY, data0=delay)
    plan.command(320, host.PLAN_SELECT, plan=1)
    plan.command(340, host.PHASE, data0=12345, data1=200000)
    plan.command(360, host.BYPASS, data0=0)
    plan.command(380, host.LMS_EN, data0=1)

    plan.command(1500, host.COMMIT)
    plan.command(2200, host.PLAN_SELECT, plan=2)
    # a bank access while the select is pending waits for its sweep (ticks 2203)
    held = host.bank_address(BRANCH, 3, 0, 5, 1)
    plan.bus_write(2199, held, 0x1F00F)
    plan.bus_read(2199, held, sign_word(0x1F00F))
    plan.held.append((local_address(held), 2199, 2203))
    # a write to the bank of the plan being selected waits too, and is then
    # refused because that plan is active
    held = host.bank_address(BRANCH, 2, 0, 1, 0)
    plan.bus_write(2199, held, 0x00100, error=True, lands=2199 if early_held else 2203)
    plan.held.append((local_address(held), 2199, 2203))
    plan.bus_read(2500, host.BRANCH_BASE + 0, delay)
    plan.bus_read(2500, host.BRANCH_BASE + 1, 12345)
    plan.bus_read(2500, host.BRANCH_BASE + 2, 200000)
    plan.bus_read(2500, host.BRANCH_BASE + 3, 2)
    plan.command(3000, host.PLAN_SELECT, plan=1)
    plan.bus_write(3500, host.bank_address(BRANCH, 1, 0, 0, 0), 0x100, error=True)
    plan.bus_write(3600, host.bank_address(BRANCH, 2, 1, 3, 1), 0x2ABCD)
    plan.command(5000, host.DELAY, data0=delay - 5)
    plan.command(5500, host.PHASE, data0=0x3FFFF, data1=77)
    plan.command(6000, host.PLAN_SELECT, plan=3)
    # a new R for the active plan takes effect with its selection again
    plan.bus_write(6100, host.plan_table_address(BRANCH, 3, 3), host.ortho_word(0x0A5A5))
    plan.command(6300, host.PLAN_SELECT, plan=3)
    for t in range(3):
        for k in range(8):
            for i in range(2):
                plan.bus_write(7500, host.shadow_address(BRANCH, t, k, i), to18(int(shadow_b[t, k, i])))
    plan.command(7600, host.COMMIT)
    # a shadow write while the COMMIT is pending waits for its sweep, so the
    # COMMIT copies the shadow set without it
    held = host.shadow_address(BRANCH, 1, 2, 0)
    plan.bus_write(7599, held, 0x0ABCD, lands=7599 if early_held else 7603)
    plan.held.append((local_address(held), 7599, 7603))
    plan.command(8300, host.ESTIMATE, data0=100)
    plan.command(9000, host.LMS_EN, data0=0)
    plan.command(9200, host.BYPASS, data0=1)
    plan.command(9400, host.BYPASS, data0=0)
    plan.command(9600, host.LMS_EN, data0=1)
    # out-of-range delays clip to DEPTH - 1 on all 32 bits of DATA0
    plan.command(9800, host.DELAY, data0=0x80000005)
    plan.bus_read(9900, host.BRANCH_BASE + 0, fixed.DEPTH - 1)
    plan.command(10000, host.DELAY, data0=fixed.DEPTH)
    plan.bus_read(10100, host.BRANCH_BASE + 0, fixed.DEPTH - 1)
    plan.command(10200, host.DELAY, data0=fixed.DEPTH - 2)
    plan.bus_read(10250, host.BRANCH_BASE + 0, fixed.DEPTH - 2)
    plan.command(10300, host.DELAY, data0=0)
    plan.command(10800, host.PLAN_SELECT, plan=2)

    # presence: receive gap, then a transmit gap
    tx_present = np.ones(samples, dtype=bool)
    rx_present = np.ones(samples, dtype=bool)
    rx_present[4000:4010] = False
    tx_present[6200:6205] = False

    return signals, plan, banks, words, tx_present, rx_present


# ----------------------------------------------------------------------------
# Scenario case: the model's own host program, seen by one branch
# ----------------------------------------------------------------------------

COMMAND_CLASS = {host.PLAN_SELECT: 0, host.COMMIT: 0, host.DELAY: 1, host.PHASE: 2,
                 host.BYPASS: 3, host.LMS_EN: 4, host.ESTIMATE: 5}


def build_scenario_case(name, samples, branch):
    """Runs the scenario's host script for one branch. The test is the
    stager: it pops a command no earlier than four samples before its index,
    after the previous one in the queue and after the class's last command
    has been applied, and applies it at max(index, pop + 2, last select + 8)."""
    builder = {"ci_short": scenario.ci_short}[name]
    case = builder(samples)
    signals = case.signals[branch]
    plan = Plan(np.random.default_rng(branch), branch)

    host_time = 2                 # sample at which the host reaches a line
    last_pop = 0
    class_applied = {}
    last_select = None
    applied_of = {}
    phase_at = {}
    for line in host.parse_script(case.notes["program"].text()):
        if line.op in "WE":
            kind, owner, _fields = host.decode_address(line.addr)
            if owner == branch:
                plan.bus_write(host_time, line.addr, line.data, error=line.op == "E")
                host_time += 1
            elif kind == "global":
                plan.model_write(host_time, line.addr, line.data)
        elif line.op == "R":
            if local_address(line.addr, branch) is not None:
                plan.bus_read(host_time, line.addr, line.data if line.mask == 0xFFFFFFFF else None)
                host_time += 1
        elif line.op == "C":
            index = host_time + line.index if line.relative else line.index
            if host.is_global(line.kind):
                applied_of[line.seq] = max(index, host_time + 2)
                plan.model_command(applied_of[line.seq], line.kind, line.data0)
                continue
            if line.branch != branch:
                continue
            cls = COMMAND_CLASS[line.kind]
            pop = max(host_time, index - 4, last_pop, class_applied.get(cls, 0))
            applied = max(index, pop + 2)
            if line.kind == host.PLAN_SELECT and last_select is not None:
                applied = max(applied, last_select + 8)
            phase = phase_at.get(pop, 1)
            phase_at[pop] = phase + 1
            plan.deliver(pop, phase, applied, line.kind, line.plan, line.data0, line.data1, line.seq)
            last_pop = pop
            class_applied[cls] = applied
            if line.kind == host.PLAN_SELECT:
                last_select = applied
            applied_of[line.seq] = applied
        elif line.op == "A":
            host_time = max(host_time, applied_of.get(line.seq, host_time) + 1)
        elif line.op == "T":
            host_time = max(host_time, line.index)

    present = np.ones(samples, dtype=bool)
    return signals, plan, len(case.plans[branch]), present, present


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def run_model(signals, plan, present, rx_present):
    branch = fixed.Branch(plan.branch, signals.tx, signals.rx, present, list(plan.model), rx_present=rx_present)
    branch.simulate()
    return branch


def model_deltas(branch):
    """Deltas of every valid block, recomputed from the model's u and r."""
    out = {}
    for entry in branch.lms_log:
        if not entry.get("valid"):
            continue
        n0 = fixed.LMS_SLOT * entry["slot"]
        first = n0 - fixed.LMS_HISTORY
        mu, c = branch._lms_registers(first)
        u_block = np.stack([branch.u[t][fixed.PAD + first:fixed.PAD + n0 + fixed.LMS_BLOCK] for t in range(3)])
        r_block = branch.r[n0:n0 + fixed.LMS_BLOCK]
        delta, _ = fixed.lms_delta(u_block, r_block, mu, c)
        out[entry["index"]] = delta
    return out


def schedule_lms(plan, branch, rng, samples, directed):
    """The test plays the LMS engine: valid blocks get the model's delta,
    and some invalid ones are committed anyway and must be dropped."""
    expected = []
    deltas = model_deltas(branch)
    apply_indices = [e["index"] for e in branch.lms_log if e["index"] < samples]

    # drop cases: commit before an invalidating event inside (commit, A_j]
    drop_commits = {2296: 2150, 4344: 4195, 6392: 6150, 9464: 8980} if directed else {}
    for apply_index in apply_indices:
        if apply_index in deltas:
            commit = apply_index - 40
            plan.delta(commit - 3, deltas[apply_index], apply_index)
            expected.append(("applied", apply_index))
        elif apply_index in drop_commits:
            values = rng.integers(-(1 << 20), 1 << 20, size=(3, 8, 2))
            plan.delta(drop_commits[apply_index] - 3, values, apply_index)
            expected.append(("dropped", apply_index))

    # a commit whose apply index has already passed drops at the next tick
    if directed:
        plan.delta(11000, rng.integers(-100, 100, size=(3, 8, 2)), 10990)
        expected.append(("dropped", 11004))
    return sorted(expected, key=lambda item: item[1]), deltas


# ----------------------------------------------------------------------------
# Files, simulation and comparison
# ----------------------------------------------------------------------------

def write_inputs(out_dir, signals, plan, tx_present, rx_present, corrupt):
    words_tx = fixed.iq_to_word(signals.tx)          # (N, 2)
    words_rx = fixed.iq_to_word(signals.rx)
    if corrupt is not None:
        words_rx = words_rx.copy()
        words_rx[corrupt] ^= 0x00010000
    with open(os.path.join(out_dir, "stim.txt"), "w") as handle:
        for n in range(len(words_rx)):
            handle.write("%08x %08x %08x %d %d\n" % (words_tx[n, 0], words_tx[n, 1], words_rx[n],
                                                     int(tx_present[n]), int(rx_present[n])))
    with open(os.path.join(out_dir, "events.txt"), "w") as handle:
        for _, _, text in sorted(plan.rtl, key=lambda item: (item[0], item[1])):
            handle.write(text + "\n")


def parse_hex36(text):
    value = int(text, 16)
    re, im = value >> 18, value & 0x3FFFF
    return host.sign_extend(re, 18), host.sign_extend(im, 18)


class Report:
    def __init__(self):
        self.failures = {}

    def fail(self, check, text):
        self.failures.setdefault(check, []).append(text)

    def print(self):
        for check, lines in self.failures.items():
            print("FAIL %s: %d mismatches" % (check, len(lines)))
            for line in lines[:20]:
                print("  " + line)
        return not self.failures


def compare(out_dir, branch, plan, expected_deltas, samples, report):
    present = branch.present

    # u(n) of every term
    seen = 0
    with open(os.path.join(out_dir, "u.txt")) as handle:
        for line in handle:
            fields = line.split()
            n = int(fields[0])
            if n >= samples:
                continue
            seen += 1
            for t in range(3):
                got = parse_hex36(fields[1 + t])
                want = tuple(int(v) for v in branch.u[t][fixed.PAD + n])
                if got != want:
                    report.fail("u", "n=%d T%d expected %s got %s" % (n, t, want, got))
    if seen != samples:
        report.fail("u", "%d of %d samples seen" % (seen, samples))

    # residual as computed and the output word
    rx = branch.rx
    computed = fixed.sat(rx - branch.est, 16)
    seen = 0
    with open(os.path.join(out_dir, "err.txt")) as handle:
        for line in handle:
            fields = line.split()
            n = int(fields[0])
            if n >= samples:
                continue
            seen += 1
            err = tuple(int(v) for v in fixed.word_to_iq(int(fields[1], 16)))
            res = tuple(int(v) for v in fixed.word_to_iq(int(fields[2], 16)))
            want_err = tuple(int(v) for v in computed[n])
            want_res = tuple(int(v) for v in branch.r[n])
            if err != want_err:
                report.fail("err_r", "n=%d expected %s got %s" % (n, want_err, err))
            if res != want_res:
                report.fail("residual", "n=%d bypass=%d expected %s got %s" % (n, branch.bypass[n], want_res, res))
    if seen != samples:
        report.fail("residual", "%d of %d samples seen" % (seen, samples))

    # bus responses
    replies = []
    with open(os.path.join(out_dir, "bus.txt")) as handle:
        for line in handle:
            kind, issued, addr, _data, err, rdata, acked = line.split()
            replies.append((kind, int(issued), int(addr, 16), int(err), int(rdata, 16), int(acked)))
    requests = sorted([(s, 0, a, None, e) for s, a, _d, e in plan.writes]
                      + [(s, 1, a, x, e) for s, a, x, e in plan.reads], key=lambda item: (item[0], item[1]))
    if len(replies) != len(requests):
        report.fail("bus", "%d replies for %d requests" % (len(replies), len(requests)))
    for (sample, read, addr, want, error), (kind, issued, got_addr, err, rdata, _acked) in zip(requests, replies):
        if got_addr != addr or kind != ("R" if read else "W"):
            report.fail("bus", "order: expected %s %04x got %s %04x" % ("RW"[not read], addr, kind, got_addr))
            continue
        if err != int(error):
            report.fail("bus", "%s %04x at %d: error %d, expected %d" % (kind, addr, sample, err, int(error)))
        if read and want is not None and rdata != want:
            report.fail("bus", "R %04x at %d: expected %08x got %08x" % (addr, sample, want, rdata))

    # writes must land before the next command so that the model's order holds
    deliveries = sorted(s for s, _p, text in plan.rtl if text.startswith("C "))
    for kind, issued, addr, _err, _rdata, _acked in replies:
        if kind != "W":
            continue
        scheduled = max(s for s, a, _d, _e in plan.writes if a == addr and s <= issued)
        between = [d for d in deliveries if scheduled < d <= issued + 1]
        if between:
            report.fail("bus", "write %04x scheduled at %d issued at %d after a command" % (addr, scheduled, issued))

    # requests held while a plan select moves the bank
    for addr, start, earliest in plan.held:
        for kind, issued, got_addr, _err, _rdata, acked in replies:
            if got_addr == addr and issued >= start and acked < earliest:
                report.fail("bus", "%s %04x answered at %d, before the plan move ended (%d)" % (
                    kind, addr, acked, earliest))

    # applied indices
    with open(os.path.join(out_dir, "cmd.txt")) as handle:
        applied = [int(line) for line in handle]
    wanted = sorted(set(c.index for c in plan.commands))
    if applied != wanted:
        report.fail("commands", "applied at %s, expected %s" % (applied[:10], wanted[:10]))

    # LMS block flags and delta outcomes
    marks = set(branch.invalid_marks)
    outcomes = []
    with open(os.path.join(out_dir, "delta.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "ok":
                n, ok = int(fields[1]), int(fields[2])
                want = int(bool(branch.lms_ok[n]) and n not in marks)
                if ok != want:
                    report.fail("lms_block_ok", "n=%d expected %d got %d" % (n, want, ok))
            else:
                outcomes.append((fields[0], int(fields[1])))
    if outcomes != expected_deltas:
        report.fail("delta", "got %s, expected %s" % (outcomes, expected_deltas))


def final_reads(plan, branch, samples, banks_written):
    """After the run: every word of the written plans must equal the model's B."""
    start = samples - 200
    for p in banks_written:
        for t in range(3):
            for k in range(8):
                for i in range(2):
                    plan.bus_read(start, host.bank_address(plan.branch, p, t, k, i),
                                  sign_word(int(branch.B[p, t, k, i])))


def main():
    parser = argparse.ArgumentParser(description="pim_branch unit test")
    parser.add_argument("--sim", required=True, help="Verilator binary of the branch testbench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--samples", type=int, default=SAMPLES)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--scale", type=int, default=1 << 13, help="coefficient magnitude")
    parser.add_argument("--depth", type=int, default=fixed.DEPTH, help="DEPTH of the RTL under test")
    parser.add_argument("--latency", type=int, default=LOOP_LATENCY,
                        help="basis-to-error latency the testbench expects")
    parser.add_argument("--scenario", choices=("ci_short",), default=None,
                        help="run the scenario's host program instead of the directed case")
    parser.add_argument("--branch", type=int, default=0, help="branch of the scenario to run")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip a bit of rx at this index in the RTL's stimulus only")
    parser.add_argument("--early-held", action="store_true",
                        help="expect the writes a plan move holds to land when issued (wrong)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # the model's delay clip follows the RTL's DEPTH
    fixed.DEPTH = args.depth
    if args.scenario:
        signals, plan, plans, tx_present, rx_present = build_scenario_case(args.scenario, args.samples, args.branch)
        written = range(plans)
    else:
        signals, plan, _banks, _words, tx_present, rx_present = build_case(args.samples, args.seed, args.scale,
                                                                        args.early_held)
        written = (1, 2, 3)
    present = tx_present & rx_present

    branch = run_model(signals, plan, present, rx_present)
    expected_deltas, deltas = schedule_lms(plan, branch, plan.rng, args.samples, not args.scenario)
    final_reads(plan, branch, args.samples, written)

    write_inputs(args.out, signals, plan, tx_present, rx_present, args.corrupt)
    result = subprocess.run([args.sim, os.path.join(args.out, "stim.txt"), os.path.join(args.out, "events.txt"),
                             args.out, str(args.latency)])
    report = Report()
    if result.returncode != 0:
        report.fail("monitors", "testbench exit code %d" % result.returncode)
    compare(args.out, branch, plan, expected_deltas, args.samples, report)

    bypassed = int(np.sum(branch.bypass))
    live = ~branch.bypass
    live[:fixed.LMS_SLOT] = False
    rx_power = np.mean(branch.rx[live].astype(float) ** 2) if live.any() else 0.0
    r_power = np.mean(branch.r[live].astype(float) ** 2) if live.any() else 0.0
    suppression = 10 * np.log10(rx_power / r_power) if r_power > 0 else float("inf")
    print("run_branch: %d samples, %d in bypass, %d LMS updates applied, %d commands, %d bus requests, "
          "rx/r %.1f dB outside bypass" % (args.samples, bypassed, len(deltas), len(plan.commands),
                                            len(plan.reads) + len(plan.writes), suppression))
    ok = report.print()
    print("run_branch: %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
