#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_faults.py : unit tests run on planted faults of the package
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(os.path.dirname(HERE), "alavus_host")
REPOSITORY = os.path.dirname(os.path.dirname(HERE))

# file, text, replacement, what the fault is
FAULTS = [
    ("protocol.py", '"<BHI", CMD_WRITE', '">BHI", CMD_WRITE', "write command sent big-endian"),
    ("protocol.py", "    if reply[1] != STATUS_OK:\n        raise StatusError(\"write\"",
     "    if reply[1] > STATUS_ERROR:\n        raise StatusError(\"write\"", "write status 1 taken as ok"),
    ("protocol.py", 'raise StatusError("read", addr, reply[1])', "pass", "read status ignored"),
    ("protocol.py", "reply[0] != command:", "reply[0] == 0x00:", "reply echo not checked"),
    ("ftdi.py", 'raise ReplyTimeout("%d of %d reply bytes', 'return bytes(data)\n                raise ReplyTimeout("%d of %d reply bytes',
     "short reply returned instead of a time-out"),
    ("ftdi.py", "Ftdi.BitMode.SYNCFF", "Ftdi.BitMode.SYNCBB", "bridge chip left in synchronous bit-bang mode"),
    ("regs.py", "words[i // 6] |= (source & 0x1F) << (5 * (i % 6))", "words[i // 5] |= (source & 0x1F) << (5 * (i % 5))",
     "trace sources packed five to a word"),
    ("regs.py", "Sizes(depth=config0 & 0xFFF", "Sizes(depth=config0 & 0x7FF", "CONFIG0 depth cut to 11 bits"),
    ("regs.py", '"centre": bits(value, 16, 7)', '"centre": bits(value, 15, 7)', "eye centre field moved"),
    ("regs.py", '"pattern": bits(value, 24, 3)', '"pattern": bits(value, 23, 3)', "failing pattern field moved"),
    ("bench.py", "            if sizes != known:", "            if sizes is None:", "unknown sizes accepted"),
    ("bench.py", "span = min(left + skip, buffer_words - base, regs.BLOCK_CHUNK)",
     "span = min(left + skip, regs.BLOCK_CHUNK)", "trace readout not split at the buffer end"),
    ("bench.py", "index = (index + 2) & 0xFFFFFFFF", "index = index", "PLAN_SELECT at the COMMIT's index"),
    ("bench.py", "offset = fixed.LMS_SLOT * branch - fixed.LMS_HISTORY - 8",
     "offset = fixed.LMS_SLOT * branch - fixed.LMS_HISTORY - 3", "replay select 3 samples before a block history"),
    ("sim.py", 'r"^(TB PASSED|TB FAILED.*)$"', 'r"^(TB PASSED|TB FAILED)"', "testbench verdict cut short"),
    ("sim.py", 'raise ReplyTimeout("%d of %d reply bytes in %.0f s from the simulation"',
     'return bytes(data)\n                raise ReplyTimeout("%d of %d reply bytes in %.0f s from the simulation"',
     "short simulation reply returned instead of a time-out"),
    ("plans.py", "6.0 * power * (1 << 14)", "3.0 * power * (1 << 14)", "R from half the carrier power"),
    ("plans.py", "(level_rms(level) / scenario.CARRIER_RMS)", "(level_rms(level) / 0.15 / 2)",
     "carriers 6 dB below the level asked"),
]


def run_tests(package_root):
    env = dict(os.environ, PYTHONPATH="%s:%s" % (package_root, REPOSITORY))
    command = [sys.executable, "-m", "pytest", "-q", "-x", "-p", "no:cacheprovider", HERE,
               "--ignore=%s" % os.path.join(HERE, "test_replay.py")]
    try:
        result = subprocess.run(command, env=env, cwd=package_root, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return None, "time-out"
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    return result.returncode, lines[-1] if lines else result.stderr.strip()[-200:]


def main():
    caught = 0
    with tempfile.TemporaryDirectory() as work:
        copy = os.path.join(work, "alavus_host")
        shutil.copytree(PACKAGE, copy, ignore=shutil.ignore_patterns("__pycache__"))

        status, summary = run_tests(work)
        if status != 0:
            print("plant_faults: the unplanted package fails its tests: %s" % summary)
            return 1

        for name, text, replacement, what in FAULTS:
            path = os.path.join(copy, name)
            with open(path) as handle:
                original = handle.read()
            if original.count(text) != 1:
                print("plant_faults: %s: planted text found %d times: %r" % (name, original.count(text), text))
                return 1
            with open(path, "w") as handle:
                handle.write(original.replace(text, replacement))
            status, summary = run_tests(work)
            with open(path, "w") as handle:
                handle.write(original)
            found = status != 0
            caught += found
            print("%-8s %-45s %s" % ("caught" if found else "MISSED", what, summary))
    print("plant_faults: %d of %d planted faults caught" % (caught, len(FAULTS)))
    return 0 if caught == len(FAULTS) else 1


if __name__ == "__main__":
    sys.exit(main())
