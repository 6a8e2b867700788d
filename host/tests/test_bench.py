# ----------------------------------------------------------------------------
# test_bench.py : bench operations against the fake image
# ----------------------------------------------------------------------------

import dataclasses

import numpy as np
import pytest

from alavus_host import bench as bench_module, plans, regs
from alavus_host.bench import Bench, CommandError, ImageError
from fake_image import FakeImage, FakeTransport


def make_bench(**kwargs):
    return Bench(FakeTransport(FakeImage(**kwargs)))


def test_identify_known_image():
    identity = make_bench().identify()
    assert identity.version == regs.RELEASE_3 and identity.build_id == 0x1234ABCD
    assert identity.sizes.depth == 1127 and identity.sizes.window == 282


def test_identify_refuses_unknown_version():
    with pytest.raises(ImageError, match="VERSION 9.0.0 is not known"):
        make_bench(version=0x00090000).identify()


def test_identify_refuses_unknown_sizes():
    sizes = dataclasses.replace(regs.KNOWN_IMAGES[regs.RELEASE_3], depth=1024)
    with pytest.raises(ImageError, match="reports sizes"):
        make_bench(sizes=sizes).identify()
    assert make_bench(sizes=sizes).identify(accept_unknown=True).sizes.depth == 1024


def test_identify_refuses_image_without_sizes():
    bench = make_bench(version=0x00010000)
    bench.transport.image.refused.add(regs.CONFIG0)
    with pytest.raises(ImageError, match="reports no sizes"):
        bench.identify()


def test_identify_refuses_foreign_id():
    bench = make_bench()
    bench.transport.image.registers[regs.ID] = 0x12345678
    with pytest.raises(ImageError, match="not an alavus-pim image"):
        bench.identify()


def test_stage_writes_the_four_registers_and_reads_the_log():
    bench = make_bench()
    record = bench.command(bench_module.DELAY, 2, data0=57, index="+100")
    image = bench.transport.image
    issue = [data for addr, data in image.writes if addr == regs.CMD_ISSUE][-1]
    assert issue & 0xF == bench_module.DELAY and (issue >> 4) & 3 == 2 and issue >> 24 == record.seq
    assert record.index == record.requested and not record.late
    assert image.registers[regs.branch_register(2, regs.BRANCH_DELAY)] == 57


def test_full_queue_is_waited_out():
    bench = make_bench()
    records = [bench.stage(bench_module.BYPASS, 0, data0=0, index="+4000") for _ in range(20)]
    bench.wait_applied(records)
    assert all(r.index is not None for r in records)


def test_plan_load_of_an_inactive_plan_writes_its_bank():
    bench = make_bench()
    bank = np.full((3, 8, 2), -3, dtype=np.int64)
    entry, records = bench.plan_load(1, 2, plans.from_preset("im3"), bank)
    image = bench.transport.image
    assert image.registers[regs.plan_table_address(1, 2, 3)] == entry.ortho
    assert image.registers[regs.bank_address(1, 2, 2, 7, 1)] == (-3) & 0x3FFFF
    assert [r.kind for r in records] == [bench_module.PLAN_SELECT]
    assert image.registers[regs.branch_register(1, regs.BRANCH_PLAN)] == 2


def test_plan_load_of_the_active_plan_commits_then_selects():
    bench = make_bench()
    entry, records = bench.plan_load(0, 0, plans.from_preset("im5"))
    assert [r.kind for r in records] == [bench_module.COMMIT, bench_module.PLAN_SELECT]
    assert records[1].requested == records[0].requested + 2
    written = {addr for addr, _ in bench.transport.image.writes}
    assert regs.shadow_address(0, 2, 7, 1) in written
    assert regs.bank_address(0, 0, 0, 0, 0) not in written


def test_estimate_refused_while_pending():
    bench = make_bench()
    bench.transport.image.registers[regs.branch_register(1, regs.BRANCH_EST)] = 1
    with pytest.raises(CommandError, match="already has an estimate pending"):
        bench.estimate(1, 50)


def test_estimate_reads_the_result():
    bench = make_bench()
    image = bench.transport.image
    est = regs.branch_register(0, regs.BRANCH_EST)
    original = image.apply

    def apply(kind, branch, plan, data0, index):
        original(kind, branch, plan, data0, index)
        if kind == bench_module.ESTIMATE:
            image.registers[est] = 1 << 4 | 1 << 16
            image.registers[regs.branch_register(0, regs.BRANCH_EST_LAG)] = 0xFFFFFFFE
            image.registers[regs.branch_register(0, regs.BRANCH_DELAY)] = 52

    image.apply = apply
    result = bench.estimate(0, 50)
    assert (result.outcome, result.lag, result.delay, result.source) == ("applied", -2, 52, "host")


def test_trace_read_splits_at_the_buffer_end():
    bench = make_bench()
    image = bench.transport.image
    size, streams, held = 10, 3, 300
    start = 1024 - 100
    image.memory.update({a: 0xAB000000 | a for a in range(1024)})
    image.registers.update({regs.TRACE_STATUS: regs.TRACE_STOPPED, regs.TRACE_HELD: held,
                            regs.TRACE_START_ADDR: start, regs.TRACE_START_INDEX: 5000,
                            regs.TRACE_END_INDEX: 5000 + held - 1})
    words, positions, status = bench.trace_read(streams, size)
    expected = [0xAB000000 | ((start + i) % 1024) for i in range(held * streams)]
    assert words.shape == (held, streams)
    assert words.reshape(-1).tolist() == expected
    assert positions["start_index"] == 5000


def test_trace_read_needs_a_stopped_capture():
    bench = make_bench()
    bench.transport.image.registers[regs.TRACE_STATUS] = 2
    with pytest.raises(CommandError, match="PRE"):
        bench.trace_read(4, 10)


def test_trace_configuration_is_checked():
    bench = make_bench()
    with pytest.raises(ValueError):
        bench.trace_configure(list(range(11)))
    with pytest.raises(ValueError):
        bench.trace_configure([0], size=9)
    with pytest.raises(ValueError):
        bench.trace_configure([0], events=["button"])
    bench.trace_configure([3, 4], size=12, post=7, events=["bypass", "pin"])
    image = bench.transport.image
    assert image.registers[regs.TRACE_SELECT0] == 3 | 4 << 5
    assert image.registers[regs.TRACE_TRIG_MASK] == 5 and image.registers[regs.TRACE_SIZE] == 12


def test_reset_pulse_holds_then_releases():
    bench = make_bench()
    held = bench.reset(["lms", "txa"])
    writes = [d for a, d in bench.transport.image.writes if a == regs.RESET_CTRL]
    assert writes == [0x06, 0x00] and held == []


def test_replay_capture_places_its_select_before_an_lms_block():
    from alavus_host import tracefile
    bench = make_bench()
    image = bench.transport.image
    branch = 2
    image.registers[regs.branch_register(branch, regs.BRANCH_DELAY)] = 75
    image.registers[regs.branch_register(branch, regs.BRANCH_PLAN)] = 1
    image.registers[regs.BRANCH_STATUS] = 0xF0
    header, words = bench.replay_capture(branch)
    size = header["trace"]["TRACE_SIZE"]
    capacity = (1 << size) // 4
    assert capacity >= 64 + 75 + 20 + 1024 + 248
    selects = [c for c in header["commands"] if c["kind"] == bench_module.PLAN_SELECT]
    assert len(selects) == 1 and selects[0]["plan"] == 1
    select = selects[0]["applied"]
    start = header["trace"]["TRACE_START_INDEX"]
    # D + 20 traced samples ahead of it, 8 samples before the branch's block history
    assert select - start >= 75 + 20
    assert (select + 8 + 7 - 256 * branch) % 1024 == 0
    assert select + 8 + 7 + 248 + 10 < start + capacity
    config = header["configuration"]
    assert config["branch"] == branch and config["plan"]["plan"] == 1 and len(config["plan"]["bank"]) == 48
    assert config["before"]["last_index"] <= start and config["after"]["first_index"] > start + capacity - 1
    assert tracefile.check_header(header)["TRACE_HELD"] == capacity and len(words) == 4 * capacity


def test_replay_capture_refuses_a_branch_in_bypass():
    bench = make_bench()
    bench.transport.image.registers[regs.BRANCH_STATUS] = 0xF1
    with pytest.raises(CommandError, match="in bypass"):
        bench.replay_capture(0)
