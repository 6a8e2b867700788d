#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_bit_errors.py : single wrong bits at chosen places of a period
# ----------------------------------------------------------------------------
"""Writes a host script and the testbench's placement file for one wrong
bit at a time on every lane of a receive group in test mode. Each lane gets
every place of its period where the error count differs from the plain
three or five, and two places where it does not. The expected count of a
place follows from the check rule of the specification (section Link Test
Patterns) applied to the lane's sequence with that bit inverted. --plain
expects three or five everywhere, which the zero rule's places must fail."""

import argparse

TAPS = [0x60, 0x41, 0x44, 0x48, 0x47, 0x78, 0x55, 0x6A]
GROUPS = {"TXA": 0, "TXB": 1, "RX": 2}
PERIOD = 127


def parity(value):
    return bin(value).count("1") & 1


def sequence(lane, length):
    """(history, bit) pairs from seven ones, the newest bit in history bit 0"""
    state, pairs = 0x7F, []
    for _ in range(length):
        bit = parity(state & TAPS[lane])
        pairs.append((state, bit))
        state = ((state << 1) | bit) & 0x7F
    return pairs


def errors(lane, place):
    bits = [bit for _, bit in sequence(lane, 3 * PERIOD)]
    bits[PERIOD + place] ^= 1
    count = 0
    for n in range(7, len(bits)):
        history = sum(bits[n - e] << (e - 1) for e in range(1, 8))
        if bits[n] ^ parity(history & TAPS[lane]) or history == 0:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", default="RX", choices=sorted(GROUPS))
    parser.add_argument("--first", type=int, default=2100, help="core index of the first round")
    parser.add_argument("--step", type=int, default=120, help="samples between rounds")
    parser.add_argument("--regular", default="10,70", help="places of the plain count")
    parser.add_argument("--plain", action="store_true", help="expect three or five everywhere")
    parser.add_argument("--script", required=True)
    parser.add_argument("--places", required=True)
    args = parser.parse_args()

    group = GROUPS[args.group]
    plain = [3, 3, 3, 3, 5, 5, 5, 5]
    rounds = []
    for lane in range(8):
        histories = [history for history, _ in sequence(lane, PERIOD)]
        counts = [errors(lane, place) for place in range(PERIOD)]
        places = [place for place in range(PERIOD) if counts[place] != plain[lane]]
        places += [int(place) for place in args.regular.split(",")]
        for r, place in enumerate(places):
            while len(rounds) <= r:
                rounds.append({})
            expected = plain[lane] if args.plain else counts[place]
            rounds[r][lane] = (place, histories[place], expected)
        print("gen_bit_errors: lane %d: %s" %
              (lane, ", ".join("place %d %d errors" % (p, counts[p]) for p in places)))

    base = 0x60 + 8 * group
    mask = 1 << group
    with open(args.script, "w") as script, open(args.places, "w") as placed:
        script.write("# one wrong bit at a time on every %s lane, %d rounds\n" % (args.group, len(rounds)))
        script.write("T 1900\n")
        script.write("W 0050 %08x\n" % mask)
        script.write("#! wait 0051 %08x %08x 50\n" % (3 << (8 * group), 0x1F << (8 * group)))
        script.write("T +20\nW 0052 %08x\nT +10\n" % mask)
        for lane in range(8):
            script.write("R %04x %08x 001fffff\n" % (base + lane, 0x80000 | (lane << 16)))
        for lane in range(8):
            script.write("#! count %04x 0\n" % (base + lane))
        placed.write("# group lane history index\n")
        for r, planted in enumerate(rounds):
            index = args.first + r * args.step
            script.write("# round %d: %s\n" % (r, ", ".join("lane %d place %d" % (lane, planted[lane][0])
                                                            for lane in sorted(planted))))
            for lane in sorted(planted):
                placed.write("%d %d %02x %d\n" % (group, lane, planted[lane][1], index))
            script.write("T %d\n" % (index + 30))
            for lane in range(8):
                expected = planted[lane][2] if lane in planted else 0
                script.write("#! count %04x %x\n" % (base + lane, expected))
        for lane in range(8):
            script.write("R %04x %08x 001f0000\n" % (base + lane, 0x80000 | (lane << 16)))
        script.write("W 0050 00000000\n")
        script.write("#! wait 0051 00000000 %08x 50\n" % (1 << (8 * group)))
        script.write("#! wait 0018 0000F0F0 0000FFFF 300\n")
        script.write("R 0011 000b0b0b 000f0f0f\n")


if __name__ == "__main__":
    main()
