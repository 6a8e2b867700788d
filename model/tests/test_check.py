# ----------------------------------------------------------------------------
# test_check.py : gen_case, check and the case file formats
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

from model import caseio, check, fixed, gen_case, host
from model.tests import ideal_bench

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


@pytest.fixture(scope="module")
def case(tmp_path_factory):
    base = tmp_path_factory.mktemp("ci_short")
    case_dir = str(base / "case")
    result = subprocess.run([sys.executable, "-m", "model.gen_case", "--scenario", "ci_short",
                             "--samples", "6144", "--out", case_dir],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    out_dir = str(base / "out")
    script = os.path.join(case_dir, "setup.script")
    ideal_bench.run(case_dir, script, out_dir, absent=[(0, 4700, 4712), (2, 5200, 5203)])
    return case_dir, script, out_dir


def copy_out(case, tmp_path):
    out = str(tmp_path / "out")
    shutil.copytree(case[2], out)
    return out


def run_check(case_dir, script, out_dir):
    return subprocess.run([sys.executable, "-m", "model.check", case_dir, script, out_dir],
                          cwd=ROOT, capture_output=True, text=True)


def test_case_files(case):
    case_dir, script, _ = case
    tx = caseio.read_words(os.path.join(case_dir, "tx.hex"), 8)
    rx = caseio.read_words(os.path.join(case_dir, "rx.hex"), 4)
    assert tx.shape == (6144, 8) and rx.shape == (6144, 4)
    with open(script) as handle:
        lines = host.parse_script(handle.read())
    kinds = {line.kind for line in lines if line.op == "C"}
    assert {host.PLAN_SELECT, host.COMMIT, host.DELAY, host.PHASE, host.BYPASS, host.LMS_EN,
            host.LMS_MU, host.LMS_C, host.LMS_CTRL} <= kinds
    assert any(line.relative for line in lines if line.op == "C")
    assert any(line.op == "E" for line in lines)


def test_case_script_keeps_within_the_queue(case):
    with open(case[1]) as handle:
        text = handle.read()
    lines = host.parse_script(text)
    assert host.queue_overruns(lines) == []
    # the same commands without their waits would overrun the queue
    commands = [line for line in lines if line.op == "C"]
    assert len(commands) > host.QUEUE_DEPTH
    bare = host.parse_script("\n".join(line.text for line in commands))
    overruns = host.queue_overruns(bare)
    assert overruns and overruns[0].text == commands[host.QUEUE_DEPTH].text


def test_check_passes_on_matching_run(case):
    result = run_check(*case)
    assert result.returncode == 0, result.stdout
    assert "PASS" in result.stdout
    # every branch cancels something and runs LMS updates outside bypass
    for b in range(4):
        line = next(l for l in result.stdout.splitlines() if l.startswith("branch %d:" % b))
        applied = int(line.split("applied")[1].split(",")[0])
        assert applied >= 1, line


def test_residual_is_meaningful(case):
    case_dir, _, out_dir = case
    indices, words = caseio.read_residual(os.path.join(out_dir, "residual.txt"))
    rx = caseio.read_words(os.path.join(case_dir, "rx.hex"), 4)
    window = slice(2200, 3000)
    for b in range(4):
        r = words[window, b]
        x = rx[window, b]
        power = lambda w: np.mean(((w >> 16) - ((w >> 31) << 16)).astype(float) ** 2
                                  + ((w & 0xFFFF) - (((w >> 15) & 1) << 16)).astype(float) ** 2)
        assert power(r) < power(x) / 10, "branch %d residual not below rx" % b


def test_check_fails_on_one_wrong_word(case, tmp_path):
    out = copy_out(case, tmp_path)
    path = os.path.join(out, "residual.txt")
    lines = open(path).read().splitlines()
    fields = lines[3000].split()
    fields[3] = "%08x" % (int(fields[3], 16) ^ 0x00000001)
    lines[3000] = " ".join(fields)
    open(path, "w").write("\n".join(lines) + "\n")
    result = run_check(case[0], case[1], out)
    assert result.returncode == 1
    assert "mismatch index 3000 branch 2" in result.stdout


def test_check_fails_on_moved_command(case, tmp_path):
    out = copy_out(case, tmp_path)
    path = os.path.join(out, "cmdlog.txt")
    entries = caseio.read_cmdlog(path)
    moved = []
    for seq, late, applied in entries:
        if seq == 30:                       # branch 3 DELAY
            applied, late = applied + 1, True
        moved.append((seq, late, applied))
    caseio.write_cmdlog(path, moved)
    result = run_check(case[0], case[1], out)
    assert result.returncode == 1
    assert "mismatch" in result.stdout and "branch 3" in result.stdout


@pytest.mark.parametrize("damage", ["missing", "empty", "garbled", "early_only", "short_log", "bad_late"])
def test_check_fails_on_bad_outputs(case, tmp_path, damage):
    out = copy_out(case, tmp_path)
    if damage == "missing":
        os.remove(os.path.join(out, "presence.txt"))
    elif damage == "empty":
        open(os.path.join(out, "residual.txt"), "w").close()
    elif damage == "garbled":
        with open(os.path.join(out, "cmdlog.txt"), "a") as handle:
            handle.write("7 maybe 100\n")
    elif damage == "early_only":
        lines = open(os.path.join(out, "residual.txt")).read().splitlines()[:64]
        open(os.path.join(out, "residual.txt"), "w").write("\n".join(lines) + "\n")
    elif damage == "short_log":
        lines = open(os.path.join(out, "script.log")).read().splitlines()[:-3]
        open(os.path.join(out, "script.log"), "w").write("\n".join(lines) + "\n")
    elif damage == "bad_late":
        entries = caseio.read_cmdlog(os.path.join(out, "cmdlog.txt"))
        entries[0] = (entries[0][0], not entries[0][1], entries[0][2])
        caseio.write_cmdlog(os.path.join(out, "cmdlog.txt"), entries)
    result = run_check(case[0], case[1], out)
    assert result.returncode == 1, result.stdout
    assert "FAIL" in result.stdout


def test_check_flags_racing_shadow_write(case, tmp_path):
    out = copy_out(case, tmp_path)
    entries = caseio.read_cmdlog(os.path.join(out, "cmdlog.txt"))
    commit = next(applied for seq, late, applied in entries if seq == 31)
    log = caseio.read_script_log(os.path.join(out, "script.log"))
    # move the last shadow write of branch 3 next to its COMMIT
    position = max(i for i, (_, text) in enumerate(log) if text.startswith("W 01df"))
    log[position] = (commit - 2, log[position][1])
    caseio.write_script_log(os.path.join(out, "script.log"), log)
    result = run_check(case[0], case[1], out)
    assert result.returncode == 1
    assert "ambiguous" in result.stdout


def test_check_fails_on_accepted_lms_register_write(case, tmp_path):
    out = copy_out(case, tmp_path)
    script = str(tmp_path / "setup.script")
    lines = open(case[1]).read().splitlines()
    log = caseio.read_script_log(os.path.join(out, "script.log"))
    # a direct write of LMS_MU that the core took with status 0
    position = next(i for i, (_, text) in enumerate(log) if text.startswith("C ")) - 1
    lines.insert(next(i for i, text in enumerate(lines) if text.startswith("C ")), "W 0021 00001000")
    log.insert(position + 1, (log[position][0], "W 0021 00001000"))
    open(script, "w").write("\n".join(lines) + "\n")
    caseio.write_script_log(os.path.join(out, "script.log"), log)
    result = run_check(case[0], script, out)
    assert result.returncode == 1
    assert "read-only" in result.stdout


def test_script_parser_rejects_bad_lines():
    for text in ["X 1 2", "W 12 zz", "C 100 11 0 0 0 0 1", "C 100 1 0 0 0 0", "R 10", "A x"]:
        with pytest.raises(host.ScriptError):
            host.parse_script(text)
    line = host.parse_script("C +25 3 1 0 1f 0 9")[0]
    assert line.relative and line.index == 25 and line.data0 == 0x1F


def test_check_main_reports_missing_case(tmp_path):
    assert check.main([str(tmp_path), str(tmp_path / "none.script"), str(tmp_path)]) == 1


def test_gen_case_rejects_short_runs(tmp_path):
    with pytest.raises(SystemExit):
        gen_case.main(["--scenario", "ci_short", "--samples", "100", "--out", str(tmp_path)])


class _LmsOnBranch:
    samples = 4096
    lms_en_trace = np.ones(4096, dtype=bool)
    est_log = []


def test_reset_ctrl_race_needs_a_change_of_the_lms_bit():
    edge = 8 * fixed.LMS_SLOT - fixed.LMS_HISTORY
    branches = {0: _LmsOnBranch()}
    sdram_only = [(edge, host.REG_RESET_CTRL, 0x40, 1)]
    assert check.find_races(sdram_only, [], branches) == []
    lms_set = [(edge, host.REG_RESET_CTRL, 0x02, 1)]
    assert len(check.find_races(lms_set, [], branches)) == 1
    lms_kept = [(edge - 300, host.REG_RESET_CTRL, 0x02, 1), (edge, host.REG_RESET_CTRL, 0x42, 2)]
    assert check.find_races(lms_kept, [], branches) == []


class _Granted:
    def __init__(self, grants):
        self.est_log = [{"grant": g} for g in grants]


def test_lambda_write_is_near_a_grant_only_within_the_margin():
    branches = {0: _Granted([2533]), 1: _Granted([18917])}
    writes = [(2536, host.REG_EST_LAMBDA, 0xFFFF, 1), (2533 + check.RACE_MARGIN + 1, host.REG_EST_LAMBDA, 1, 2),
              (2533, host.REG_CMD_DATA0, 1, 3)]
    assert check.lambda_near_grants(writes, branches) == [(0, 2533)]
    both = {0: _Granted([2530, 2533])}
    assert check.lambda_near_grants(writes, both) == []


def test_lambda_order_is_kept_only_where_the_residual_matches(monkeypatch):
    # the fake model's residual is 1 when the threshold was written before the grant
    grant, indices = 2533, np.arange(4)

    def fake_run(stimulus, setup):
        before = any(addr == host.REG_EST_LAMBDA and index <= grant for index, addr, _ in setup.writes)
        residual = np.zeros((4, 4, 2), dtype=np.int64)
        residual[:, 0, 0] = 1 if before else 0
        return residual, {0: _Granted([grant])}

    monkeypatch.setattr(check.fixed, "run", fake_run)
    writes = [(grant + 3, host.REG_EST_LAMBDA, 0xFFFF, 7)]
    for before in (True, False):
        words = fixed.iq_to_word(fake_run(None, fixed.Setup([(grant if before else grant + 1,
                                                                host.REG_EST_LAMBDA, 0xFFFF)]))[0])
        orders = list(check.lambda_orders(None, writes, [], indices, words))
        assert len(orders) == 1
        assert orders[0][0][0][0] == (grant if before else grant + 1)
        assert ("before" if before else "after") in orders[0][3][7]
    words = np.full((4, 4), 5, dtype=np.int64)
    orders = list(check.lambda_orders(None, writes, [], indices, words))
    assert len(orders) == 1 and orders[0][0] == writes and orders[0][3] == {}
