# ----------------------------------------------------------------------------
# tb_capture.py : replay captures of the top-level testbench
# ----------------------------------------------------------------------------
# "script" writes the host script of the captures; "traces RUN OUT" builds a
# trace file for each capture of a finished run. The testbench host does
# not keep the words of its block reads, so the words come from the
# streams the testbench recorded at the datapath, which its trace check
# compared word for word with the block read of the same capture.

import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from alavus_host import replay, tracefile  # noqa: E402

BRANCH = 0
PLAN = 0
EVERY_SOURCE = [tracefile.source_number(BRANCH, kind) for kind in tracefile.KINDS]
NEEDED = [tracefile.source_number(BRANCH, kind) for kind in ("carrier1", "carrier2", "receive", "residual")]
MARKER = "R 0000 50494d31 ffffffff"
CAPTURES = ("replay_clean", "replay_bypass")


def _reads(pairs):
    return ["R %04x 00000000 00000000" % address for _, address in pairs]


def script():
    snapshot = [MARKER] + _reads(replay.snapshot_reads(BRANCH))
    plan = _reads(replay.plan_reads(BRANCH, PLAN))
    trace = [MARKER] + _reads(sorted(tracefile.TRACE_REGISTERS.items(), key=lambda item: item[1]))
    every = tracefile.select_words(EVERY_SOURCE)
    needed = tracefile.select_words(NEEDED)
    lines = ["# written by host/tests/tb_capture.py",
             "# 1: every stream of branch 0 over two LMS updates, bypass entry enabled",
             "# as a trigger, host trigger with POST 0",
             "T 1800"]
    lines += snapshot
    lines += ["W 004f 0000000f", "W 0042 %08x" % len(EVERY_SOURCE), "W 0043 %08x" % every[0],
              "W 0044 %08x" % every[1], "W 0045 00000001", "W 0046 00000000", "W 0040 00000001",
              "C 2250 1 %d %d 0 0 40" % (BRANCH, PLAN), "A 40", "T 4450", "W 0040 00000002"]
    lines += snapshot + plan
    lines += ["#! trace %s cause=1 host=0" % CAPTURES[0]]
    lines += trace
    lines += ["# 2: carriers, receive and residual across a TXA link reset, which ends",
              "# the capture by the bypass entry of branch 0 or 1, POST 100"]
    lines += snapshot
    lines += ["W 004f 0000000b", "W 0042 %08x" % len(NEEDED), "W 0043 %08x" % needed[0],
              "W 0044 %08x" % needed[1], "W 0046 00000064", "W 0040 00000001",
              "C +100 1 %d %d 0 0 41" % (BRANCH, PLAN), "A 41", "T +150",
              "W 0002 00000004", "T +20", "W 0002 00000000", "T +400"]
    lines += snapshot + plan
    lines += ["#! trace %s cause=2" % CAPTURES[1]]
    lines += trace
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run outputs
# ----------------------------------------------------------------------------

READ = re.compile(r"^(\d+) R ([0-9a-fA-F]+) [0-9a-fA-F]+(?: [0-9a-fA-F]+)? -> ([0-9a-f]{8}) status (\d+)$")
TRACED = re.compile(r"^\d+ #! trace (\S+) .* -> (\d+) words read back and compared$")


def _groups(run_dir):
    groups, compared = [], {}
    with open(os.path.join(run_dir, "host.log")) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = TRACED.match(line)
            if found:
                compared[found.group(1)] = int(found.group(2))
                continue
            found = READ.match(line)
            if not found:
                continue
            address, value, status = int(found.group(2), 16), int(found.group(3), 16), int(found.group(4))
            if status != 0:
                raise ValueError("host.log: read of %04x with status %d" % (address, status))
            if line.split(" -> ")[0].split(None, 1)[1] == MARKER:
                groups.append([])
            elif groups:
                groups[-1].append(value)
    return groups, compared


def _commands(run_dir):
    issued = {}
    with open(os.path.join(run_dir, "run.script")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 8 and fields[0] == "C":
                issued.setdefault(int(fields[7]), []).append(fields)
    out = []
    with open(os.path.join(run_dir, "cmdlog.txt")) as handle:
        for line in handle:
            if not line.strip():
                continue
            seq, late, applied = (int(v) for v in line.split())
            fields = issued[seq].pop(0)
            out.append({"seq": seq, "kind": int(fields[2]), "branch": int(fields[3]), "plan": int(fields[4]),
                        "data0": int(fields[5], 16), "data1": int(fields[6], 16), "index": int(fields[1]),
                        "applied": applied, "late": bool(late)})
    return out


def _recorded(path):
    table = np.loadtxt(path, dtype=str, ndmin=2)
    recorded = {}
    for source, index, word in table:
        recorded.setdefault(int(source), {})[int(index)] = int(word, 16)
    return recorded


def traces(run_dir):
    """(name, header, words) of every capture of the run."""
    groups, compared = _groups(run_dir)
    if len(groups) != 3 * len(CAPTURES):
        raise ValueError("host.log: %d register groups, %d expected" % (len(groups), 3 * len(CAPTURES)))
    commands = _commands(run_dir)
    recorded = _recorded(os.path.join(run_dir, "recorded.txt"))
    size = len(replay.snapshot_reads(BRANCH))
    out = []
    for number, name in enumerate(CAPTURES):
        before, after, trace_values = groups[3 * number:3 * number + 3]
        registers = dict(zip(sorted(tracefile.TRACE_REGISTERS, key=tracefile.TRACE_REGISTERS.get), trace_values))
        sources = tracefile.streams_from_select(registers["TRACE_STREAMS"], registers["TRACE_SELECT0"],
                                                registers["TRACE_SELECT1"])
        held = registers["TRACE_HELD"]
        if compared.get(name) != len(sources) * held:
            raise ValueError("%s: the trace check compared %s words, the capture holds %d"
                             % (name, compared.get(name), len(sources) * held))
        words = np.zeros((held, len(sources)), dtype=np.int64)
        for j in range(held):
            index = registers["TRACE_START_INDEX"] + j
            for i, source in enumerate(sources):
                words[j, i] = recorded[source][index - tracefile.source_lag(source)]
        configuration = {"branch": BRANCH,
                         "before": replay.snapshot_from_values(BRANCH, before),
                         "after": replay.snapshot_from_values(BRANCH, after[:size]),
                         "plan": replay.plan_from_values(PLAN, after[size:])}
        header = tracefile.make_header(sources, registers, configuration=configuration, commands=commands,
                                       origin="top-level testbench, recorded streams checked against the block read")
        out.append((name, header, words.ravel()))
    return out


def main(argv):
    if argv[:1] == ["script"] and len(argv) == 1:
        sys.stdout.write(script())
        return 0
    if argv[:1] == ["traces"] and len(argv) == 3:
        os.makedirs(argv[2], exist_ok=True)
        for name, header, words in traces(argv[1]):
            path = os.path.join(argv[2], name + ".trace")
            tracefile.write(path, header, words)
            print("%s: %d streams, held %d from %d" % (path, len(header["streams"]),
                                                       header["trace"]["TRACE_HELD"],
                                                       header["trace"]["TRACE_START_INDEX"]))
        return 0
    print("usage: tb_capture.py script | traces RUN_DIR OUT_DIR", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
