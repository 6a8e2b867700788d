# ----------------------------------------------------------------------------
# protocol.py : bridge byte protocol and its errors
# ----------------------------------------------------------------------------

import struct

from alavus_host import regs

CMD_WRITE = 0x57
CMD_READ = 0x52
CMD_BLOCK = 0x42
CMD_UNKNOWN_ECHO = 0x3F

STATUS_OK, STATUS_ERROR, STATUS_UNKNOWN = 0, 1, 2


# ============================================================================
# Errors
# ============================================================================
class BenchError(Exception):
    """Every error the package raises on purpose."""


class StatusError(BenchError):
    """The bridge answered an access with a status other than 0."""

    def __init__(self, access, addr, status, data=None):
        self.access, self.addr, self.status, self.data = access, addr, status, data
        what = {STATUS_ERROR: "refused (status 1)", STATUS_UNKNOWN: "unknown command (status 2)"}
        text = "%s of %s (0x%04X)" % (access, regs.register_name(addr), addr)
        if data is not None:
            text += " with 0x%08X" % data
        super().__init__("%s %s" % (text, what.get(status, "status %d" % status)))


class ReplyTimeout(BenchError):
    """A reply did not arrive in time."""


class ReplyError(BenchError):
    """A reply did not match the command it answers."""


# ============================================================================
# Encoding
# ============================================================================
def check_address(addr):
    if not 0 <= addr <= 0xFFFF:
        raise ValueError("address 0x%X outside 16 bits" % addr)


def encode_write(addr, data):
    check_address(addr)
    if not 0 <= data <= 0xFFFFFFFF:
        raise ValueError("data 0x%X outside 32 bits" % data)
    return struct.pack("<BHI", CMD_WRITE, addr, data)


def encode_read(addr):
    check_address(addr)
    return struct.pack("<BH", CMD_READ, addr)


def encode_block(addr, count):
    check_address(addr)
    if not 0 <= count <= 0xFFFF:
        raise ValueError("block read of %d words, 0 to 65,535 allowed" % count)
    return struct.pack("<BHH", CMD_BLOCK, addr, count)


WRITE_REPLY = 2
READ_REPLY = 6
BLOCK_HEADER = 2


def decode_write_reply(reply, addr, data):
    _check_echo(reply, CMD_WRITE, "write", addr)
    if reply[1] != STATUS_OK:
        raise StatusError("write", addr, reply[1], data)


def decode_read_reply(reply, addr):
    _check_echo(reply, CMD_READ, "read", addr)
    if reply[1] != STATUS_OK:
        raise StatusError("read", addr, reply[1])
    return struct.unpack("<I", bytes(reply[2:6]))[0]


def _check_echo(reply, command, access, addr):
    if reply[0] == CMD_UNKNOWN_ECHO and reply[1] == STATUS_UNKNOWN:
        raise StatusError(access, addr, STATUS_UNKNOWN)
    if reply[0] != command:
        raise ReplyError("%s of %s answered with 0x%02X, expected 0x%02X: the byte stream is out of step"
                         % (access, regs.register_name(addr), reply[0], command))


# ============================================================================
# Bridge
# ============================================================================
class Bridge:
    """Register and block access over a transport.

    Accesses are pipelined: a batch is sent in one piece and its replies are
    read in order, so a batch costs one round trip. Every reply of a batch
    is read before an error is raised, which keeps the byte stream in step.
    """

    BATCH = 64

    def __init__(self, transport):
        self.transport = transport

    def _receive(self, count):
        return self.transport.receive(count, self.transport.reply_timeout(count))

    def read(self, addr):
        return self.read_many([addr])[0]

    def write(self, addr, data):
        self.write_many([(addr, data)])

    def read_many(self, addrs):
        values = []
        for start in range(0, len(addrs), self.BATCH):
            batch = addrs[start:start + self.BATCH]
            self.transport.send(b"".join(encode_read(a) for a in batch))
            replies = self._receive(READ_REPLY * len(batch))
            first_error = None
            for i, addr in enumerate(batch):
                try:
                    values.append(decode_read_reply(replies[READ_REPLY * i:READ_REPLY * (i + 1)], addr))
                except StatusError as error:
                    values.append(None)
                    first_error = first_error or error
            if first_error:
                raise first_error
        return values

    def write_many(self, pairs):
        pairs = list(pairs)
        for start in range(0, len(pairs), self.BATCH):
            batch = pairs[start:start + self.BATCH]
            self.transport.send(b"".join(encode_write(a, d) for a, d in batch))
            replies = self._receive(WRITE_REPLY * len(batch))
            first_error = None
            for i, (addr, data) in enumerate(batch):
                try:
                    decode_write_reply(replies[WRITE_REPLY * i:WRITE_REPLY * (i + 1)], addr, data)
                except StatusError as error:
                    first_error = first_error or error
            if first_error:
                raise first_error

    def try_read(self, addr):
        """(value, status) without raising on status 1."""
        try:
            return self.read(addr), STATUS_OK
        except StatusError as error:
            return None, error.status

    def block_read(self, addr, count):
        """count words of the trace SDRAM from word address 256 addr."""
        self.transport.send(encode_block(addr, count))
        header = self._receive(BLOCK_HEADER)
        _check_echo(header, CMD_BLOCK, "block read", addr)
        if header[1] != STATUS_OK:
            raise StatusError("block read", addr, header[1])
        payload = self._receive(4 * count)
        return list(struct.unpack("<%dI" % count, bytes(payload)))
