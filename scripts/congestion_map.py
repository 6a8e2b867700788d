#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# congestion_map.py : routed wire and LUT use per tile and region
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from place_png import png  # noqa: E402

COLUMNS, ROWS = 127, 96
SCALE = 4

# general routing segments; globals, slice pins and muxes are left out
SEGMENT = re.compile(r"^([HV]0[0126])[NSEW]?\d+$")

# the floorplan's boxes, as in floorplan.py, and the earlier control box
REGIONS = {
    "control":  (42, 28, 83, 65),
    "shared":   (32, 20, 94, 74),
    "centre":   (46, 32, 79, 61),
    "trace":    (30, 1, 95, 12),
    "branch0":  (1, 1, 62, 47),
    "branch1":  (1, 48, 62, 94),
    "branch2":  (64, 1, 125, 47),
    "branch3":  (64, 48, 125, 94),
}


def tile(text):
    found = re.match(r"X(\d+)/Y(\d+)/(.*)$", text)
    if not found:
        return None
    return int(found.group(1)), int(found.group(2)), found.group(3)


def read(routed):
    design = json.load(open(routed))
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        raise SystemExit("congestion_map: expected one flattened module")
    module = modules[0]

    # distinct segment names per tile, and the set seen anywhere per tile kind
    used = collections.Counter()
    names = collections.defaultdict(set)
    routed_nets = 0
    for name, net in module["netnames"].items():
        routing = net.get("attributes", {}).get("ROUTING", "")
        if not routing:
            continue
        routed_nets += 1
        fields = routing.split(";")
        for wire in fields[0::3]:
            place = tile(wire)
            if place and SEGMENT.match(place[2]):
                used[place[:2]] += 1
                names[place[:2]].add(place[2])

    luts = collections.Counter()
    for name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        place = tile(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if place:
            luts[place[:2]] += 1
    if not routed_nets or not used or not luts:
        raise SystemExit("congestion_map: no routing or placement in %s" % routed)
    return used, names, luts


def router2_map(args):
    rows = [[int(v) for v in line.strip().rstrip(",").split(",")] for line in open(args.router2) if line.strip()]
    overuse = {(x, y): v for x, row in enumerate(rows) for y, v in enumerate(row) if v}
    if not rows:
        raise SystemExit("congestion_map: %s is empty" % args.router2)
    total = sum(overuse.values())
    print("congestion_map: %d overused wires in %s" % (total, args.router2))
    print("%-10s %8s %10s %8s" % ("region", "tiles", "overused", "share %"))
    for region, (x0, y0, x1, y1) in REGIONS.items():
        inside = sum(overuse.get((x, y), 0) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))
        print("%-10s %8d %10d %8.1f" % (region, (x1 - x0 + 1) * (y1 - y0 + 1), inside, 100.0 * inside / max(total, 1)))
    if args.png:
        peak = max(overuse.values()) if overuse else 1
        fill = {place: value / peak for place, value in overuse.items()}
        draw(args.png, fill)
    return 0


def draw(path, fill):
    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for (x, y), value in fill.items():
        level = min(max(value, 0.0), 1.0)
        shade = (255, int(255 * (1 - level)), int(255 * (1 - level)) // 2) if level > 0.5 else \
                (int(255 * (0.5 + level)), 255 - int(100 * level), 255 - int(200 * level))
        for dy in range(SCALE):
            for dx in range(SCALE):
                if y * SCALE + dy < height and x * SCALE + dx < width:
                    pixels[y * SCALE + dy][x * SCALE + dx] = shade
    for x0, y0, x1, y1 in REGIONS.values():
        for x in range(x0 * SCALE, (x1 + 1) * SCALE):
            pixels[y0 * SCALE][x] = pixels[(y1 + 1) * SCALE - 1][x] = (0, 0, 0)
        for y in range(y0 * SCALE, (y1 + 1) * SCALE):
            pixels[y][x0 * SCALE] = pixels[y][(x1 + 1) * SCALE - 1] = (0, 0, 0)
    with open(path, "wb") as out:
        out.write(png(width, height, pixels))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", nargs="?")
    parser.add_argument("--png")
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--router2", help="router2 congestion_by_coordinate CSV, shown instead of wire use")
    args = parser.parse_args()

    if args.router2:
        return router2_map(args)
    used, names, luts = read(args.routed)

    # a PLC tile holds 8 LUTs; wire capacity is the largest set seen in a tile
    capacity = max(len(found) for found in names.values())
    fill = {place: len(names[place]) / capacity for place in names}

    print("congestion_map: %d tiles with routing, capacity %d segment wires a tile" % (len(fill), capacity))
    print("%-10s %8s %8s %8s %8s" % ("region", "tiles", "LUT %", "wire %", "tiles>90%"))
    for region, (x0, y0, x1, y1) in REGIONS.items():
        inside = [(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)]
        lut_fill = sum(luts[p] for p in inside) / (8.0 * len(inside))
        wire_fill = sum(fill.get(p, 0.0) for p in inside) / len(inside)
        hot = sum(1 for p in inside if fill.get(p, 0.0) > 0.9)
        print("%-10s %8d %8.1f %8.1f %8d" % (region, len(inside), 100 * lut_fill, 100 * wire_fill, hot))
    everywhere = [(x, y) for x in range(1, COLUMNS - 1) for y in range(1, ROWS - 1)]
    print("%-10s %8d %8.1f %8.1f %8d" % (
        "die", len(everywhere), 100 * sum(luts[p] for p in everywhere) / (8.0 * len(everywhere)),
        100 * sum(fill.get(p, 0.0) for p in everywhere) / len(everywhere),
        sum(1 for p in everywhere if fill.get(p, 0.0) > 0.9)))

    print("busiest tiles (x, y, wire %, LUTs)")
    for place, value in sorted(fill.items(), key=lambda item: -item[1])[:args.top]:
        print("  X%d/Y%d %6.1f %3d" % (place[0], place[1], 100 * value, luts[place]))

    if args.png:
        draw(args.png, fill)
    return 0


if __name__ == "__main__":
    sys.exit(main())
