# ----------------------------------------------------------------------------
# test_regs.py : register fields, sources and names
# ----------------------------------------------------------------------------

import pytest

from alavus_host import regs


def test_sizes_round_trip():
    sizes = regs.KNOWN_IMAGES[regs.RELEASE_3]
    assert regs.decode_config(*sizes.words()) == sizes
    config0, config1 = sizes.words()
    assert config0 == 1127 | (282 << 12) | (4 << 24)
    assert config1 == 64 | (3 << 8) | (8 << 12) | (32 << 16) | (10 << 24)
    # the default build's words as the interface document gives them
    assert (config0, config1) == (0x0411A467, 0x0A208340)
    wide = regs.decode_config(0x0FFFFFFF, 0x0FFFFFFF)
    assert (wide.depth, wide.window, wide.branches, wide.plans, wide.max_streams) == (4095, 4095, 15, 255, 15)


def test_select_words_pack_five_bits_per_stream():
    sources = [0, 1, 2, 7, 31, 8, 9, 10]
    select0, select1 = regs.select_words(sources)
    assert select0 == 0 | 1 << 5 | 2 << 10 | 7 << 15 | 31 << 20 | 8 << 25
    assert select1 == 9 | 10 << 5


def test_sources_parse_and_name():
    assert regs.parse_source("b1.residual") == 15
    assert regs.parse_source("3.receive") == 26
    assert regs.parse_source("17") == 17
    assert regs.source_name(15) == "b1.residual" and regs.source_lag(15) == 10
    assert regs.source_lag(regs.trace_source(2, "t1")) == 4


@pytest.mark.parametrize("text", ["b4.residual", "b0.output", "32", "x"])
def test_bad_sources_are_refused(text):
    with pytest.raises(ValueError):
        regs.parse_source(text)


def test_field_decoders():
    status = regs.decode_trace_status(6 | 1 << 4 | 1 << 5 | 1 << 8 | 1 << 16)
    assert status["state_name"] == "STOPPED" and status["triggered"] and status["full"] and status["sdram_reset"]
    est = regs.decode_est_branch(1 << 1 | 2 << 4 | 1 << 8 | 5 << 10 | 7 << 16)
    assert (est["running"], est["outcome"], est["source"], est["dropped"], est["ended"]) == (1, 2, 1, 5, 7)
    assert regs.outcome_name(est["outcome"]) == "no lock"
    links = regs.decode_link_status(0x0B << 16 | 0x02 << 24)
    assert links["RX"] == {"aligned": 1, "up": 1, "training": 0, "clock": 1}
    assert links["OUT"]["up"] == 1 and links["TXA"]["up"] == 0
    log = regs.decode_cmd_log(1 << 31 | 1 << 30 | 0x42 << 16)
    assert log == {"valid": 1, "late": 1, "seq": 0x42}


def test_reset_mask_and_names():
    assert regs.reset_mask(["core", "sdram"]) == 0x41
    assert regs.decode_reset(0x41) == ["core", "sdram"]
    with pytest.raises(ValueError):
        regs.reset_mask(["usb"])


def test_register_names():
    assert regs.register_name(0x0021) == "LMS_MU"
    assert regs.register_name(regs.plan_table_address(2, 5, 1)) == "PLAN_TABLE b2 p5 t1"
    assert regs.register_name(regs.plan_table_address(2, 5, 3)) == "PLAN_ORTHO b2 p5"
    assert regs.register_name(regs.bank_address(1, 3, 2, 7, 1)) == "BANK b1 p3 t2 k7 im"
    assert regs.register_name(regs.branch_register(3, regs.BRANCH_EST)) == "EST_BRANCH b3"
