# ----------------------------------------------------------------------------
# test_tracefile.py : trace file, header checks and decoding
# ----------------------------------------------------------------------------

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from alavus_host import tracefile  # noqa: E402
from alavus_host.tracefile import TraceError  # noqa: E402


def held_trace(sources=(0, 1, 2, 7), size=10, held=None, start_index=5000, start_addr=None):
    """A wrapped capture whose word j of stream i is (i << 24) | sample number."""
    k = len(sources)
    buffer = 1 << size
    capacity = buffer // k
    held = capacity if held is None else held
    full = held == capacity
    start_addr = (3 * k + 7) % buffer if start_addr is None and full else (start_addr or 0)
    trace = {
        "TRACE_STATUS": 6 | tracefile.STATUS_TRIGGERED | (tracefile.STATUS_FULL if full else 0)
        | tracefile.CAUSE_HOST,
        "TRACE_STREAMS": k,
        "TRACE_SELECT0": tracefile.select_words(sources)[0],
        "TRACE_SELECT1": tracefile.select_words(sources)[1],
        "TRACE_TRIG_MASK": 0,
        "TRACE_POST": 0,
        "TRACE_TRIG_INDEX": start_index + held,
        "TRACE_TRIG_ADDR": 0,
        "TRACE_START_INDEX": start_index,
        "TRACE_START_ADDR": start_addr,
        "TRACE_END_INDEX": start_index + held - 1,
        "TRACE_END_ADDR": (start_addr + k * held) % buffer,
        "TRACE_HELD": held,
        "TRACE_LOST": 0,
        "TRACE_SIZE": size,
    }
    header = tracefile.make_header(sources, trace)
    words = np.array([(i << 24) | j for j in range(held) for i in range(k)], dtype=np.int64)
    return header, words


def test_round_trip(tmp_path):
    header, words = held_trace()
    path = str(tmp_path / "capture.trace")
    tracefile.write(path, dict(header, note="bench"), words)
    got_header, got_words = tracefile.read(path)
    assert got_header["note"] == "bench" and got_header["words"] == len(words)
    assert np.array_equal(got_words, words)
    with open(path, "rb") as handle:
        assert handle.readline().startswith(b"{")


def test_decode_by_source():
    header, words = held_trace(sources=(8, 9, 10, 15))
    streams = tracefile.decode(header, words)
    assert sorted(streams) == [8, 9, 10, 15]
    held = header["trace"]["TRACE_HELD"]
    assert np.array_equal(streams[10], (2 << 24) + np.arange(held))
    assert np.array_equal(streams[15], (3 << 24) + np.arange(held))
    assert tracefile.first_sample(header, 15) == 5000 - 10
    assert tracefile.first_sample(header, 8) == 5000
    assert tracefile.source_name(15) == "b1.residual"


def test_select_words():
    select0, select1 = tracefile.select_words([0, 1, 2, 7, 31, 16, 17, 5, 3, 30])
    assert tracefile.streams_from_select(10, select0, select1) == [0, 1, 2, 7, 31, 16, 17, 5, 3, 30]
    # reset value: stream i takes source i
    assert tracefile.streams_from_select(6, 0x0A418820, 0) == [0, 1, 2, 3, 4, 5]
    with pytest.raises(TraceError, match="source 32"):
        tracefile.select_words([32])
    with pytest.raises(TraceError, match="stream count 11"):
        tracefile.streams_from_select(11, 0, 0)


def test_spans_and_block_reads():
    assert tracefile.spans(1000, 100, 10) == [(1000, 24), (0, 76)]
    assert tracefile.spans(0, 1024, 10) == [(0, 1024)]
    assert tracefile.block_reads(300, 100) == [(1, 144, 44)]
    reads = tracefile.block_reads(256, 0x1FE00 + 10)
    assert reads == [(1, 0xFF00, 0), (0x100, 0xFF00, 0), (0x1FF, 10, 0)]
    with pytest.raises(TraceError, match="do not fit"):
        tracefile.spans(0, 1025, 10)


def test_not_wrapped():
    header, words = held_trace(held=100, start_addr=0)
    assert len(tracefile.decode(header, words)[0]) == 100
    header["trace"]["TRACE_START_ADDR"] = 4
    header["trace"]["TRACE_END_ADDR"] = 404
    with pytest.raises(TraceError, match="START_ADDR 4 before the buffer was full"):
        tracefile.decode(header, words)


@pytest.mark.parametrize("name, value, message", [
    ("TRACE_HELD", 255, "END_INDEX - START_INDEX"),
    ("TRACE_END_ADDR", 3, "START_ADDR \\+ k HELD"),
    ("TRACE_LOST", 2, "overflowed"),
    ("TRACE_STATUS", 2, "capture state 2"),
    ("TRACE_SIZE", 25, "TRACE_SIZE 25"),
])
def test_bad_positions(name, value, message):
    header, words = held_trace()
    header["trace"][name] = value
    with pytest.raises(TraceError, match=message):
        tracefile.decode(header, words)


def test_bad_files(tmp_path):
    header, words = held_trace()
    path = str(tmp_path / "capture.trace")
    with pytest.raises(TraceError, match="words for 4 streams"):
        tracefile.write(path, header, words[:-1])
    tracefile.write(path, header, words)
    with open(path, "rb") as handle:
        data = handle.read()
    with open(path, "wb") as handle:
        handle.write(data[:-2])
    with pytest.raises(TraceError, match="bytes of words"):
        tracefile.read(path)
    with open(path, "wb") as handle:
        handle.write(b"not json\n" + data.split(b"\n", 1)[1])
    with pytest.raises(TraceError, match="not JSON"):
        tracefile.read(path)
    bad = dict(header, streams=[{"source": 7, "lag": 4}] + header["streams"][1:])
    with pytest.raises(TraceError, match="lag 4, the source's lag is 10"):
        tracefile.decode(bad, words)


def test_source_twice():
    header, words = held_trace(sources=(2, 7, 2))
    words = words.reshape(-1, 3)
    words[:, 2] = words[:, 0]
    assert np.array_equal(tracefile.decode(header, words.ravel())[2], words[:, 0])
    words[17, 2] ^= 1
    with pytest.raises(TraceError, match="b0.receive selected twice"):
        tracefile.decode(header, words.ravel())


def test_to_iq():
    iq = tracefile.to_iq([0x7FFF8000, 0xFFFF0001, 0x00000000])
    assert iq.tolist() == [[32767, -32768], [-1, 1], [0, 0]]
