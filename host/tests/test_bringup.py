# ----------------------------------------------------------------------------
# test_bringup.py : link test, eye scan, memory test and phase scan calls
# ----------------------------------------------------------------------------

import pytest

from alavus_host import regs
from alavus_host.bench import Bench, CommandError
from fake_image import FakeImage, FakeTransport


def make_bench():
    return Bench(FakeTransport(FakeImage()))


def test_lanes_parse_and_name():
    assert regs.lane_number("TXB3") == 11 and regs.lane_number("rx7") == 23 and regs.lane_number("5") == 5
    assert regs.lane_name(16) == "RX0"
    for bad in ("TXA8", "OUT0", "24", "lane"):
        with pytest.raises(ValueError):
            regs.lane_number(bad)


def test_link_result_fields():
    result = regs.decode_lt_result(20 | 40 << 8 | 39 << 16 | 1 << 23 | 2 << 24)
    assert result == {"first": 20, "length": 40, "centre": 39, "cut": 1, "runs": 2}
    lane = regs.decode_lt_lane(0xFFFF | 5 << 16 | 1 << 19 | 1 << 21)
    assert lane == {"errors": 0xFFFF, "heard": 5, "locked": 1, "lost": 0, "inverted": 1}
    assert regs.decode_lane_align(45 | 1 << 7 | 17 << 8) == {"tap": 45, "eye": 1, "offset": 17}


def test_passing_runs_include_both_ends():
    counts = [0] * 10 + [3] * 5 + [0] * 100 + [1] * 13
    assert regs.passing_runs(counts) == [(0, 10), (15, 100)]
    assert regs.passing_runs([1] * 128) == []
    assert regs.passing_runs([0] * 128) == [(0, 128)]


def test_memory_fields():
    status = regs.decode_mt_status(0x2 | 0x4 | 0xFE << 8)
    assert status["done"] and status["failed"] and status["step"] == -2
    assert regs.decode_mt_fail_addr(0x3ABCDEF) == {"address": 0xABCDEF, "pattern": 3}
    scan = regs.decode_scan_result(0x0078 | 4 << 16 | 8 << 21 | 9 << 25 | 1 << 29)
    assert (scan["length"], scan["first"], scan["centre"], scan["runs"]) == (4, 3, 4, 1)
    assert regs.pattern_mask(["walk", "prbs"]) == 0x9
    with pytest.raises(ValueError):
        regs.pattern_mask(["march"])


def test_eye_scan_needs_test_mode_and_reads_the_table():
    bench = make_bench()
    with pytest.raises(CommandError, match="not in test mode"):
        bench.eye_scan(regs.lane_number("TXB2"), dwell=16)
    image = bench.transport.image
    image.eye = [5] * 30 + [0] * 40 + [7] * 58
    image.registers[regs.LT_RESULT + 1] = 30 | 40 << 8 | 49 << 16 | 1 << 24
    state = bench.link_test(["TXB"])
    assert state["TXB"]["test"] == 1 and state["TXA"]["test"] == 0
    result, counts = bench.eye_scan(regs.lane_number("TXB2"), dwell=16)
    assert result["centre"] == 49 and counts == image.eye
    assert [d for a, d in image.writes if a == regs.LT_TABLE_SEL] == [1 << 8]
    with pytest.raises(ValueError):
        bench.eye_scan(regs.lane_number("TXB2"), dwell=8)
    assert bench.link_test(["TXB"], enter=False)["TXB"]["test"] == 0


def test_memory_test_reports_failure_and_bandwidth():
    bench = make_bench()
    image = bench.transport.image
    image.memory_result = {regs.MT_FAIL_ADDR: 1 << 24 | 0x1800, regs.MT_FAIL_EXPECT: 0x1800,
                           regs.MT_FAIL_READ: 0x0800, regs.MT_ERR_MASK: 0x1000, regs.MT_ERR_COUNT: 2,
                           regs.MT_WORDS: 4096, regs.MT_CYCLES: 4096}
    result = bench.memory_test(patterns=0x1, base=0, length=1 << 13, discard=True)
    assert result["address"] == 0x1800 and result["pattern"] == 1 and result["mask"] == 0x1000
    assert abs(result["bandwidth"] - 4 * 122.88e6) < 1e3
    assert [d for a, d in image.writes if a == regs.MT_CTRL] == [regs.MT_START | regs.MT_DISCARD]
    with pytest.raises(ValueError):
        bench.memory_test(length=1 << 24, base=1)
    with pytest.raises(ValueError):
        bench.memory_test(patterns=0)


def test_phase_scan_and_phase_set():
    bench = make_bench()
    image = bench.transport.image
    image.memory_result = {regs.MT_SCAN_RESULT: 0x00F8 | 5 << 16 | 8 << 21 | 10 << 25 | 1 << 29}
    result, failing, step = bench.phase_scan(length=64)
    assert result["centre"] == 5 and result["first"] == 3 and len(failing) == 16 and step == 0
    bench.set_phase(2)
    assert bench.memory_status()["step"] == 2
    with pytest.raises(ValueError):
        bench.set_phase(11)
