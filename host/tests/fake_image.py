# ----------------------------------------------------------------------------
# fake_image.py : byte-level stand-in for the bridge and its registers
# ----------------------------------------------------------------------------

import struct

from alavus_host import regs
from alavus_host.protocol import ReplyTimeout
from alavus_host.transport import Transport


class FakeImage:
    """Answers the bridge protocol from a register dictionary.

    Every register access advances the sample index by `step`. Staged
    commands are applied at their index once it is reached, and logged.
    """

    def __init__(self, version=regs.RELEASE_3, sizes=None, step=16):
        sizes = sizes or regs.KNOWN_IMAGES[regs.RELEASE_3]
        config0, config1 = sizes.words()
        self.registers = {regs.ID: regs.ID_VALUE, regs.VERSION: version, regs.CONFIG0: config0,
                          regs.CONFIG1: config1, regs.BUILD_ID: 0x1234ABCD, regs.RESET_CTRL: 0,
                          regs.EST_LAMBDA: 0x0800, regs.TRACE_STREAMS: 1, regs.TRACE_SIZE: 24}
        self.read_only = {regs.ID, regs.VERSION, regs.CONFIG0, regs.CONFIG1, regs.BUILD_ID, regs.LMS_CTRL,
                          regs.LMS_MU, regs.LMS_C}
        self.refused = set()
        self.index = 100
        self.step = step
        self.queue = []
        self.log = []
        self.log_index = 0
        self.memory = {}
        self.writes = []
        self.silent = False
        self.eye = [0] * regs.TAPS_PER_LANE
        self.table_tap = 0
        self.memory_result = {}
        self.armed_at = 0
        self.stop_at = None
        self.pending = bytearray()
        self.replies = bytearray()

    # ---- registers ---------------------------------------------------------
    def tick(self):
        self.index += self.step
        if self.stop_at is not None and self.index >= self.stop_at:
            self.registers[regs.TRACE_STATUS] = regs.TRACE_STOPPED | 0x10 | 0x20 | 0x100
            self.stop_at = None
        ready = [c for c in self.queue if c[0] <= self.index]
        for command in ready:
            self.queue.remove(command)
            index, issue, data0, data1 = command
            self.log.append((issue >> 24 & 0xFF, index))
            self.apply(issue & 0xF, issue >> 4 & 3, issue >> 6 & 0x3F, data0, index)

    def trigger_capture(self):
        """Trigger with P = C: the trace holds the C samples from the trigger on."""
        post = self.registers.get(regs.TRACE_POST, 0)
        streams = self.registers.get(regs.TRACE_STREAMS, 1)
        size = self.registers.get(regs.TRACE_SIZE, 24)
        capacity = (1 << size) // streams
        if post != capacity:
            self.registers[regs.TRACE_STATUS] = regs.TRACE_STOPPED | 0x10 | 0x100
            return
        trigger = self.index
        start_addr = (streams * (trigger - self.armed_at)) % (1 << size)
        self.registers.update({
            regs.TRACE_STATUS: 3 | 0x10 | 0x100, regs.TRACE_TRIG_INDEX: trigger,
            regs.TRACE_START_INDEX: trigger, regs.TRACE_END_INDEX: trigger + capacity - 1,
            regs.TRACE_HELD: capacity, regs.TRACE_START_ADDR: start_addr,
            regs.TRACE_END_ADDR: (start_addr + streams * capacity) % (1 << size),
            regs.TRACE_TRIG_ADDR: start_addr})
        self.stop_at = trigger + capacity

    def apply(self, kind, branch, plan, data0, index):
        if kind == 1:
            self.registers[regs.branch_register(branch, regs.BRANCH_PLAN)] = plan
        elif kind == 3:
            self.registers[regs.branch_register(branch, regs.BRANCH_DELAY)] = data0
        elif kind == 10:
            self.registers[regs.LMS_CTRL] = data0 & 1

    def read(self, addr):
        self.tick()
        if addr in self.refused or addr == regs.CMD_ISSUE:
            return 1, 0
        if addr == regs.SAMPLE_INDEX:
            return 0, self.index
        if addr == regs.CMD_LOG:
            if not self.log:
                return 0, 0
            seq, index = self.log.pop(0)
            self.log_index = index
            return 0, (1 << 31) | (seq << 16)
        if addr == regs.CMD_LOG_INDEX:
            return 0, self.log_index
        if addr == regs.CMD_STATUS:
            return 0, len(self.queue) | (len(self.log) << 8)
        if addr == regs.LT_TABLE:
            value = self.eye[self.table_tap]
            self.table_tap = (self.table_tap + 1) % regs.TAPS_PER_LANE
            return 0, value
        if addr == regs.MT_STATUS:
            status = self.registers.get(regs.MT_STATUS, 0)
            return 0, (status & ~0xFF00) | ((self.registers.get(regs.MT_PHASE, 0) & 0xFF) << 8)
        return 0, self.registers.get(addr, 0)

    def write(self, addr, data):
        self.tick()
        self.writes.append((addr, data))
        if addr in self.refused or addr in self.read_only:
            return 1
        if addr == regs.CMD_ISSUE:
            if len(self.queue) >= regs.QUEUE_DEPTH or data & 0xF in (0, 11, 12, 13, 14, 15):
                return 1
            self.queue.append((self.registers.get(regs.CMD_INDEX, 0), data,
                               self.registers.get(regs.CMD_DATA0, 0), self.registers.get(regs.CMD_DATA1, 0)))
            return 0
        if addr == regs.LT_CTRL:
            status = 0
            for g in range(4):
                if data >> g & 1:
                    status |= 0x03 << (8 * g)
            self.registers[regs.LT_STATUS] = status
        if addr == regs.LT_SCAN:
            group = data // regs.LANES
            if not self.registers.get(regs.LT_STATUS, 0) >> (8 * group) & 1:
                return 1
            self.registers[regs.LT_STATUS] |= 0x08 << (8 * group)
        if addr == regs.LT_TABLE_SEL:
            self.table_tap = data & 0x7F
        if addr == regs.MT_CTRL:
            flags = self.memory_result.get("flags", 0)
            self.registers.update({k: v for k, v in self.memory_result.items() if k != "flags"})
            self.registers[regs.MT_STATUS] = (0x02 if data & regs.MT_START else 0x20) | flags
            return 0
        if addr == regs.TRACE_CTRL:
            if data & regs.TRACE_ARM:
                self.registers[regs.TRACE_STATUS] = 2
                self.armed_at = self.index
            elif data & regs.TRACE_TRIGGER:
                self.trigger_capture()
            return 0
        self.registers[addr] = data
        return 0

    # ---- bytes -------------------------------------------------------------
    def feed(self, data):
        self.pending.extend(data)
        while self.pending:
            command = self.pending[0]
            if command == 0x57:
                if len(self.pending) < 7:
                    return
                _, addr, value = struct.unpack("<BHI", bytes(self.pending[:7]))
                del self.pending[:7]
                self.replies.extend(bytes([0x57, self.write(addr, value)]))
            elif command == 0x52:
                if len(self.pending) < 3:
                    return
                _, addr = struct.unpack("<BH", bytes(self.pending[:3]))
                del self.pending[:3]
                status, value = self.read(addr)
                self.replies.extend(bytes([0x52, status]) + struct.pack("<I", value))
            elif command == 0x42:
                if len(self.pending) < 5:
                    return
                _, addr, count = struct.unpack("<BHH", bytes(self.pending[:5]))
                del self.pending[:5]
                state = self.registers.get(regs.TRACE_STATUS, 0) & 7
                if state not in (0, regs.TRACE_STOPPED):
                    self.replies.extend(bytes([0x42, 1]))
                    continue
                self.replies.extend(bytes([0x42, 0]))
                for word in range(count):
                    self.replies.extend(struct.pack("<I", self.memory.get(256 * addr + word, 0)))
            else:
                del self.pending[:1]
                self.replies.extend(bytes([0x3F, 2]))

    def take(self, count):
        if self.silent:
            return b""
        data = bytes(self.replies[:count])
        del self.replies[:count]
        return data


class FakeTransport(Transport):
    kind = "fake"
    default_lead = 64

    def __init__(self, image=None):
        self.image = image or FakeImage()
        self.sent = bytearray()

    def send(self, data):
        self.sent.extend(data)
        self.image.feed(data)

    def receive(self, count, timeout):
        data = self.image.take(count)
        if len(data) < count:
            raise ReplyTimeout("%d of %d reply bytes in %.2f s" % (len(data), count, timeout))
        return data

    def reply_timeout(self, count):
        return 0.01

    def pause(self, seconds):
        pass
