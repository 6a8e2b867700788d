<!-- ----------------------------------------------------------------------
     record.md : first placement trials of the release 3 netlist
     ---------------------------------------------------------------------- -->

# First placement trials of the release 3 netlist

The bring-up logic (link test patterns and eye scan, memory test and phase
scan, identification) took the packed design from 64,345 to 71,746
TRELLIS_COMB (85 % of the device), 58,539 TRELLIS_FF (69 %) and 120 DP16KD.
`make pnr-seeds` ran three times on main while the branches were merged,
with the release 2 floorplan and its control anchors.

| run | netlist | outcome |
|---|---|---|
| 1 | bff8acc | every seed stopped in scripts/floorplan.py before placement: `KeyError` on `links.rx_group[0].port.group.link_reset_sync.stage_TRELLIS_FF_Q` |
| 2 | a39ea05 | every seed stopped in scripts/floorplan.py: reset synchronizer stage flop not found |
| 3 | 30b7da0 with link2 (before the sdram restore and the later test fixes) | seed 4 legalised and routed; seeds 1, 3 and 5 still in the static placer's strict legaliser after 20 minutes, stopped by hand |

Cause of runs 1 and 2: synthesis merged the first stage of each receive
group's reset synchronizer with the equal stage of the group's new link
test block and named the pair after the test block, so the lookup by name
found nothing. The floorplan now traces the chain back from the group's
RESET_STATUS flop (5eb9714, 30b7da0 for the stage flop's DI or M input as
packed). Run 3 shows 4 cells in each `link_reset` region, as before.

Cause of run 3 is not established. Every seed ends the static placer's
spreading with 11 to 14 % of the LUT sites and 9 to 12 % of the flip-flop
sites overlapped (seed 4: COMB 11.1 %, FF 8.3 %), and the strict
legaliser then hangs on most seeds. To see whether the anchors or the
fill decide it, the same netlist was placed with `--no-route` on further
seeds beside the routing run:

| anchors | seeds legalised | seeds still legalising after 20 to 27 minutes (stopped) |
|---|---|---|
| centre (default) | 4 | 1, 2, 3, 5, 6, 7 |
| none | 3 | 1, 5 |
| centre, no quadrants (`ALAVUS_FLOORPLAN=control`) | 1, 2, 5 | none |

The overlap at the end of spreading does not separate the two groups
(centre seed 6: 11.5 %, stuck; none seed 3: 12.5 %, legalised). With two
of nine runs legalising, the floorplan of release 2 does not carry the
release 3 netlist; the anchors are not the difference. The likely causes,
not yet tested, are the fill of 85 % against 77 % at release 2 and the
new logic that is free of every region but lies inside the branch
quadrants and the control box (the link test blocks beside their banks,
the link test and memory test register blocks at the register bus).

The legaliser of nextpnr 0.11's static placer (common/place/placer_static.cc,
legalise_placement_strict, read in the nextpnr source) places the largest
macros first, each by random probes around its spread position within its
region, and once the search radius passes a rip-up radius it unbinds
whatever unconstrained cell holds a probed site and queues it again. It
gives up with "Unable to find legal placement" only after 8 iterations per
cell, some 700,000 here, so a region whose sites are taken by cells of
other control sets turns into a rip-up loop that runs for hours rather
than an error. Which region fills is not yet known; the next step is a
density dump of the spread (`--static-dump-density`) on a hanging and a
legalising seed.

Without the quadrants (`ALAVUS_FLOORPLAN=control`, now the default)
seeds 1, 2 and 5 legalised on the netlist of 30b7da0, seed 5 in 406 s of
annealing. On the netlist of the release attempt of 9c0ae36, seeds 1 and
3 legalised and seeds 4 and 5 hung again, so removing the quadrants is
not the fix either.

Seed 4 before routing estimated clk_core 50.17 MHz (49.15), the receive
groups 122.28 to 135.78 MHz and OUT 124.16 MHz (138.27), and the shifted
SDRAM clock 117.22 MHz (122.88).
