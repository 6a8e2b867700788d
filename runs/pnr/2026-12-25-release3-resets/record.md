<!-- ----------------------------------------------------------------------
     record.md : release 3, router2, parallel refinement and reset boxes
     ---------------------------------------------------------------------- -->

# Release 3: router2, Parallel Refinement and the Link Reset Boxes

| item | value |
|---|---|
| netlist | make synth in a clean clone of 282d8c1 (BUILD_ID c13fc777, the synthesis inputs of b8dde20 and of bd40dd8): 72,148 TRELLIS_COMB (86 %), 58,550 TRELLIS_FF |
| flags | the flow's (`--placer static --router router1`, control floorplan, scripts/global_order.py) unless a row says otherwise; placements with `--no-route --write`, routes of a written placement with `--no-pack --no-place` |
| machine | 15 cores; three to five nextpnr runs with the release simulations (coverage, netlist smoke test) beside them |

## 1. Placer and router options on the control floorplan

| run | change | outcome |
|---|---|---|
| A, B | `--parallel-refine --threads 3`, seeds 1 and 5 | the static placer ignores the option: its annealer printed the same iterations and wirelengths as the runs of runs/pnr/2026-12-24-release3-seeds; stopped at iteration 40 |
| C | `--placer heap --parallel-refine --threads 3`, seed 1 | no line after "Running main analytical placer" in 60 minutes; stopped |
| D, E | `--router router2 --threads 4`, seeds 1 and 5 | the same placements as before (OUT 73.35 and 81.50 MHz placed); router2 overuse below |
| F | seed 1, `--no-route --write` | the same placement again (iteration 53, wirelength 728,811), kept for the routes of section 3 |

router2, overused wires per iteration (stopped after 37 and 42 minutes):

| iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| seed 1 (D) | 120,780 | 82,882 | 63,130 | 54,116 | 50,718 | 50,242 | 51,555 |
| seed 5 (E) | 125,357 | 91,148 | 75,184 | 69,469 | | | |

On seed 1 the overuse stopped falling at about 50,000 wires and rose
again at iteration 7, as router2 did on the release 1 netlist
(runs/pnr/2026-12-21-complete). Neither router2 nor the parallel
refinement is a way out of the congestion of this placement.

## 2. Cause: the reset boxes of release 2

scripts/domain_spread.py on placement F gives each group's flops and
the cell that the floorplan holds in the group's reset box (the stage and
output flops of the group's reset synchronizer and the RESET_STATUS
flop):

| group | flops, columns and rows (10 to 90 %) | reset box of release 2 | distance |
|---|---|---|---|
| TXA | 10..37, 3..27 | (9, 22)..(14, 27) | inside |
| TXB | 90..122, 3..18 | (111, 29)..(116, 34) | 11 rows below |
| RX | 3..31, 9..62 | (18, 79)..(23, 84) | 17 to 70 rows below |
| OUT | 111..124, 32..61 | (70, 63)..(75, 68) | about 45 columns and 20 rows away |

The boxes were chosen for the release 2 placement, in which OUT spread
from its bank to the core side of its FIFO. In release 3 OUT lies along
the right edge and RX above its pins, so the boxes pull the reset chains,
and with them part of each group, across the die. scripts/floorplan.py
now selects the boxes by `ALAVUS_RESETS`: `release2` (the old set),
`groups` (RX's chain at (10, 22)..(15, 27) and OUT's at (116, 40)..(121,
45), at the middle of their placement in F, TXA and TXB unchanged) and
`pins` (every chain beside its bank).

## 3. Reset box trials

| run | set | seed | legaliser | annealer | wirelength |
|---|---|---|---|---|---|
| F | release2 | 1 | legalised | 1,784 s, 53 iterations | 728,811 |
| G | groups | 1 | legalised | 1,340 s, 36 iterations | 795,980 |
| H | pins | 1 | legalised | 1,198 s, 33 iterations | 773,222 |
| I | groups | 5 | legalised | 1,101 s, 30 iterations | 744,452 |

Placed estimates (MHz), with seed 5 of the release 2 set from the run of
runs/pnr/2026-12-24-release3-seeds:

| clock | target | F (seed 1, release2) | G (seed 1, groups) | H (seed 1, pins) | seed 5, release2 | I (seed 5, groups) |
|---|---|---|---|---|---|---|
| OUT | 138.27 | 73.35 | 137.97 | 123.21 | 81.50 | 183.49 |
| TXA | 138.27 | 123.81 | 136.82 | 137.97 | 130.84 | 117.50 |
| TXB | 138.27 | 112.17 | 112.96 | 106.88 | 117.05 | 112.17 |
| RX | 138.27 | 100.87 | 126.21 | 110.49 | 98.41 | 88.14 |
| clk_core | 49.15 | 44.92 | 43.95 | 43.76 | 43.34 | 46.51 |
| clk_sdram_shift | 122.88 | 120.55 | 120.64 | 118.95 | 122.29 | 114.72 |

The reach of each group's large reset net (domain_spread.py, the driver
of the 2,129 or 1,404 LSR loads and its farthest load in tiles):

| group | F | G | H | I |
|---|---|---|---|---|
| TXA | 43 | 42 | 36 | 55 |
| TXB | 62 | 63 | 66 | 61 |
| RX | 78 | 65 | 64 | 79 |
| OUT | 110 | 89 | 101 | 46 |

OUT, the slowest clock of every earlier placement, gains on both seeds
with the `groups` set (73 to 138 MHz and 82 to 183 MHz), which makes
`groups` the default, although on seed 1 it routes more slowly
(section 4). RX gains on seed 1 and loses on seed 5. The large
reset net of each receive group is not driven by the boxed chain: its
driver is a cell of the merged synchronizer of the link test block
(test.reset_sync), which the box does not hold, and it still reaches 64
to 79 tiles for RX. In the routed runs of releases 1 and 2 the link
clocks came out 1.4 to 1.9 times their placed estimates and the core
clock 1.2 times; at the lower ratio every clock of G would be met. No
placement here was routed to the end, so that is an estimate and not a
result.

seed1_groups_placed.png and seed5_groups_placed.png show placements G
and I (links blue, each branch in its own shade of red, the rest of the core
in the shade of branch 0, trace and host grey or green), drawn by
scripts/place_png.py from the written placements.

## 4. Routing of the written placements

router1 on placements F, G and I with `--no-pack --no-place` (the
`--router router2` option given to one of them was not taken on this
path; its log shows router1):

Arcs still to route (the router's fifth column; 323,158, 323,359 and
323,376 arcs in all) at about the same times; all three were stopped
after about 3,250 s:

| time | F (seed 1, release2) | G (seed 1, groups) | I (seed 5, groups) |
|---|---|---|---|
| about 470 s | 244,380 | 292,482 | 242,438 |
| about 1,980 s | 185,364 | 260,847 | 174,129 |
| about 3,245 s | 161,685 | 246,461 | 154,668 |

G, the `groups` set on seed 1, routes more slowly than F (its placement
has 9 % more wire), while I on seed 5 keeps pace with F and is a little
ahead. Seed 1 with the placement of F still had 125,377 arcs queued
after 8,690 s in runs/pnr/2026-12-24-release3-seeds, slowing; G and I
were not run longer than the 3,250 s above.

## 5. Not done

No placement was routed to the end, so no routed timing, hold, crossing
or bitstream result exists for release 3. The fill is unchanged. Next:
hold each receive group's test reset synchronizer with its group (or
give each block of the group its own synchronizer that synthesis cannot
merge), and bring the fill down.
