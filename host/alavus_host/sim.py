# ----------------------------------------------------------------------------
# sim.py : simulation transport on the top-level testbench
# ----------------------------------------------------------------------------

import os
import re
import select
import signal
import socket
import subprocess
import time

from alavus_host import REPOSITORY
from alavus_host.protocol import BenchError, ReplyTimeout
from alavus_host.transport import Transport

SOCKET_NAME = "host.sock"
PID_NAME = "sim.pid"
LOG_NAME = "sim.log"


class SimError(BenchError):
    """The simulation could not be started, reached or ended cleanly."""


def default_binary():
    return os.environ.get("ALAVUS_SIM_BINARY",
                          os.path.join(REPOSITORY, "build", "bench", "obj", "tb_bench"))


def _alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    # a finished child of this process stays a zombie until it is reaped
    try:
        done, _ = os.waitpid(pid, os.WNOHANG)
        return done == 0
    except ChildProcessError:
        return True


class SimTransport(Transport):
    """The testbench's FT245 chip model, reached through a Unix socket.

    The simulation runs on while the host waits, as a board does. One
    simulated microsecond takes about a third of a second here, so the
    time-outs are in wall seconds far above the board's.
    """

    kind = "sim"
    default_lead = 256

    def __init__(self, folder, connection, pid):
        self.folder, self.connection, self.pid = folder, connection, pid

    # ------------------------------------------------------------------------
    # Start, attach and stop
    # ------------------------------------------------------------------------
    @classmethod
    def launch(cls, folder, case, binary=None, timeout_us=60000, plusargs=()):
        binary = os.path.abspath(binary or default_binary())
        case = os.path.abspath(case)
        folder = os.path.abspath(folder)
        for path in (binary, os.path.join(case, "tx.hex"), os.path.join(case, "rx.hex")):
            if not os.path.isfile(path):
                raise SimError("%s missing (make bench-sim-build bench-case builds the model and its case)"
                               % path)
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, SOCKET_NAME)
        if len(path) > 100:
            raise SimError("socket path %s is too long for a Unix socket, use a shorter folder" % path)
        for name in (SOCKET_NAME, SOCKET_NAME + ".stop", PID_NAME):
            if os.path.exists(os.path.join(folder, name)):
                os.unlink(os.path.join(folder, name))
        command = [binary, "+tx_hex=%s" % os.path.join(case, "tx.hex"),
                   "+rx_hex=%s" % os.path.join(case, "rx.hex"), "+host_socket=%s" % path,
                   "+out_dir=%s" % folder, "+samples=0", "+timeout_us=%d" % timeout_us]
        command += list(plusargs)
        with open(os.path.join(folder, LOG_NAME), "w") as log:
            # run from the repository root, where the ROM images lie
            process = subprocess.Popen(command, cwd=REPOSITORY, stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        with open(os.path.join(folder, PID_NAME), "w") as handle:
            handle.write("%d\n" % process.pid)
        deadline = time.monotonic() + 60
        while not os.path.exists(path):
            if process.poll() is not None:
                raise SimError("simulation ended at start: %s" % _log_tail(folder))
            if time.monotonic() > deadline:
                raise SimError("simulation opened no socket in 60 s")
            time.sleep(0.05)
        transport = cls.attach(folder)
        transport.process = process
        return transport

    @classmethod
    def attach(cls, folder):
        folder = os.path.abspath(folder)
        try:
            with open(os.path.join(folder, PID_NAME)) as handle:
                pid = int(handle.read())
        except (OSError, ValueError):
            raise SimError("no simulation in %s (alavus-host sim start starts one)" % folder) from None
        if not _alive(pid):
            raise SimError("the simulation in %s has ended: %s" % (folder, _log_tail(folder)))
        connection = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
        try:
            connection.connect(os.path.join(folder, SOCKET_NAME))
        except OSError as error:
            raise SimError("cannot reach the simulation in %s: %s" % (folder, error)) from None
        transport = cls(folder, connection, pid)
        transport.process = None
        return transport

    def close(self):
        if self.connection is not None:
            self.connection.close()
            self.connection = None

    def stop(self, wall=600):
        """Ends the session and returns the testbench's verdict line."""
        self.close()
        return stop(self.folder, wall, self.process)

    # ------------------------------------------------------------------------
    # Bytes
    # ------------------------------------------------------------------------
    def send(self, data):
        self.connection.sendall(data)

    def receive(self, count, timeout):
        data = bytearray()
        deadline = time.monotonic() + timeout
        while len(data) < count:
            left = deadline - time.monotonic()
            if left <= 0:
                raise ReplyTimeout("%d of %d reply bytes in %.0f s from the simulation"
                                   % (len(data), count, timeout))
            ready, _, _ = select.select([self.connection], [], [], min(left, 1.0))
            if ready:
                chunk = self.connection.recv(count - len(data))
                if not chunk:
                    raise ReplyTimeout("the simulation closed its port after %d of %d reply bytes"
                                       % (len(data), count))
                data.extend(chunk)
            elif not _alive(self.pid):
                raise ReplyTimeout("the simulation ended after %d of %d reply bytes: %s"
                                   % (len(data), count, _log_tail(self.folder)))
        return bytes(data)

    def reply_timeout(self, count):
        return 300.0 + 0.05 * count

    def pause(self, seconds):
        time.sleep(min(seconds, 0.02))


def _log_tail(folder):
    try:
        with open(os.path.join(folder, LOG_NAME)) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "no log"
    errors = [line for line in lines if "ERROR" in line or "FAILED" in line or "Error" in line]
    return " | ".join((errors or lines)[-3:])


def verdict(folder):
    """The testbench's closing line, or None while it runs."""
    try:
        with open(os.path.join(folder, LOG_NAME)) as handle:
            text = handle.read()
    except OSError:
        return None
    match = re.search(r"^(TB PASSED|TB FAILED.*)$", text, re.M)
    return match.group(1) if match else None


def stop(folder, wall=600, process=None):
    folder = os.path.abspath(folder)
    try:
        with open(os.path.join(folder, PID_NAME)) as handle:
            pid = int(handle.read())
    except (OSError, ValueError):
        raise SimError("no simulation in %s" % folder) from None
    open(os.path.join(folder, SOCKET_NAME + ".stop"), "w").close()
    deadline = time.monotonic() + wall
    while _alive(pid) if process is None else process.poll() is None:
        if time.monotonic() > deadline:
            os.killpg(pid, signal.SIGTERM)
            raise SimError("simulation did not end within %d s of the stop, killed" % wall)
        time.sleep(0.2)
    result = verdict(folder)
    if result is None:
        raise SimError("simulation ended without a verdict: %s" % _log_tail(folder))
    return result
