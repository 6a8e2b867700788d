# ----------------------------------------------------------------------------
# test_bitexact.py : vectorized model against the scalar reference
# ----------------------------------------------------------------------------

import numpy as np
import pytest

from model import fixed, host
from model.tests import scalar_reference

SAMPLES = 4400


def stimulus(seed, samples=SAMPLES):
    rng = np.random.default_rng(seed)
    tx = np.clip(np.round(rng.normal(0, 7000, (samples, 4, 2, 2))), -32768, 32767).astype(np.int64)
    # some full-scale bursts so that the saturations are exercised
    tx[300:340] = np.where(tx[300:340] >= 0, 32767, -32768)
    rx = np.clip(np.round(rng.normal(0, 3000, (samples, 4, 2))), -32768, 32767).astype(np.int64)
    present = np.ones((samples, 3), dtype=bool)
    present[1500:1530, 0] = False
    present[1800:1803, 2] = False
    return fixed.Stimulus(tx, rx, present)


def setup_for(branch):
    setup = fixed.Setup()
    rng = np.random.default_rng(100 + branch)
    words = [
        [host.plan_word(1, 0, 4, 0x3F3C0), host.plan_word(1, 0, 2, 0x3F3C0), host.plan_word(0, 0, 0, 0)],
        [host.plan_word(1, 1, 15, 0x05340), host.plan_word(1, 0, 7, 0x01234), host.plan_word(1, 1, 15, 0x2ABCD)],
        [host.plan_word(0, 0, 0, 0), host.plan_word(1, 0, 3, 0x10000), host.plan_word(1, 0, 9, 0x00040)],
    ]
    for plan, row in enumerate(words):
        for term, word in enumerate(row):
            setup.write(0, host.plan_table_address(branch, plan, term), word)
    # T1 orthogonalization: a typical R on plan 0, the largest on plan 1
    setup.write(0, host.plan_table_address(branch, 0, host.ORTHO_WORD), host.ortho_word(4424))
    setup.write(0, host.plan_table_address(branch, 1, host.ORTHO_WORD), 0xFFFE0000 | host.ortho_word(0x1FFFF))
    for term in range(3):
        for tap in range(8):
            for imag in range(2):
                setup.write(0, host.shadow_address(branch, term, tap, imag),
                            int(rng.integers(-40000, 40000)) & 0x3FFFF)
                setup.write(0, host.bank_address(branch, 2, term, tap, imag),
                            int(rng.integers(-131072, 131072)) & 0x3FFFF)
    # direct writes of the LMS registers are refused; the commands set them
    setup.write(0, host.REG_LMS_MU, 0x7FFF)
    setup.write(0, host.REG_LMS_CTRL, 0)
    setup.command(0, host.LMS_MU, 3 - branch, data0=0xC000)
    setup.command(0, host.LMS_C, 0, data0=3)
    setup.command(0, host.LMS_CTRL, 2, data0=1)
    # a bank write to the active plan is refused
    setup.write(5, host.bank_address(branch, 0, 0, 0, 0), 0x1FFFF)

    # command times keep clear of this branch's LMS windows except where noted
    base = 256 * branch
    setup.command(8, host.PLAN_SELECT, branch, 0)
    setup.command(8, host.COMMIT, branch)
    setup.command(20, host.DELAY, branch, data0=37)
    setup.command(20, host.PHASE, branch, data0=0x12345, data1=0x2F00F)
    setup.command(30, host.BYPASS, branch, data0=0)
    setup.command(200, host.LMS_EN, branch, data0=1)
    setup.command(base + 1300, host.PLAN_SELECT, branch, 1)
    setup.command(base + 1308, host.DELAY, branch, data0=2)
    setup.command(base + 2400, host.PLAN_SELECT, branch, 2)
    setup.command(base + 2600, host.PLAN_SELECT, branch, 0)
    setup.command(base + 2700, host.DELAY, branch, data0=0)
    setup.command(base + 3400, host.BYPASS, branch, data0=1)
    setup.command(base + 3410, host.BYPASS, branch, data0=0)

    # step size and constant mid-run: at a first history sample, one sample
    # after it, and inside a window that a global enable rewrite discards
    setup.command(256 * (branch + 4) - 7, host.LMS_MU, 0, data0=0x3000)
    setup.command(256 * (branch + 4) - 6, host.LMS_C, 1, data0=0x800)
    setup.command(256 * (branch + 8) + 100, host.LMS_MU, 2, data0=0xFFFF)
    setup.command(256 * (branch + 8) + 30, host.LMS_CTRL, 3, data0=1)
    return setup


def parameters_at(setup, n):
    """LMS_MU and LMS_C of the last commands applied at or before n."""
    mu = c = 0
    for cmd in sorted(setup.commands, key=lambda cmd: cmd.index):
        if cmd.index <= n and cmd.kind == host.LMS_MU:
            mu = cmd.data0
        elif cmd.index <= n and cmd.kind == host.LMS_C:
            c = cmd.data0
    return mu, c


def scalar_run(stim, setup, branch):
    tx = [((int(s[0, 0]), int(s[0, 1])), (int(s[1, 0]), int(s[1, 1]))) for s in stim.tx[:, branch]]
    rx = [(int(s[0]), int(s[1])) for s in stim.rx[:, branch]]
    present = list(fixed.branch_presence(stim.presence(), branch))
    rx_present = list(stim.presence()[:, 2])
    commands = [(c.index, c.kind, c.plan, c.data0, c.data1) for c in setup.commands
                if c.branch == branch or host.is_global(c.kind)]
    return scalar_reference.simulate(branch, tx, rx, present, rx_present, setup.writes, commands, len(rx))


@pytest.mark.parametrize("branch", [0, 3])
def test_residual_matches_scalar_reference(branch):
    stim = stimulus(branch)
    setup = setup_for(branch)
    residual, branches = fixed.run(stim, setup, branches=[branch])
    reference = scalar_run(stim, setup, branch)

    expected = np.array(reference.r, dtype=np.int64)
    got = residual[:, branch]
    mismatch = np.nonzero(np.any(expected != got, axis=1))[0]
    assert len(mismatch) == 0, "first mismatch at %d" % mismatch[0]

    model = branches[branch]
    for t in range(3):
        assert np.array_equal(model.u[t][fixed.PAD:], np.array(reference.u[t], dtype=np.int64))
    assert np.array_equal(model.A, np.array(reference.A, dtype=np.int64))

    # the run must have exercised LMS updates, bypass and saturation
    applied = [entry for entry in model.lms_log if entry["valid"]]
    assert len(applied) >= 2
    assert model.write_errors[:2] == [(0, host.REG_LMS_MU), (0, host.REG_LMS_CTRL)]

    # every block used the step size and constant of its first history sample
    used = set()
    for entry in applied:
        mu, c = parameters_at(setup, fixed.LMS_SLOT * entry["slot"] - fixed.LMS_HISTORY)
        den = min(max((entry["energy"] >> 18) + c, 1), (1 << 24) - 1)
        assert entry["den"] == den
        assert entry["kk"] == (min((1 << 30) // den, (1 << 24) - 1) * mu) >> 16
        used.add((mu, c))
    # branch 3's block at the first change falls in the receive gap at 1800
    assert (0xFFFF, 0x800) in used
    assert branch == 3 or (0x3000, 3) in used

    # the enable rewrite discarded the block it fell in
    rewritten = {entry["slot"]: entry["valid"] for entry in model.lms_log}
    assert rewritten[branch + 8] is False
    assert model.bypass.any() and not model.bypass.all()
    assert np.any(np.abs(got) == 32767) or np.any(got == -32768)
