# ----------------------------------------------------------------------------
# tracefile.py : held trace file, header checks and stream decoding
# ----------------------------------------------------------------------------

import json

import numpy as np

FORMAT = "alavus-trace"
VERSION = 1

# ----------------------------------------------------------------------------
# Sources of the trace tap
# ----------------------------------------------------------------------------

SOURCES = 32
KINDS = ("carrier1", "carrier2", "receive", "t0", "t1", "t2", "estimate", "residual")
LAGS = (0, 0, 0, 4, 4, 4, 6, 10)
MAX_STREAMS = 10
SIZE_RANGE = (10, 24)
INDEX_MOD = 1 << 32

# TRACE_STATUS fields
STATE_STOPPED = 6
STATUS_TRIGGERED = 1 << 4
STATUS_FULL = 1 << 5
STATUS_OVERFLOW = 1 << 6
CAUSE_HOST, CAUSE_BYPASS, CAUSE_GROUP_DOWN, CAUSE_PIN = (1 << 8, 1 << 9, 1 << 10, 1 << 11)
STATUS_STOPPED_BY_HOST = 1 << 12

# trace registers, 0x0041 to 0x004F
TRACE_REGISTERS = {
    "TRACE_STATUS":      0x0041,
    "TRACE_STREAMS":     0x0042,
    "TRACE_SELECT0":     0x0043,
    "TRACE_SELECT1":     0x0044,
    "TRACE_TRIG_MASK":   0x0045,
    "TRACE_POST":        0x0046,
    "TRACE_TRIG_INDEX":  0x0047,
    "TRACE_TRIG_ADDR":   0x0048,
    "TRACE_START_INDEX": 0x0049,
    "TRACE_START_ADDR":  0x004A,
    "TRACE_END_INDEX":   0x004B,
    "TRACE_END_ADDR":    0x004C,
    "TRACE_HELD":        0x004D,
    "TRACE_LOST":        0x004E,
    "TRACE_SIZE":        0x004F,
}
POSITIONS = ("TRACE_STATUS", "TRACE_START_INDEX", "TRACE_START_ADDR", "TRACE_END_INDEX",
             "TRACE_END_ADDR", "TRACE_HELD", "TRACE_LOST", "TRACE_SIZE")


class TraceError(ValueError):
    pass


def source_number(branch, kind):
    return 8 * branch + KINDS.index(kind)


def source_branch(source):
    return source // 8


def source_kind(source):
    return KINDS[source % 8]


def source_lag(source):
    return LAGS[source % 8]


def source_name(source):
    return "b%d.%s" % (source_branch(source), source_kind(source))


def streams_from_select(count, select0, select1):
    """Sources of the k streams, from TRACE_STREAMS, TRACE_SELECT0 and TRACE_SELECT1."""
    if not 1 <= count <= MAX_STREAMS:
        raise TraceError("stream count %d outside 1 to %d" % (count, MAX_STREAMS))
    fields = [(select0 >> (5 * i)) & 0x1F for i in range(6)]
    fields += [(select1 >> (5 * i)) & 0x1F for i in range(4)]
    return fields[:count]


def select_words(sources):
    """TRACE_SELECT0 and TRACE_SELECT1 for a list of sources, stream 0 first."""
    if not 1 <= len(sources) <= MAX_STREAMS:
        raise TraceError("%d streams, 1 to %d allowed" % (len(sources), MAX_STREAMS))
    select0 = select1 = 0
    for i, source in enumerate(sources):
        if not 0 <= source < SOURCES:
            raise TraceError("source %d outside 0 to %d" % (source, SOURCES - 1))
        if i < 6:
            select0 |= source << (5 * i)
        else:
            select1 |= source << (5 * (i - 6))
    return select0, select1


def stream_header(sources):
    return [{"source": int(s), "name": source_name(s), "lag": source_lag(s)} for s in sources]


def make_header(sources, trace, **extra):
    """Header of a held trace: its sources in stream order and its trace registers by name."""
    header = dict(extra)
    header.update(format=FORMAT, version=VERSION, streams=stream_header(sources),
                  trace={name: int(trace[name]) for name in TRACE_REGISTERS if name in trace})
    return header


# ----------------------------------------------------------------------------
# Readout of the circular buffer
# ----------------------------------------------------------------------------

def spans(start_addr, total, size):
    """Word ranges (address, count) of a held trace, split at the end of the buffer."""
    buffer = 1 << size
    if total > buffer:
        raise TraceError("%d words do not fit a buffer of %d" % (total, buffer))
    first = min(total, buffer - start_addr)
    out = [(start_addr, first)] if first else []
    if total > first:
        out.append((0, total - first))
    return out


def block_reads(address, count, chunk=0xFF00):
    """Block reads (row, count, skip) covering the words address .. address + count - 1.

    A block read starts at a row of 256 words, so the first one also reads
    the skip words of its row ahead of address. chunk must be a multiple of 256.
    """
    reads = []
    row_start = address & ~0xFF
    skip = address - row_start
    left = count + skip
    while left > 0:
        take = min(left, chunk)
        reads.append((row_start >> 8, take, skip))
        row_start += take
        left -= take
        skip = 0
    return reads


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def _field(header, *keys):
    value = header
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise TraceError("header has no %s" % ".".join(keys))
        value = value[key]
    return value


def _integer(header, *keys):
    value = _field(header, *keys)
    if isinstance(value, bool) or not isinstance(value, int) or value < 0:
        raise TraceError("header %s is not an unsigned integer: %r" % (".".join(keys), value))
    return value


def sources(header):
    streams = _field(header, "streams")
    if not isinstance(streams, list) or not 1 <= len(streams) <= MAX_STREAMS:
        raise TraceError("header streams must list 1 to %d streams" % MAX_STREAMS)
    out = []
    for i, stream in enumerate(streams):
        source = _integer(stream, "source")
        if source >= SOURCES:
            raise TraceError("stream %d: source %d outside 0 to %d" % (i, source, SOURCES - 1))
        if "lag" in stream and stream["lag"] != source_lag(source):
            raise TraceError("stream %d: lag %r, the source's lag is %d" % (i, stream["lag"], source_lag(source)))
        out.append(source)
    return out


def positions(header):
    """Trace registers of the header, checked against the rules of the buffer."""
    regs = {name: _integer(header, "trace", name) for name in POSITIONS}
    k = len(sources(header))
    size = regs["TRACE_SIZE"]
    if not SIZE_RANGE[0] <= size <= SIZE_RANGE[1]:
        raise TraceError("TRACE_SIZE %d outside %d to %d" % (size, *SIZE_RANGE))
    buffer = 1 << size
    capacity = buffer // k
    held = regs["TRACE_HELD"]
    status = regs["TRACE_STATUS"]

    if status & 7 != STATE_STOPPED:
        raise TraceError("capture state %d, a held trace needs STOPPED (6)" % (status & 7))
    if regs["TRACE_LOST"] or status & STATUS_OVERFLOW:
        raise TraceError("trace FIFO overflowed (%d entries lost), the words after the first loss are out of place"
                         % regs["TRACE_LOST"])
    if held == 0:
        raise TraceError("no sample held")
    if (regs["TRACE_END_INDEX"] - regs["TRACE_START_INDEX"] + 1) % INDEX_MOD != held:
        raise TraceError("END_INDEX - START_INDEX + 1 = %d, HELD = %d"
                         % ((regs["TRACE_END_INDEX"] - regs["TRACE_START_INDEX"] + 1) % INDEX_MOD, held))
    if held > capacity or (status & STATUS_FULL and held != capacity):
        raise TraceError("HELD %d, capacity %d, full bit %d" % (held, capacity, bool(status & STATUS_FULL)))
    if (regs["TRACE_START_ADDR"] + k * held) % buffer != regs["TRACE_END_ADDR"]:
        raise TraceError("START_ADDR + k HELD differs from END_ADDR")
    if not status & STATUS_FULL and regs["TRACE_START_ADDR"] != 0:
        raise TraceError("START_ADDR %d before the buffer was full" % regs["TRACE_START_ADDR"])
    regs["streams"] = k
    return regs


def check_header(header):
    if _field(header, "format") != FORMAT:
        raise TraceError("not an %s header" % FORMAT)
    if _field(header, "version") != VERSION:
        raise TraceError("header version %r, this reader takes %d" % (header["version"], VERSION))
    return positions(header)


# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------
# One JSON line, then the held words in held order (oldest sample first,
# stream order within a sample) as little-endian 32-bit words.

def write(path, header, words):
    words = np.asarray(words, dtype=np.int64)
    if words.ndim != 1 or np.any(words < 0) or np.any(words >= INDEX_MOD):
        raise TraceError("words must be a flat array of unsigned 32-bit values")
    header = dict(header, format=FORMAT, version=VERSION, words=int(len(words)))
    regs = check_header(header)
    if len(words) != regs["streams"] * regs["TRACE_HELD"]:
        raise TraceError("%d words for %d streams of %d samples" % (len(words), regs["streams"], regs["TRACE_HELD"]))
    line = json.dumps(header, sort_keys=True)
    with open(path, "wb") as handle:
        handle.write(line.encode("ascii") + b"\n")
        handle.write(words.astype("<u4").tobytes())


def read(path):
    with open(path, "rb") as handle:
        line = handle.readline()
        body = handle.read()
    try:
        header = json.loads(line.decode("ascii"))
    except (UnicodeDecodeError, ValueError) as error:
        raise TraceError("%s: header line is not JSON (%s)" % (path, error)) from None
    if not isinstance(header, dict):
        raise TraceError("%s: header line is not an object" % path)
    check_header(header)
    count = _integer(header, "words")
    if len(body) != 4 * count:
        raise TraceError("%s: %d bytes of words, the header gives %d words" % (path, len(body), count))
    return header, np.frombuffer(body, dtype="<u4").astype(np.uint32)


def decode(header, words):
    """Words of every source, sample by sample: {source: uint32 array of HELD words}.

    The sample j of a source's array was taken at trace index START_INDEX + j
    and holds its stream's value of that index minus the source's lag. A
    source selected in two streams must hold the same words in both.
    """
    regs = check_header(header)
    k, held = regs["streams"], regs["TRACE_HELD"]
    words = np.asarray(words)
    if words.shape != (k * held,):
        raise TraceError("%s words for %d streams of %d samples" % (words.shape, k, held))
    table = words.astype(np.uint32).reshape(held, k)
    out = {}
    for i, source in enumerate(sources(header)):
        column = table[:, i].copy()
        if source in out:
            if not np.array_equal(out[source], column):
                raise TraceError("source %s selected twice with different words" % source_name(source))
            continue
        out[source] = column
    return out


def first_sample(header, source):
    """Sample index of the first word of a source's array (START_INDEX minus its lag)."""
    return (_integer(header, "trace", "TRACE_START_INDEX") - source_lag(source)) % INDEX_MOD


def to_iq(words):
    """(N, 2) signed I and Q of 32-bit words, I in bits 31:16."""
    words = np.asarray(words, dtype=np.int64)
    re = (words >> 16) & 0xFFFF
    im = words & 0xFFFF
    return np.stack([re - ((re >> 15) << 16), im - ((im >> 15) << 16)], axis=-1)
