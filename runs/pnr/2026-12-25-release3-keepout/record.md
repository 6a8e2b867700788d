<!-- ----------------------------------------------------------------------
     record.md : release 3, router2 overuse, control keep-out, new seeds
     ---------------------------------------------------------------------- -->

# Release 3: Where the Overuse Stays, a Control Keep-Out, and the Seeds of the Idle Status Mend

| item | value |
|---|---|
| netlists | c13fc777 (synthesis inputs of b8dde20 to 41f724d) for section 1; 470e520d (make synth of 1bdd81f, the idle status mend, unchanged by e6b9691) for sections 2 and 3: 67,170 LUT4, 58,102 flip-flops, 120 EBR, 102 MULT18X18D before packing (c13fc777: 67,191 LUT4) |
| flags | the flow's (`--placer static --router router1`, control floorplan, `ALAVUS_RESETS=groups`, scripts/global_order.py) unless a row says otherwise |
| machine | 15 cores; four nextpnr runs with release simulations and a synthesis beside them |

## 1. router2 overuse on placement I

Placement I of runs/pnr/2026-12-25-release3-resets (seed 5, reset boxes
at the groups) was routed with router2 and its heatmaps (`--router2-heatmap`,
four threads; the router setting of the written placement was changed to
router2, which `--router` alone does not override). Overused wires per
iteration:

| iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|
| overused wires | 119,809 | 80,259 | 60,690 | 51,642 | 48,720 | 48,431 | 50,035 |

The run was stopped after iteration 7. scripts/congestion_map.py sums the
overuse by floorplan region (regions overlap, so the shares add up to
more than 100 %):

| region | tiles | iteration 2 | iteration 4 | iteration 6 |
|---|---|---|---|---|
| shared box (holds the control box) | 3,465 | 42.6 % | 55.3 % | 63.3 % |
| control box | 1,596 | 23.5 % | 32.7 % | 38.0 % |
| trace box | 792 | 4.0 % | 2.2 % | 1.0 % |
| branch quadrants | 2,914 each | 22.5 to 27.6 % | 19.8 to 31.2 % | 18.5 to 33.2 % |

The overuse that router2 cannot clear sits in the lower half of the
control box and the columns to its right (router2_overuse_it6.png, columns
about 57 to 90, rows 50 to 62). By net at iteration 6: branch datapaths
45.8 %, other core nets 14.3 %, trace capture and its source words 12.6 %,
the estimator 8.4 %, the link ports 8.2 % and the LMS 8.0 %. The single
nets with the most overuse are four trace capture enables (211 to 259
wires each), the LMS phase enable and bank (228 to 249) and the slot
phase.

The placement puts 20,900 TRELLIS_COMB in the shared box, 10,146 of them
in the control box. Besides the shared units and branch controls these
are 6,831 cells of the branch datapaths (3,108 in the control box), 885 of
trace capture and 805 of the link groups, which no box holds.

## 2. Keep-out of the control box

`ALAVUS_KEEPOUT=control` (scripts/floorplan.py) holds every logic cell
that no box claims on the sites outside the control box, so that the
control box keeps only its own cells and those of the shared units.

| seed | cells held outside | outcome |
|---|---|---|
| 1 | 104,214 | strict legaliser entered at 04:14 with no further line, stopped after 28 minutes |
| 5 | 104,214 | the same |

The trial on the c13fc777 netlist (seed 1, 104,984 cells held) reached the
strict legaliser at the same point before its 600 s limit. The keep-out
asks the legaliser to move about 3,100 cells out of the box that the
analytical placer put there, with the rest of the die at about 90 %, and
like the link boxes of runs/pnr/2026-12-24-release3-seeds it does not
legalise. It stays a trial, off by default.

## 3. The flow on the idle status mend

`make pnr-seeds PNR_SEEDS="1 5"` and `make pnr-seed-3`, `make pnr-seed-4`
on netlist 470e520d. Placed estimates (MHz) and routing:

| clock | target | seed 1 | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 49.74 | 44.73 | 49.40 | |
| OUT | 138.27 | 181.42 | 164.12 | 189.97 | |
| TXA | 138.27 | 141.50 | 131.91 | 139.92 | |
| TXB | 138.27 | 106.26 | 119.56 | 122.38 | |
| RX | 138.27 | 109.13 | 105.43 | 100.01 | |
| clk_sdram_shift | 122.88 | 115.46 | 107.75 | 113.03 | |
| annealer | | 34 iterations, 977 s, wirelength 754,597 | 32 iterations, 1,055 s, 764,190 | 31 iterations, 1,060 s, 738,128 | no line after iteration 10 for 31 minutes, stopped |

Arcs still to route (323,104 to 323,280 in all):

| routing time | seed 1 | seed 3 | seed 4 |
|---|---|---|---|
| about 900 s | 273,186 | 254,295 | 269,299 |
| about 1,800 s | 256,823 | 220,501 | 232,686 |
| about 3,600 s | 234,067 | 192,848 | 195,929 |
| about 5,400 s | 215,886 | 179,820 | |
| about 7,200 s | | 165,337 | |
| about 9,000 s | | 149,488 | |
| last | 207,870 at 6,599 s, stopped | 124,942 at 13,500 s, stopped | 190,961 at 4,240 s, stopped |

Seeds 1 and 4 were stopped to make room for the trials below.

Seed 5 is the fourth seed whose annealer went silent after its tenth
iteration (seeds 1 and 3 in the release attempt of 9c0ae36, seed 4 in
runs/pnr/2026-12-24-release3-seeds). In nextpnr 0.11.1's refinement
annealer the search for a cell's next site loops until it finds a site
that the cell's region allows within the current diameter, so one cell
that no site within that window can take would hold it there. Which cell
does was not found, because the binary has no symbols.

## 4. Fill by block

Synthesis of the link ports and of trace capture on their own with
hierarchy kept (`synth_ecp5 -nowidelut -noflatten`, LUT4 plus two per
CCU2C):

| block | LUTs | of which |
|---|---|---|
| receive link port (each of three) | 3,811 | bit alignment 708, word alignment 701, deframer 283, group control 404, FIFO 53 and 70 DPR16X4; link test 1,622 (eight lane checkers of 99, scan engine 471, requests and status 361) |
| OUT link port | 1,450 | framer 818, group control with the test patterns 565, FIFO 26 and 70 DPR16X4 |
| trace capture and memory test | 6,192 | capture 3,274, memory test 1,807, SDRAM controller 372, readout 328, writer 310, FIFOs 225 |

The four link FIFOs hold their 280 DPR16X4 in 1,120 LUTs and 280 RAMW
slices while 88 EBR are free.

## 5. Receive FIFOs in EBR

The netlist of 4622d0d (BUILD_ID 367d6a7c, 70,883 TRELLIS_COMB, 147
DP16KD) with the flow's flags, seeds 1 and 3 (trial runs L1 and L3):

| | seed 1 | seed 3 |
|---|---|---|
| annealer | 37 iterations, 1,857 s, wirelength 770,005 | 29 iterations, 1,764 s, 771,707 |
| clk_core placed | 45.80 MHz | 45.57 MHz |
| receive groups placed | 102.57 to 112.60 MHz | 121.37 to 127.76 MHz |
| arcs left of 316,272 and 316,742, about 900 s | 259,939 | 256,507 |
| about 1,800 s | 229,387 | 238,876 |
| about 3,600 s | 195,806 | 218,000 |
| last | 170,230 at 7,278 s, stopped | 203,172 at 5,229 s, stopped |

Taking 1,240 TRELLIS_COMB and 210 RAMW slices out does not change the
routing rate: both seeds keep pace with the netlist of section 3.

## 6. Fill trial without the bring-up tests

To see whether the fill alone sets the routing rate, a throwaway copy of
4622d0d had the bodies of link_rx_test, link_test_regs and sdram_test
replaced by idle outputs (fill_trial.patch, applied to that commit; the
delay controls pass straight from training to the PHY). make synth and
make pack gave 60,176 LUT4 and 54,711 flip-flops, packed to 63,303
TRELLIS_COMB (75.7 %) and 144 DP16KD, below release 2's 64,345. The
image cannot run a link or memory test, so this is not a design, only a
measurement.

| run | floorplan | seed | legaliser | annealer | arcs left of 287,544 (routing time) |
|---|---|---|---|---|---|
| S1 | control (default) | 1 | no result after 23 minutes, stopped | | |
| S3 | control | 3 | no result after 23 minutes, stopped | | |
| S5 | control | 5 | no result after 30 minutes, stopped | | |
| S4 | control | 4 | about 1 minute | 728 s, wirelength 733,987 | 230,418 (924 s), 208,780 (1,804 s), 189,859 (2,944 s), stopped |
| Q1 | quadrants (release 2) | 1 | about 1 minute | 974 s, wirelength 583,141 | 171,915 (300 s), 120,706 (602 s), 96,777 (903 s), 83,529 (1,200 s), 69,168 (1,801 s), 54,856 (2,704 s), 52,925 (2,748 s), stopped |
| Q4 | quadrants | 4 | about 1 minute | wirelength 586,120 at iteration 10, then no line for 20 minutes, stopped | |

Q1 placed the core at 50.27 MHz and OUT at 98.41 MHz, the receive groups
at 101.93 to 105.94 MHz.

At release 2's fill but with the branch datapaths free (S4), router1 is
as slow as on the full design. With the branch quadrants of release 2
(Q1) the placement has 21 % less wire and router1 had routed three
times as many arcs after 900 s, though it too slowed, and 52,925 arcs
were left when it was stopped. This points to the free branch datapaths
of the control floorplan as the main cause of the congestion of release
3. The floorplan freed them only because the quadrants did not legalise
at 86 % fill (9c0ae36). The netlist of 4622d0d (84.7 %) with the
quadrants, seed 1 (run R1), stayed in the strict legaliser for 29
minutes, as the quadrants did at 86 %, and was stopped. Q4 is the fifth
seed whose refinement annealer went silent after its tenth iteration.

## 7. Not done

No placement was routed to the end, so release 3 still has no routed
timing, hold, crossing or bitstream result. The next attempt needs the
quadrants back, and with them a fill at which the quadrants legalise.
