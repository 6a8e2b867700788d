#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# link_eye.py : expected receive eye of each far-end lane in DELAYF taps
# ----------------------------------------------------------------------------
"""Clean DELAYF taps of a receive lane as far_tx, DELAYF and IDDRX2F model
it. The forwarded clock switches in the middle of every bit (plus the
clock skew) and both of its edges sample. A lane's data edges lie at its
skew fraction after each bit start, moved by up to half the jitter either
way and by half the DCD figure (rising late, falling early), and reach the
sampling edges 25 ps later per tap. A tap is clean while no data edge falls
inside the input cell's setup and hold window around a sampling edge.
Jitter is uniform, so a finite run may reach its extremes only rarely and
show a run a tap longer at either end."""

import argparse

BIT_PS = 1.0e12 / 552.96e6
TAP_PS = 25.0
TAPS = 128
SETUP_PS = 225.0
HOLD_PS = 225.0

# far_tx defaults, one fraction for every lane of a group
GROUP_FRACTIONS = {"txa": 300, "txb": 1450, "rx": 250}
GROUP_INDEX = {"txa": 0, "txb": 1, "rx": 2}


def seeded_fractions(seed, group):
    """Lane fractions (ps) that far_tx draws with +<group>_skew_seed=<seed>."""
    fractions = []
    for lane in range(8):
        state = (seed * 2654435761 + GROUP_INDEX[group] * 8 + lane) % 2**32
        state = (state * 1664525 + 1013904223) % 2**32
        fractions.append(state % 1808)
    return fractions


def clean_taps(fraction_ps, jitter_pp_ps=0.0, dcd_ps=0.0, clk_skew_ps=0.0,
               setup_ps=SETUP_PS, hold_ps=HOLD_PS):
    """One flag per tap, True where every sample is taken clear of the window."""
    spread = (jitter_pp_ps + abs(dcd_ps)) / 2.0
    flags = []
    for tap in range(TAPS):
        # data edge after the nearest earlier sampling edge
        x = (fraction_ps + tap * TAP_PS - BIT_PS / 2.0 - clk_skew_ps) % BIT_PS
        flags.append(x - spread >= hold_ps and x + spread <= BIT_PS - setup_ps)
    return flags


def runs(flags):
    """(first tap, length) of every run of clean taps."""
    found = []
    start = None
    for tap, clean in enumerate(flags + [False]):
        if clean and start is None:
            start = tap
        elif not clean and start is not None:
            found.append((start, tap - start))
            start = None
    return found


def lane_runs(fraction_ps, jitter_pp_ps=0.0, dcd_ps=0.0, clk_skew_ps=0.0):
    return runs(clean_taps(fraction_ps, jitter_pp_ps, dcd_ps, clk_skew_ps))


def full_eye_taps(jitter_pp_ps=0.0, dcd_ps=0.0, setup_ps=SETUP_PS, hold_ps=HOLD_PS):
    """Length of an eye that the scan does not cut, in taps (rounded down)."""
    return int((BIT_PS - setup_ps - hold_ps - jitter_pp_ps - abs(dcd_ps)) // TAP_PS)


def parse_list(text, default):
    if text is None:
        return [default] * 8
    values = [float(v) for v in text.split(",")]
    if len(values) == 1:
        return values * 8
    if len(values) != 8:
        raise SystemExit("a list needs 1 or 8 values")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--group", choices=sorted(GROUP_FRACTIONS), default="txa")
    parser.add_argument("--seed", type=int, help="as +<group>_skew_seed")
    parser.add_argument("--frac", help="lane fractions, ps, as +<group>_skew_frac")
    parser.add_argument("--jitter", help="jitter peak to peak, ps, one or eight values")
    parser.add_argument("--dcd", help="<lane>,<ps>")
    parser.add_argument("--clk-skew", type=float, default=0.0)
    args = parser.parse_args()

    if args.frac:
        fractions = parse_list(args.frac, 0.0)
    elif args.seed is not None:
        fractions = seeded_fractions(args.seed, args.group)
    else:
        fractions = [GROUP_FRACTIONS[args.group]] * 8
    jitter = parse_list(args.jitter, 0.0)
    dcd = [0.0] * 8
    if args.dcd:
        lane, value = args.dcd.split(",")
        dcd[int(lane)] = float(value)

    print(f"bit {BIT_PS:.1f} ps, tap {TAP_PS:.0f} ps, window {SETUP_PS:.0f} + {HOLD_PS:.0f} ps")
    for lane in range(8):
        found = lane_runs(fractions[lane], jitter[lane], dcd[lane], args.clk_skew)
        text = ", ".join(f"{start}..{start + length - 1} ({length})" for start, length in found)
        print(f"lane {lane}: fraction {fractions[lane]:6.0f} ps, jitter {jitter[lane]:4.0f}, "
              f"dcd {dcd[lane]:4.0f}: clean taps {text or 'none'}, full eye {full_eye_taps(jitter[lane], dcd[lane])}")


if __name__ == "__main__":
    main()
