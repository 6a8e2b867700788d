#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_guide_check.py : runs the bench guide's commands from a clean clone
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

COMMAND = re.compile(r"^ {4}\$ (.+)$")
MARK = "@@guide"


def commands(path):
    """Every '$ ' line of the guide's literal blocks, in document order."""
    with open(path, encoding="utf-8") as handle:
        found = [m.group(1).rstrip() for m in map(COMMAND.match, handle.read().splitlines()) if m]
    if not found:
        raise SystemExit("bench_guide_check: no command found in %s" % path)
    return found


def script(lines):
    out = ["set -u"]
    for number, line in enumerate(lines):
        out.append("echo '%s start %d'" % (MARK, number))
        out.append(line)
        out.append("echo \"%s end %d $? $SECONDS\"" % (MARK, number))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="try the bench guide as a new user")
    parser.add_argument("--guide", default="doc/bench_guide.rst")
    parser.add_argument("--source", default=".", help="repository to clone (its committed HEAD)")
    parser.add_argument("--work", required=True, help="empty folder for the clone and the log")
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    lines = commands(args.guide)
    work = os.path.abspath(args.work)
    checkout = os.path.join(work, "checkout")
    if os.path.exists(checkout):
        shutil.rmtree(checkout)
    os.makedirs(work, exist_ok=True)
    subprocess.run(["git", "clone", "-q", os.path.abspath(args.source), checkout], check=True)
    head = subprocess.run(["git", "-C", checkout, "log", "-1", "--format=%h"], capture_output=True, text=True,
                          check=True).stdout.strip()

    # a new user's shell: no make state, no package path, no device chosen
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES", "BUILD", "PYTHONPATH",
                          "ALAVUS_DEVICE", "ALAVUS_SIM_BINARY", "VIRTUAL_ENV")}
    with open(os.path.join(work, "guide.sh"), "w") as handle:
        handle.write(script(lines))
    log_path = os.path.join(work, "guide.log")
    began = time.monotonic()
    with open(log_path, "w") as log:
        try:
            subprocess.run(["bash", os.path.join(work, "guide.sh")], cwd=checkout, env=env, stdout=log,
                           stderr=subprocess.STDOUT, timeout=args.wall)
        except subprocess.TimeoutExpired:
            print("bench_guide_check: wall-clock time-out after %d s" % args.wall)
    wall = time.monotonic() - began

    # outcome of every command from the marks in the log
    ended, output, current = {}, {}, None
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if fields[:2] == [MARK, "start"]:
                current = int(fields[2])
                output[current] = []
            elif fields[:2] == [MARK, "end"]:
                ended[int(fields[2])] = int(fields[3])
                current = None
            elif current is not None:
                output[current].append(line.rstrip())
    failed = 0
    for number, line in enumerate(lines):
        status = ended.get(number)
        if status != 0:
            failed += 1
            why = "did not run" if status is None else "exit %d" % status
            tail = [text for text in output.get(number, []) if text.strip()][-2:]
            print("FAIL  %s  (%s) %s" % (line, why, " | ".join(tail)))
        else:
            print("ok    %s" % line)
    print("bench_guide_check: %d of %d commands ran from a clean clone of %s in %.0f s, %d failed (log %s)"
          % (len(lines) - failed, len(lines), head, wall, failed, log_path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
