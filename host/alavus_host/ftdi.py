# ----------------------------------------------------------------------------
# ftdi.py : bridge chip transport in synchronous 245 FIFO mode
# ----------------------------------------------------------------------------

import time

from alavus_host.protocol import BenchError, ReplyTimeout
from alavus_host.transport import Transport


class FtdiTransport(Transport):
    """The USB bridge chip through pyftdi, in synchronous FIFO mode.

    The chip sends a short reply only when its latency timer expires,
    because the image holds SIWU# high, so the timer is set to its least
    value of 1 ms and the bridge pipelines its batches.
    """

    kind = "ftdi"

    # A USB round trip costs about 1 ms, some 30,000 samples, so commands
    # are staged well ahead of the current index.
    default_lead = 131072

    LATENCY_MS = 1
    CHUNK = 65536

    def __init__(self, url, device=None):
        if device is None:
            try:
                from pyftdi.ftdi import Ftdi
            except ImportError as error:
                raise BenchError("pyftdi is not installed: %s" % error) from None
            device = Ftdi()
            try:
                device.open_from_url(url)
            except Exception as error:
                raise BenchError("cannot open %s: %s" % (url, error)) from None
        from pyftdi.ftdi import Ftdi
        self.url = url
        self.device = device

        # reset the bit mode, then enter the synchronous FIFO mode
        device.set_bitmode(0xFF, Ftdi.BitMode.RESET)
        device.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
        device.set_latency_timer(self.LATENCY_MS)
        device.set_flowctrl("hw")
        device.read_data_set_chunksize(self.CHUNK)
        device.write_data_set_chunksize(self.CHUNK)
        device.purge_buffers()

    def send(self, data):
        sent = 0
        while sent < len(data):
            count = self.device.write_data(data[sent:])
            if count <= 0:
                raise BenchError("bridge chip took no bytes (%d of %d sent)" % (sent, len(data)))
            sent += count

    def receive(self, count, timeout):
        data = bytearray()
        deadline = time.monotonic() + timeout
        while len(data) < count:
            chunk = self.device.read_data(count - len(data))
            if chunk:
                data.extend(chunk)
                continue
            if time.monotonic() > deadline:
                raise ReplyTimeout("%d of %d reply bytes in %.2f s from %s" % (len(data), count, timeout, self.url))
            time.sleep(0.0002)
        return bytes(data)

    def reply_timeout(self, count):
        # 30 MB/s from the image, twice over, and the chip's latency
        return 0.5 + 2.0 * count / 30e6

    def pause(self, seconds):
        time.sleep(seconds)

    def close(self):
        if self.device is not None:
            self.device.close()
            self.device = None
