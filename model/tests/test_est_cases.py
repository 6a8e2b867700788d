# ----------------------------------------------------------------------------
# test_est_cases.py : estimator cases, their registers and recovery figures
# ----------------------------------------------------------------------------

import os
from types import SimpleNamespace

import pytest

from model import est_cases, fixed, host

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SPEC = os.path.join(ROOT, "doc", "specification.rst")
PATH_SCRIPT = os.path.join(ROOT, "tests", "cases", "tb_est_path.script")

# ----------------------------------------------------------------------------
# Estimator log of a host request without lock, its retry, and a dropped one
# ----------------------------------------------------------------------------


def _estimator():
    ended = {"branch": 0, "source": fixed.EST_HOST, "raised": 100, "grant": 100, "result_index": 16484,
             "outcome": fixed.EST_NO_LOCK, "k": -52}
    dropped = {"branch": 0, "source": fixed.EST_HOST, "raised": 200, "outcome": "dropped"}
    cancelled = {"branch": 2, "source": fixed.EST_RELOCK, "raised": 150, "grant": 16484,
                 "result_index": 16600, "outcome": fixed.EST_CANCELLED}
    retry = {"branch": 0, "grant": 20580, "item": {"source": fixed.EST_RETRY_SOURCE, "raised": 20580}}
    return SimpleNamespace(log=[ended, dropped, cancelled], running=retry, pending={},
                           options=fixed.Options())


def _branches():
    history = [(50, 52, (0x9E37, 0x17DDE), 0)]
    return {b: SimpleNamespace(history=history if b == 0 else []) for b in range(4)}


def test_running_host_request_forces_bypass_and_holds_the_other_branch():
    regs = est_cases.estimator_registers(_estimator(), _branches(), 1000)
    assert regs[0x0104] == 0x0000040A          # running, bypass forced, one dropped
    assert regs[0x0184] == 0x00000001          # branch 2 pending behind branch 0
    assert regs[0x0025] == 0x00010041          # busy on branch 0, branch 2 pending, one grant
    assert regs[0x0100] == 52 and regs[0x0101] == 0x9E37 and regs[0x0102] == 0x17DDE


def test_no_lock_leaves_a_retry_waiting_until_it_is_granted():
    regs = est_cases.estimator_registers(_estimator(), _branches(), 18000)
    assert regs[0x0104] == 0x00010424          # no lock, host, retry waiting, one dropped
    assert regs[0x0105] == 100 and regs[0x0106] == 16484
    assert regs[0x0107] == (-52) & 0xFFFFFFFF
    assert regs[0x0184] == 0x00010140          # branch 2 cancelled, relock source
    assert regs[0x0187] == 0                   # no lag after a cancel
    regs = est_cases.estimator_registers(_estimator(), _branches(), 20600)
    assert regs[0x0104] == 0x00010422          # retry running, no bypass forced
    assert regs[0x0105] == 20580
    assert regs[0x0025] == 0x00030001


def test_an_end_and_the_next_grant_share_their_index():
    regs = est_cases.estimator_registers(_estimator(), _branches(), 16484)
    assert regs[0x0104] == 0x00010424 and regs[0x0106] == 16484
    assert regs[0x0184] == 0x00000002 and regs[0x0185] == 16484
    assert regs[0x0025] == 0x00020005          # busy on branch 2, two grants


# ----------------------------------------------------------------------------
# Plan tables of the estimator cases
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def path_case():
    return est_cases.est_path(22528)


def test_plan_tables_carry_the_r_the_coefficients_are_fitted_with(path_case):
    writes = {}
    for line in path_case.notes["config"].lines:
        fields = line.split()
        if fields[0] == "W":
            writes[int(fields[1], 16)] = int(fields[2], 16)
    for b in range(4):
        for number in range(len(path_case.plans[b])):
            address = host.plan_table_address(b, number, host.ORTHO_WORD)
            assert writes[address] == path_case.orthos[b][number]
    assert path_case.orthos[2][0] > 0


# ----------------------------------------------------------------------------
# Path-change case against the specification's recovery table
# ----------------------------------------------------------------------------

def test_path_case_meets_the_recovery_figures(path_case):
    wanted = est_cases.recovery_figures(SPEC)
    setup = est_cases.script_setup(path_case, PATH_SCRIPT)
    residual, models = fixed.run(path_case.stimulus(), setup, branches=[2])
    result = [e for e in models[2].est_log if e["outcome"] == fixed.EST_APPLIED][-1]["result_index"]
    before = est_cases.suppression_over(path_case, residual, 2, 1792, est_cases.PATH_STEP_AT)
    after = est_cases.suppression_over(path_case, residual, 2, result + wanted["span"][0],
                                       result + wanted["span"][1] + 1)
    assert before >= wanted["before"]
    assert after >= wanted["after"]


def test_recovery_table_is_read_from_the_specification(tmp_path):
    assert est_cases.recovery_figures(SPEC)["span"][0] == 1
    good = ("=================  ==================  ===========\n"
            "Item               Span                Suppression\n"
            "=================  ==================  ===========\n"
            "Before the change  steady state        25 dB\n"
            "After the result   R + 1 to R + 2,048  20 dB\n"
            "=================  ==================  ===========\n")
    path = tmp_path / "table.rst"
    path.write_text(good)
    assert est_cases.recovery_figures(str(path)) == {"before": 25.0, "after": 20.0, "span": (1, 2048)}
    for bad in (good.replace("20 dB", "20"), good.replace("R + 1 to", "from R + 1 to"),
                good.replace("After the result ", "After the change")):
        path.write_text(bad)
        with pytest.raises(ValueError):
            est_cases.recovery_figures(str(path))
