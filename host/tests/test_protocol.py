# ----------------------------------------------------------------------------
# test_protocol.py : byte protocol, replies and errors
# ----------------------------------------------------------------------------

import pytest

from alavus_host import protocol, regs
from alavus_host.protocol import Bridge, ReplyError, ReplyTimeout, StatusError
from fake_image import FakeTransport


def test_encodings_are_little_endian():
    assert protocol.encode_write(0x1234, 0xA1B2C3D4) == bytes([0x57, 0x34, 0x12, 0xD4, 0xC3, 0xB2, 0xA1])
    assert protocol.encode_read(0x0041) == bytes([0x52, 0x41, 0x00])
    assert protocol.encode_block(0x0102, 0x0304) == bytes([0x42, 0x02, 0x01, 0x04, 0x03])


@pytest.mark.parametrize("call", [lambda: protocol.encode_write(0x10000, 0), lambda: protocol.encode_write(0, 1 << 32),
                                  lambda: protocol.encode_read(-1), lambda: protocol.encode_block(0, 0x10000)])
def test_encodings_refuse_out_of_range(call):
    with pytest.raises(ValueError):
        call()


def test_read_and_write_round_trip():
    transport = FakeTransport()
    bridge = Bridge(transport)
    assert bridge.read(regs.ID) == regs.ID_VALUE
    bridge.write(regs.EST_LAMBDA, 0x1234)
    assert bridge.read(regs.EST_LAMBDA) == 0x1234


def test_status_1_names_address_and_access():
    transport = FakeTransport()
    bridge = Bridge(transport)
    with pytest.raises(StatusError) as caught:
        bridge.write(regs.LMS_MU, 5)
    assert caught.value.access == "write" and caught.value.addr == regs.LMS_MU and caught.value.status == 1
    assert "write of LMS_MU (0x0021)" in str(caught.value)
    transport.image.refused.add(0x0102)
    with pytest.raises(StatusError, match=r"read of PHASE_IM5 b0 \(0x0102\) refused \(status 1\)"):
        bridge.read(0x0102)


def test_error_in_a_batch_keeps_the_stream_in_step():
    transport = FakeTransport()
    bridge = Bridge(transport)
    with pytest.raises(StatusError) as caught:
        bridge.write_many([(regs.EST_LAMBDA, 1), (regs.LMS_C, 2), (regs.CMD_DATA0, 3)])
    assert caught.value.addr == regs.LMS_C
    # the write after the refused one was still executed and its reply read
    assert bridge.read(regs.CMD_DATA0) == 3


def test_unknown_command_reply():
    transport = FakeTransport()
    transport.send(b"\x99")
    assert transport.receive(2, 0.1) == b"\x3f\x02"
    with pytest.raises(StatusError, match="status 2"):
        protocol.decode_read_reply(b"\x3f\x02\x00\x00\x00\x00", 0x10)


def test_wrong_echo_is_reported():
    with pytest.raises(ReplyError, match="out of step"):
        protocol.decode_write_reply(b"\x52\x00", 0x24, 1)


def test_missing_reply_times_out():
    transport = FakeTransport()
    transport.image.silent = True
    with pytest.raises(ReplyTimeout):
        Bridge(transport).read(regs.ID)


def test_block_read_words_and_refusal():
    transport = FakeTransport()
    transport.image.memory.update({512 + i: 0x1000 + i for i in range(8)})
    bridge = Bridge(transport)
    assert bridge.block_read(2, 4) == [0x1000, 0x1001, 0x1002, 0x1003]
    assert bridge.block_read(2, 0) == []
    transport.image.registers[regs.TRACE_STATUS] = 2
    with pytest.raises(StatusError, match="block read"):
        bridge.block_read(0, 4)
