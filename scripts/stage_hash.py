#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_hash.py : content hash of a flow stage's inputs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import sys


def digest(inputs, tags):
    total = hashlib.sha256()
    for tag in tags:
        total.update(b"tag\0" + tag.encode() + b"\0")
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            raise SystemExit("stage_hash: input %s does not exist" % name)
        total.update(b"file\0" + name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("check", "write", "id"))
    parser.add_argument("stamp", help="stage stamp, or for id the build ID file, - for none")
    parser.add_argument("--out", action="append", default=[], help="stage output that must exist")
    parser.add_argument("--tag", action="append", default=[], help="tool version or option string")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_intermixed_args()

    value = digest(args.inputs, args.tag)
    stamp = pathlib.Path(args.stamp)

    # build ID: the first 32 bits of the sources' digest; the file is only
    # rewritten on a change, so its time stamp follows the content
    if args.mode == "id":
        build_id = value[:8] + "\n"
        if args.stamp != "-" and not (stamp.is_file() and stamp.read_text() == build_id):
            stamp.write_text(build_id)
        print(build_id, end="")
        return 0
    if args.mode == "write":
        stamp.write_text(value + "\n")
        return 0
    current = stamp.read_text().strip() if stamp.is_file() else ""
    outputs = all(pathlib.Path(o).is_file() for o in args.out)
    return 0 if current == value and outputs else 1


if __name__ == "__main__":
    sys.exit(main())
