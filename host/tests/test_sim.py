# ----------------------------------------------------------------------------
# test_sim.py : simulation transport without a simulation
# ----------------------------------------------------------------------------

import os
import socket

import pytest

from alavus_host import sim
from alavus_host.protocol import ReplyTimeout


def test_missing_binary_names_the_make_target(tmp_path):
    with pytest.raises(sim.SimError, match="make bench-sim-build"):
        sim.SimTransport.launch(str(tmp_path / "run"), str(tmp_path), binary=str(tmp_path / "none"))


def test_attach_without_a_simulation(tmp_path):
    with pytest.raises(sim.SimError, match="no simulation"):
        sim.SimTransport.attach(str(tmp_path))


def test_verdict_lines(tmp_path):
    log = tmp_path / sim.LOG_NAME
    log.write_text("tb: something\n")
    assert sim.verdict(str(tmp_path)) is None
    log.write_text("tb: something\nTB FAILED: 3 errors\n")
    assert sim.verdict(str(tmp_path)) == "TB FAILED: 3 errors"
    log.write_text("TB PASSED\n- done\n")
    assert sim.verdict(str(tmp_path)) == "TB PASSED"


def test_receive_collects_pieces_and_times_out(tmp_path):
    near, far = socket.socketpair()
    transport = sim.SimTransport(str(tmp_path), near, os.getpid())
    far.sendall(b"\x52\x00")
    far.sendall(b"\x01\x02\x03\x04")
    assert transport.receive(6, 1.0) == b"\x52\x00\x01\x02\x03\x04"
    far.sendall(b"\x57")
    with pytest.raises(ReplyTimeout, match="1 of 2 reply bytes"):
        transport.receive(2, 0.2)
    far.close()
    with pytest.raises(ReplyTimeout, match="closed its port"):
        transport.receive(2, 1.0)
    transport.close()
