# ----------------------------------------------------------------------------
# check.py : compares a testbench run with the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import itertools
import os
import sys

import numpy as np

from model import caseio, fixed, host

SETTLE = 64              # first samples not counted as compared
RACE_MARGIN = 8          # samples of uncertainty on a logged register write
MAX_REPORT = 20


ESTIMATE_SOURCES = {fixed.EST_HOST: "host", fixed.EST_RELOCK: "relock", fixed.EST_RETRY_SOURCE: "retry"}
ESTIMATE_OUTCOMES = {fixed.EST_APPLIED: "applied", fixed.EST_NO_LOCK: "no-lock", fixed.EST_REFUSED: "refused",
                     fixed.EST_CANCELLED: "cancelled"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def load_stimulus(case_dir):
    tx_words = caseio.read_words(os.path.join(case_dir, "tx.hex"), 8)
    rx_words = caseio.read_words(os.path.join(case_dir, "rx.hex"), 4)
    if len(tx_words) != len(rx_words):
        raise CheckError("tx.hex has %d lines, rx.hex %d" % (len(tx_words), len(rx_words)))
    tx = fixed.word_to_iq(tx_words).reshape(len(tx_words), 4, 2, 2)
    rx = fixed.word_to_iq(rx_words)
    return tx, rx


def _issue(requested, kind, branch, plan, data0, data1, seq, line):
    return {"requested": requested, "kind": kind, "branch": branch, "plan": plan,
            "data0": data0, "data1": data1, "seq": seq, "line": line, "used": False}


def script_actions(script_path, log_path):
    """Register writes with their logged index, and the commands in issue order."""
    if not os.path.isfile(script_path):
        raise CheckError("%s: missing" % script_path)
    with open(script_path) as handle:
        lines = host.parse_script(handle.read())
    if not lines:
        raise CheckError("%s: no script lines" % script_path)
    log = caseio.read_script_log(log_path)
    if len(log) != len(lines):
        raise CheckError("script.log has %d lines, the script %d" % (len(log), len(lines)))

    writes, issued = [], []
    cmd_regs = {host.REG_CMD_INDEX: 0, host.REG_CMD_DATA0: 0, host.REG_CMD_DATA1: 0}
    for line, (index, text) in zip(lines, log):
        if text != " ".join(line.text.split()):
            raise CheckError("script.log line %r does not match script line %d %r" % (text, line.number, line.text))
        if line.op == "W":
            if line.addr in cmd_regs:
                cmd_regs[line.addr] = line.data
            elif line.addr == host.REG_CMD_ISSUE:
                word = line.data
                issued.append(_issue(cmd_regs[host.REG_CMD_INDEX], word & 0xF, (word >> 4) & 3,
                                     (word >> 6) & 0x3F, cmd_regs[host.REG_CMD_DATA0],
                                     cmd_regs[host.REG_CMD_DATA1], (word >> 24) & 0xFF, line.number))
            elif line.addr == host.REG_RESET_CTRL and line.data & host.RESET_CORE:
                raise CheckError("line %d: a core reset restarts the sample index; check cannot follow it"
                                 % line.number)
            else:
                writes.append((index, line.addr, line.data, line.number))
        elif line.op == "C":
            requested = index + line.index if line.relative else line.index
            issued.append(_issue(requested, line.kind, line.branch, line.plan, line.data0, line.data1,
                                 line.seq, line.number))
    return writes, issued


def match_commands(issued, cmdlog, last_index):
    """Pairs log entries with issued commands by seq; returns the model's command list."""
    problems, commands = [], []
    for seq, late, applied in cmdlog:
        match = next((c for c in issued if c["seq"] == seq and not c["used"]), None)
        if match is None:
            problems.append("log entry seq %d has no issued command" % seq)
            continue
        match["used"] = True
        if applied < match["requested"]:
            problems.append("seq %d applied at %d before its index %d" % (seq, applied, match["requested"]))
        if late != (applied != match["requested"]):
            problems.append("seq %d: late flag %d with index %d applied at %d"
                            % (seq, late, match["requested"], applied))
        commands.append(host.Command(applied, match["kind"], match["branch"], match["plan"],
                                     match["data0"], match["data1"], seq))
    for c in issued:
        if not c["used"] and c["requested"] <= last_index:
            problems.append("seq %d (script line %d, index %d) was never applied"
                            % (c["seq"], c["line"], c["requested"]))
    commands.sort(key=lambda c: c.index)    # stable: queue order kept at one index
    return commands, problems


# ----------------------------------------------------------------------------
# Races between logged register writes and the events they feed
# ----------------------------------------------------------------------------

def find_races(writes, commands, branches, settled=()):
    races = []
    reset_ctrl = 0
    for index, addr, data, number in writes:
        kind, branch, _ = host.decode_address(addr)
        if number in settled:
            continue
        near = [c for c in commands if abs(c.index - index) <= RACE_MARGIN]
        if kind == "shadow":
            hits = [c for c in near if c.branch == branch and c.kind == host.COMMIT]
        elif kind in ("plan_table", "bank"):
            hits = [c for c in near if c.branch == branch and c.kind == host.PLAN_SELECT]
        elif addr == host.REG_RESET_CTRL:
            # only a change of the lms bit can discard a block
            hits = []
            lms_changed = (data ^ reset_ctrl) & host.RESET_LMS
            reset_ctrl = data
            for b, model in branches.items():
                for j in range(b, (model.samples + fixed.LMS_SLOT) // fixed.LMS_SLOT, 4):
                    n0 = fixed.LMS_SLOT * j
                    edges = (n0 - fixed.LMS_HISTORY, n0 + fixed.LMS_APPLY)
                    low, high = max(0, index - RACE_MARGIN), min(model.samples, index + RACE_MARGIN + 1)
                    if (lms_changed and any(abs(edge - index) <= RACE_MARGIN for edge in edges)
                            and model.lms_en_trace[low:high].any()):
                        hits.append(j)
        elif addr == host.REG_EST_LAMBDA:
            hits = [e for model in branches.values() for e in model.est_log
                    if abs(e["grant"] - index) <= RACE_MARGIN]
        else:
            hits = []
        if hits:
            races.append("script line %d (write %04x at about index %d) is within %d samples of an event it feeds"
                         % (number, addr, index, RACE_MARGIN))
    return races


def lambda_near_grants(writes, branches):
    """EST_LAMBDA writes within RACE_MARGIN of exactly one grant: (position in writes, grant index)."""
    grants = sorted({e["grant"] for model in branches.values() for e in model.est_log})
    near = []
    for position, (index, addr, _, _) in enumerate(writes):
        close = [g for g in grants if abs(g - index) <= RACE_MARGIN]
        if addr == host.REG_EST_LAMBDA and len(close) == 1:
            near.append((position, close[0]))
    return near


def lambda_orders(stimulus, writes, commands, indices, words):
    """Model runs of every order of the EST_LAMBDA writes near a grant that matches the residual.

    The order of such a write and the grant is free, so each is tried at the grant index (before
    the grant) and one index later. Yields (writes, residual, branches, settled), settled naming
    the script lines placed. With no such write, or no order that matches, the one run at the
    logged indices is yielded.
    """
    def model_run(trial):
        return fixed.run(stimulus, fixed.Setup([(i, a, d) for i, a, d, _ in trial], commands))

    residual, branches = model_run(writes)
    near = lambda_near_grants(writes, branches)
    matched = False
    for choice in itertools.product((0, 1), repeat=len(near)) if near else ():
        trial = list(writes)
        settled = {}
        for (position, grant), after in zip(near, choice):
            _, addr, data, number = trial[position]
            trial[position] = (grant + after, addr, data, number)
            settled[number] = "script line %d (EST_LAMBDA %04x) taken %s the grant at %d" \
                % (number, data & 0xFFFF, "after" if after else "before", grant)
        trial_residual, trial_branches = model_run(trial)
        if np.array_equal(fixed.iq_to_word(trial_residual[indices]), words):
            matched = True
            yield trial, trial_residual, trial_branches, settled
    if not matched:
        yield writes, residual, branches, {}


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def check(case_dir, script_path, out_dir, report=print):
    tx, rx = load_stimulus(case_dir)
    indices, words = caseio.read_residual(os.path.join(out_dir, "residual.txt"))
    present = caseio.read_presence(os.path.join(out_dir, "presence.txt"))
    cmdlog = caseio.read_cmdlog(os.path.join(out_dir, "cmdlog.txt"))
    writes, issued = script_actions(script_path, os.path.join(out_dir, "script.log"))

    length = int(indices.max()) + 1
    if len(present) < length:
        raise CheckError("presence.txt ends at %d, residual.txt reaches %d" % (len(present) - 1, length - 1))
    commands, problems = match_commands(issued, cmdlog, length - 1)
    for index, addr, data, number in writes:
        if addr in host.LMS_READ_ONLY:
            problems.append("script line %d: write %04x accepted, the register is read-only" % (number, addr))
    for problem in problems:
        report("command log: " + problem)

    # stimulus beyond the files is never sent
    tx_run = np.zeros((length, 4, 2, 2), dtype=np.int64)
    rx_run = np.zeros((length, 4, 2), dtype=np.int64)
    count = min(length, len(tx))
    tx_run[:count] = tx[:count]
    rx_run[:count] = rx[:count]
    stimulus = fixed.Stimulus(tx_run, rx_run, present[:length])
    orders = list(lambda_orders(stimulus, writes, commands, indices, words))
    writes, residual, branches, settled = orders[0]
    for text in settled.values():
        report("order: " + text)
    if len(orders) > 1:
        report("order: %d orders match the residual" % len(orders))

    races = find_races(writes, commands, branches, settled)
    for race in races:
        report("ambiguous: " + race)

    expected = fixed.iq_to_word(residual[indices])
    bad = np.argwhere(expected != words)
    for row, branch in bad[:MAX_REPORT]:
        report("mismatch index %d branch %d expected %08x got %08x"
               % (indices[row], branch, expected[row, branch], words[row, branch]))
    if len(bad) > MAX_REPORT:
        report("... %d mismatches in all" % len(bad))

    compared = int(np.sum(indices >= SETTLE))
    for b in range(4):
        active = int(np.sum(~branches[b].bypass[indices[indices >= SETTLE]]))
        lms = branches[b].lms_log
        report("branch %d: %d samples compared (%d outside bypass), LMS blocks applied %d, discarded %d"
               % (b, compared, active, sum(e["valid"] for e in lms), sum(not e["valid"] for e in lms)))
    for b in range(4):
        for entry in branches[b].est_log:
            report("branch %d: estimate %s granted %d ended %d %s%s"
                   % (b, ESTIMATE_SOURCES[entry["source"]], entry["grant"], entry["result_index"],
                      ESTIMATE_OUTCOMES[entry["outcome"]],
                      " delay %d lag %d" % (entry["applied"][0], entry["k"]) if "applied" in entry else ""))
    if compared == 0:
        report("no residual line after the first %d samples" % SETTLE)

    ok = len(bad) == 0 and not problems and not races and compared > 0
    report("%s: %d residual lines, %d mismatching words" % ("PASS" if ok else "FAIL", len(indices), len(bad)))
    return ok


def main(argv=None):
    parser = argparse.ArgumentParser(description="compare a testbench run with the bit-exact model")
    parser.add_argument("case_dir")
    parser.add_argument("script")
    parser.add_argument("out_dir")
    args = parser.parse_args(argv)
    try:
        ok = check(args.case_dir, args.script, args.out_dir)
    except (CheckError, caseio.CaseError, host.ScriptError) as error:
        print("FAIL: %s" % error)
        return 1
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
