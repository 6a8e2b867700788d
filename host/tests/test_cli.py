# ----------------------------------------------------------------------------
# test_cli.py : command line against the fake image
# ----------------------------------------------------------------------------

import pytest

from alavus_host import cli, regs
from fake_image import FakeImage, FakeTransport


@pytest.fixture
def image(monkeypatch):
    fake = FakeImage()
    monkeypatch.setattr(cli, "open_device", lambda address: FakeTransport(fake))
    return fake


def test_identify_table(image, capsys):
    assert cli.main(["identify"]) == 0
    out = capsys.readouterr().out
    assert "0x00030000 (3.0.0)" in out and "0x1234ABCD" in out and "1127" in out


def test_unknown_image_is_an_error(image, capsys):
    image.registers[regs.VERSION] = 0x00020000
    assert cli.main(["identify"]) == 2
    assert "VERSION 2.0.0 is not known" in capsys.readouterr().err


def test_refused_write_names_the_register(image, capsys):
    assert cli.main(["reg", "write", "0x20", "1"]) == 2
    assert "write of LMS_CTRL (0x0020) with 0x00000001 refused (status 1)" in capsys.readouterr().err


def test_status_tables(image, capsys):
    assert cli.main(["status"]) == 0
    out = capsys.readouterr().out
    for title in ("links", "branches", "engines", "trace state"):
        assert title in out


def test_stage_and_plan_load(image, capsys):
    assert cli.main(["stage", "delay", "--branch", "3", "--value", "75"]) == 0
    assert image.registers[regs.branch_register(3, regs.BRANCH_DELAY)] == 75
    assert cli.main(["stage", "phase", "--branch", "3"]) == 2
    assert cli.main(["plan", "load", "--branch", "2", "--plan", "4", "--preset", "im3im5"]) == 0
    out = capsys.readouterr().out
    assert "PLAN_SELECT" in out and "R = 4402" in out
    assert cli.main(["plan", "load", "--branch", "1", "--plan", "2", "--f1", "4.995", "--f2", "-4.995",
                     "--frx", "19.98", "--bandwidth", "1.8", "--terms", "111"]) == 0
    assert image.registers[regs.plan_table_address(1, 2, 2)] & 0x3FFFF == 21312
    assert cli.main(["plan", "load", "--branch", "1", "--plan", "2", "--f1", "4.995", "--f2", "-4.995",
                     "--frx", "19.981", "--bandwidth", "1.8"]) == 2
    assert "NCO grid" in capsys.readouterr().err


def test_lane_faults_fail_the_command(image, capsys):
    for i in range(8):
        image.registers[regs.LT_LANE + i] = i << 16 | 1 << 19
    image.registers[regs.LT_LANE + 5] = 6 << 16 | 1 << 19
    image.registers[regs.LT_LANE + 6] = 5 << 16 | 1 << 19
    assert cli.main(["linktest", "lanes", "--groups", "TXA"]) == 1
    assert "lanes with a fault: TXA5, TXA6" in capsys.readouterr().out


def test_memory_test_failure(image, capsys):
    image.memory_result = {regs.MT_FAIL_ADDR: 0x1000, regs.MT_FAIL_EXPECT: 0x1000, regs.MT_FAIL_READ: 0x1080,
                           regs.MT_ERR_MASK: 1 << 7, regs.MT_ERR_COUNT: 1, regs.MT_WORDS: 16, regs.MT_CYCLES: 16,
                           "flags": 0x4}
    assert cli.main(["memtest", "--length", "4096", "--patterns", "walk"]) == 1
    out = capsys.readouterr().out
    assert "FAILED" in out and "0x001000 (address walk)" in out
    assert "DQ7   fail" in out and "DQ6   pass" in out
    image.memory_result = {regs.MT_WORDS: 16, regs.MT_CYCLES: 16}
    assert cli.main(["memtest", "--length", "4096"]) == 0
