#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_scan_script.py : host script of an eye scan over chosen lanes
# ----------------------------------------------------------------------------
"""Writes the host script of an eye scan test: the receive groups of the
lanes enter test mode at --at, LT_DWELL is set, and the lanes are scanned
with the three groups' engines side by side, each result and per-tap table
going to bringup.txt (the table of the lanes in --tables only, because
each of its 128 reads is a host round trip). With --leave the groups leave test mode afterwards
and the script waits for every branch to leave bypass."""

import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", required=True, help="receive lanes 0 to 23, comma separated")
    parser.add_argument("--tables", default="", help="lanes whose per-tap table is read")
    parser.add_argument("--dwell", type=int, default=64)
    parser.add_argument("--at", type=int, default=1900, help="core index of the test mode entry")
    parser.add_argument("--leave", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lanes = [int(text) for text in args.lanes.split(",")]
    tables = [int(text) for text in args.tables.split(",") if text]
    if any(lane < 0 or lane > 23 for lane in lanes) or len(set(lanes)) != len(lanes):
        raise SystemExit("gen_scan_script: lanes must be distinct, 0 to 23")
    if not 16 <= args.dwell <= 1048575:
        raise SystemExit("gen_scan_script: dwell outside 16 to 1,048,575")
    groups = sorted({lane // 8 for lane in lanes})
    mask = sum(1 << g for g in groups)
    status = sum(3 << (8 * g) for g in groups)
    status_mask = sum(0x1F << (8 * g) for g in groups)

    # one round takes the next lane of each group
    queues = {g: [lane for lane in lanes if lane // 8 == g] for g in groups}
    rounds = []
    while any(queues.values()):
        rounds.append([queues[g].pop(0) for g in groups if queues[g]])

    # Each scan takes 128 taps of dwell + 4 link clocks of 7.23 ns; the
    # wait allows four times that.
    limit_us = int(4 * 128 * (args.dwell + 4) * 4 / 552.96) + 100

    lines = [
        "# eye scan of lanes %s, dwell %d link clocks" % (args.lanes, args.dwell),
        "T %d" % args.at,
        "W 0050 %08x" % mask,
        "#! wait 0051 %08x %08x 50" % (status, status_mask),
        "W 0054 %08x" % args.dwell,
        "R 0054 %08x 000fffff" % args.dwell,
    ]
    for scan in rounds:
        lines += ["#! scan_start %d" % lane for lane in scan]
        lines += ["#! scan_dump %d %d%s" % (lane, limit_us, " table" if lane in tables else "")
                  for lane in scan]
    if args.leave:
        lines += [
            "W 0050 00000000",
            "#! wait 0051 00000000 %08x 50" % sum(1 << (8 * g) for g in groups),
            "#! wait 0018 0000F0F0 0000FFFF 200",
            "T +300",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
