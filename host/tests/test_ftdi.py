# ----------------------------------------------------------------------------
# test_ftdi.py : bridge chip transport through a fake of its device calls
# ----------------------------------------------------------------------------

import pytest
from pyftdi.ftdi import Ftdi

from alavus_host import regs
from alavus_host.bench import Bench
from alavus_host.ftdi import FtdiTransport
from alavus_host.protocol import ReplyTimeout
from fake_image import FakeImage


class FakeFtdi:
    """The pyftdi calls the transport makes, answered by a fake image."""

    def __init__(self, image, chunk=5):
        self.image, self.chunk = image, chunk
        self.calls = []
        self.closed = False

    def set_bitmode(self, mask, mode):
        self.calls.append(("bitmode", mask, mode))

    def set_latency_timer(self, value):
        self.calls.append(("latency", value))

    def set_flowctrl(self, value):
        self.calls.append(("flow", value))

    def read_data_set_chunksize(self, size):
        self.calls.append(("read chunk", size))

    def write_data_set_chunksize(self, size):
        self.calls.append(("write chunk", size))

    def purge_buffers(self):
        self.calls.append(("purge",))

    def write_data(self, data):
        # takes part of a write, as the chip does when its buffer fills
        part = bytes(data[:max(1, len(data) // 2)])
        self.image.feed(part)
        return len(part)

    def read_data(self, size):
        return self.image.take(min(size, self.chunk))

    def close(self):
        self.closed = True


def test_open_sets_synchronous_fifo_mode():
    device = FakeFtdi(FakeImage())
    FtdiTransport("ftdi://ftdi:232h/1", device)
    modes = [c[2] for c in device.calls if c[0] == "bitmode"]
    assert modes == [Ftdi.BitMode.RESET, Ftdi.BitMode.SYNCFF]
    assert ("latency", 1) in device.calls and ("flow", "hw") in device.calls


def test_protocol_over_the_chip():
    device = FakeFtdi(FakeImage())
    with FtdiTransport("ftdi://ftdi:232h/1", device) as transport:
        bench = Bench(transport)
        assert bench.identify().version == regs.RELEASE_3
        bench.write(regs.EST_LAMBDA, 0x0400)
        assert bench.read(regs.EST_LAMBDA) == 0x0400
    assert device.closed


def test_silent_chip_times_out():
    image = FakeImage()
    image.silent = True
    transport = FtdiTransport("ftdi://ftdi:232h/1", FakeFtdi(image))
    with pytest.raises(ReplyTimeout, match="0 of 6 reply bytes"):
        Bench(transport).read(regs.ID)
