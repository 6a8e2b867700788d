# Where the complete design congests

Routing the complete design took 13,046 to 15,855 s with router1 beside
other runs (../2026-12-22-clock-enable-default), and router1 re-routed
1.09 million arcs to route 280,975. Before changing the floorplan, the
congestion was located in two ways on the netlist of that run (commit
a7a2cc2, netlist sha1 285c594b9b80, rtl/core digest 37842e04da00).

## 1. Commands

    python3 scripts/congestion_map.py <seed 5 alavus_routed.json> --png wire_use_s5.png
    nextpnr-ecp5 <PNR_FLAGS with --router router2 --threads 4 --router2-heatmap heat> --seed 5
    python3 scripts/congestion_map.py --router2 heat_congestion_by_coordinate_10.csv --png router2_overuse_it10.png

`scripts/congestion_map.py` counts, per tile, the distinct general routing
segments (H00 to V06) that the routed seed 5 of the previous run uses,
against the largest set seen in any tile (56). With `--router2` it sums
router2's overuse heatmap by floorplan region. The regions overlap (the
quadrants tile the whole die, and the shared box holds the control box),
so the shares add up to more than 100 %.

## 2. Routed wire use, seed 5 (wire_use_s5.png)

| Region | Tiles | LUT use | Wire use | Tiles above 90 % |
|---|---|---|---|---|
| control box | 1,020 | 69.7 % | 90.3 % | 579 |
| shared box (holds the control box) | 2,193 | 69.2 % | 86.3 % | 840 |
| trace box | 792 | 62.9 % | 37.0 % | 0 |
| branch quadrants | 2,914 each | 63.4 to 67.3 % | 57.7 to 62.1 % | 198 to 313 |
| whole die | 11,750 | 65.3 % | 59.9 % | 1,029 |

LUT use in the boxes is close to the die's, but their wire use is half as
high again: the centre carries traffic between the branches and the
shared units, not more logic of its own.

## 3. router2 overuse (router2_overuse_it10.png)

router2 with four threads, placed as the flow places (SA placement
947 s):

    iter=1  overused=95300
    iter=4  overused=30030
    iter=7  overused=21799
    iter=10 overused=23249
    iter=13 overused=28131

Overuse fell until iteration 7 and then rose on every iteration, as in
attempt D of ../2026-12-21-complete, so the run was stopped after
iteration 13. In iteration 1 the overuse was spread over the die (14 %
in the control box). By iteration 10 the spread-out overuse had been
resolved and what was left sat in the middle: 44 % of it in the control
box, 69 % in the shared box, hottest at columns 48 to 60, rows 42 to 58.

By net, at iteration 10, after the branch datapaths themselves (37 %),
the estimator (11 %) and the sample index bus to trace capture and the
branches (`trace_index`, 5.3 %, every bit of it near the top of the
list) led. At iteration 1 the top single nets were the slot phase bits
(`core.datapath_phase[0]` and `[1]`, 1,236 and 1,225 overused wires,
about 1,050 loads each, 262 to 270 in every branch), the LMS phase and
bank, trace capture's selection and capture enable nets (512 to 1,170
loads) and the sample strobe (995 loads, 197 in every branch).

## 4. What followed

Two causes could be acted on without touching rtl/core:

- Flip-flops broadcast to all four branches (sample index, slot phase,
  sample strobe, staged command fields, register bus address, LMS delta
  bus) drove one net each from the control box into all four quadrants.
  `scripts/replicate_edit.py` now gives each branch its own copy (479
  copies of 128 flip-flops, 5,564 loads moved), checked by
  `make signoff-replicate`.
- The link groups' reset synchronizers sat near the host at the top of
  the die (section 3 of ../2026-12-22-clock-enable-default gives the RX
  group's 5.71 ns route). They now sit in small boxes at the middle of
  each group.

Both went into the next run (../2026-12-22-replicate). Not acted on:
the estimator and trace capture still gather from all four branches at
the centre, and router2 was not tried again.

## 5. Not checked

The wire-use map counts used segments, not the router's overuse in the
iterations where router1 spent its time; router1 reports no per-region
figures. The router2 heatmap is from one seed.
