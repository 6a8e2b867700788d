# Complete design: place and route with the estimator and trace capture

The complete design (four branches, estimator, staged LMS commands,
orthogonalized T1, trace capture with its SDRAM controller, every link
group and the host bridge) was placed and routed with the committed flow
from clean clones of main. It packs to 61,334 TRELLIS_COMB (73 %), 53,328
TRELLIS_FF (63 %), 104 DP16KD, 102 MULT18X18D and 10 DCCA, against 51,511
TRELLIS_COMB for the main path alone (../2026-12-20-floorplan). Three
floorplans and two routers were tried, each for a cause read from the
previous run.

## 1. Commands

    make synth && make pnr                        # committed seed 2
    make pnr-seeds PNR_SEEDS="1 3 4"              # the other seeds, side by side

The flow is `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static
--router router1 --pre-place scripts/floorplan.py --seed <s>` with the
synthesis of mk/flow.mk (branches kept apart, core reset on a global, the
reset edit of scripts/absorb_lsr_inverters.py). No allow-fail or
allow-unconstrained option was used. rtl/core changed against the previous
routed run (digest bff5e71b56aa at 1012905, 37842e04da00 at 4a20eba and
later) by functional changes only: the estimator's connection, the staged
LMS commands, the orthogonalized T1 and the trace tap.

## 2. Attempts

The placed estimates below are nextpnr's figures after placement, in MHz,
smallest and largest over the seeds run. On the main path alone the
routed figures came out 10 to 45 % above the placed ones
(../2026-12-20-floorplan), so a placed figure below target is not yet a
miss, but a routing run that does not finish is.

| Attempt | Floorplan | Router | Seeds | clk_core placed | RX placed | TXB placed | OUT placed | Outcome |
|---|---|---|---|---|---|---|---|---|
| A | control box, full-width quadrants, trace box (commit 248be88, netlist of 572911e) | router1 | 1 to 4 | 41.1 to 44.9 | 97.8 to 109.8 | 102.8 to 116.1 | 106.2 to 117.8 | stopped after 2,950 to 3,140 s of routing with 116,615 to 163,538 arcs left |
| B | A with each link group's logic in a 28-column box beside its bank, quadrants 11 columns narrower (ccacb22) | router1 | 1 to 4 | - | - | - | - | strict legalisation of 78,229 cells did not end in 8 minutes on any seed, stopped |
| C | A with quadrants 11 columns narrower, no link boxes (023069e) | router1 | 1 to 4 | 41.1 to 44.7 | 93.8 to 99.6 | 98.3 to 100.2 | 112.7 to 123.2 | stopped after 840 to 1,240 s of routing with 238,000 to 255,000 arcs left and batches slowing to a minute |
| D | C | router2 (`--router router2 --threads 4`) | 1 to 4 | as C | as C | as C | as C | overuse fell from 97,477 wires in iteration 1 to 27,542 to 33,365 by iteration 8 to 10 and then rose again on every seed (29,947 to 37,207 at the last iteration), stopped |

In every attempt clk_lms (62 to 80 MHz placed), clk_usb (121 to 150 MHz)
and the SDRAM clocks (144 to 187 MHz for the shifted copy) have margin.

The placement of attempt A on seed 2 is shown in placement_quadrants.png
(scripts/place_png.py; branches in four shades of red, link groups in
blue, host bridge in green). Its OUT group logic spreads from column 56 to
116 and rows 23 to 75, the RX group from column 2 to 63, the trace capture
from column 35 to 93 and the estimator with its control from column 51 to
84, rows 29 to 92, all through the branch quadrants and the control box.


## 3. Cause and fix

The complete design fills 73 % of the TRELLIS_COMB sites against 61 %
for the main path, which routed on every seed in 30 to 40 minutes of
router1 with the floorplan. The 10,800 added cells (estimator with its
control 6,700, trace capture 4,100 on the core side) have no region and
gather from all four branches, so they sit in the middle of the die with
the control box, and the link groups are pushed inward from their banks.
Both routers then spend their time at the centre: router1's remaining arcs
stop falling after 20 minutes.

Attempt B tried to hold the link groups beside their banks. The first
link boxes (../2026-12-20-floorplan) also held each group's ECLKSYNCB and
CLKDIVF, which sit on fixed sites in the edge column; B held only logic,
flip-flops and distributed RAM, and still stalled, so the cause of the
stall is not known. Attempt C narrowed the quadrants instead, which left
the placed link figures where they were. Attempt D kept C's placement and
changed the router, because router1 was not converging. router2 diverged
on every seed after about ten iterations, as it did on the flat netlist of
the main path.

So the complete design is not closed. Three floorplans and both routers
were tried, each for a cause read from the run before it, and none gave a
routed result. The best routed result is that of the main path without
the estimator and trace capture, which meets every clock on all four
seeds with the quadrant floorplan (../2026-12-20-floorplan).

Not tried, each for a reason: a region for the estimator and for the
trace capture (both read every branch, so any region away from the centre
lengthens 32 or more buses), a flat netlist (it did not route in 90
minutes on the main path alone, ../2026-12-20-first-full), and lower
utilization by moving trace capture out of the build (it is part of the
release).

## 4. Not checked

Hold on the complete design, the clock-gate enable bounds and the
cross-domain table on a routed netlist (`make signoff-routed` needs a
routed run), the bitstream, and a routed figure for any clock of the
complete design.
