<!-- ------------------------------------------------------------------------
     record.md : four seeds with per-branch copies and link reset boxes
     ------------------------------------------------------------------------ -->

# Four seeds with per-branch copies and link reset boxes (commit 46db904)

This run tried the two fixes of the congestion record of 2026-12-22: the
per-branch copies of broadcast flip-flops (scripts/replicate_edit.py, 479
copies of 128 flip-flops, 5,564 loads moved) and the reset boxes that hold
each link group's reset synchronizer and status flop beside its bank. It
is the routing lane of the release run of the same day
(runs/release/2026-12-22-release-run.md), four seeds side by side beside
the release's simulation lane (load 8 to 9 on 15 cores).

    make release                  # lane: make pnr-seeds, seeds 5 1 3 4

| item | value |
|---|---|
| commit | 46db904 (routing inputs equal to those of 8058bcc) |
| rtl/core digest | 37842e04da00 |
| netlist sha1 | ccbc8f1c7510 |
| packed | 61,433 TRELLIS_COMB (73 %), 53,756 TRELLIS_FF, 104 DP16KD, 102 MULT18X18D, 9 DCCA |

## Placed estimates

nextpnr's estimate after placement, before routing, in MHz. The routed
figures of the previous run are about a seventh above these.

| clock | seed 5 | seed 1 | seed 3 | seed 4 | target |
|---|---|---|---|---|---|
| clk_core | 41.53 | 42.58 | 41.74 | 43.40 | 49.152 |
| RX group 0 | 146.26 | 144.95 | 142.39 | 139.92 | 138.24 |
| RX group 1 | 159.72 | 164.61 | 152.18 | 149.37 | 138.24 |
| RX group 2 | 128.85 | 141.26 | 135.34 | 138.83 | 138.24 |
| OUT | 141.60 | 168.18 | 148.10 | 137.97 | 138.24 |
| usb | 115.54 | 117.81 | 122.56 | 130.50 | 60 |
| SDRAM shifted | 162.79 | 164.39 | 166.14 | 161.11 | 122.88 |

## Router progress

Arcs still to route (router1's remaining count) at the elapsed routing time:

| seed | 3,600 s | 7,200 s | 10,800 s | about 14,100 s |
|---|---|---|---|---|
| 5 | 55,269 | 45,632 | 37,721 | 31,705 |
| 1 | 63,458 | 49,426 | 41,741 | 37,906 |
| 3 | 61,762 | 46,843 | 38,505 | 32,758 |
| 4 | 74,103 | 63,250 | 55,427 | 50,877 |

The issue's baseline was 48,000 to 115,000 arcs after an hour and a
finished route after 9,200 to 15,855 s. At about 14,100 s every seed here
still had 31,705 to 50,877 arcs left and was falling by about two arcs a
second, and every seed was stopped by the 18,000 s limit (nextpnr exit 124,
`pnr-seeds: committed seed MISSED, 0 of 3 others met`).

## Cause and what follows

The copies take the broadcast nets of the sample index, slot phase and
LMS delta bus off the control box, but the congestion record showed the
control box at 90 % wire use and the shared box at 86 %, with two thirds
of router2's overuse in the shared box. Spreading the loads of a few
hundred nets did not lower that density, and the router's progress is no
faster than before. The next attempt must lower the density of the shared
and control boxes themselves, by giving the boxes more area or moving the
trace tap and its 32 sources out of the die centre, and must be timed
first on one seed.

## Unchecked

No routed result, so no routed Fmax, hold check, crossing bound or
placement picture; the placed estimates above are the only timing figures.
Whether the reset boxes fix the RX group path cannot be read from
placement alone: seed 5's RX group 2 estimate (128.85 MHz) is below the
target.
