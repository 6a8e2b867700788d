# ----------------------------------------------------------------------------
# transport.py : transport interface and the device address
# ----------------------------------------------------------------------------

import os

from alavus_host.protocol import BenchError


class Transport:
    """Byte pipe to the bridge: send bytes, receive an exact count."""

    # staging lead in samples that covers a command's round trips
    default_lead = 4096
    kind = "?"

    def send(self, data):
        raise NotImplementedError

    def receive(self, count, timeout):
        raise NotImplementedError

    def reply_timeout(self, count):
        raise NotImplementedError

    def pause(self, seconds):
        """Waits while the device runs on (polling intervals)."""
        raise NotImplementedError

    def close(self):
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exc):
        self.close()


DEVICE_VARIABLE = "ALAVUS_DEVICE"


def open_device(address=None):
    """ftdi://... for the bridge chip, sim:<folder> for a running simulation."""
    address = address or os.environ.get(DEVICE_VARIABLE)
    if not address:
        raise BenchError("no device: give --device or set %s (ftdi://ftdi:232h/1 or sim:<folder>)"
                         % DEVICE_VARIABLE)
    if address.startswith("sim:"):
        from alavus_host.sim import SimTransport
        return SimTransport.attach(address[4:])
    if address.startswith("ftdi://"):
        from alavus_host.ftdi import FtdiTransport
        return FtdiTransport(address)
    raise BenchError("device %r: use ftdi://... or sim:<folder>" % address)
