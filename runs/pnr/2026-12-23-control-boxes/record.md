# Release 2, a box and a copy of the sample index per branch control

| item | value |
|---|---|
| command | nextpnr-ecp5 with the flow's flags (`--placer static --router router1`, floorplan and global order scripts), one run per layout and seed, twelve and then four side by side |
| netlist | make synth of main 12eea11 (alavus_unreplicated.json), replication edit of commit ee4d90a: 590 copies, 6,158 loads moved, 60 originals deleted |
| rtl/core digest | 20ffb79cb412 |
| change | each branch control's cells (named after the control, or flip-flops and carry chains from pim_br_ctrl.sv named after the branch) and its own copies of broadcast flip-flops (`replica$c<n>$`) held in a box of their own; the scheduler, stager, register file and sample index free in the whole control box (42 to 83, 28 to 65) |

## Cause

In the release run of 0cd22ca the core clock met only on seed 5. The
trial with a hub box (runs/pnr/2026-12-23-release2-hub) showed that one
control's cells lay on both sides of the control box: branch 2's command
compare at column 42, its delay select and bypass compare at columns 80
to 83, and the path from the sample index started with a 1.5 to 2.6 ns
hop from the one original of the index to a compare chain at the box edge.

## Layouts tried

| layout | control boxes (columns, rows) | seeds 5 / 1 / 3 / 4 |
|---|---|---|
| inner | 13 by 13 tiles each, a 2 by 2 block at the box centre (50 to 75, 34 to 59) | no legal placement on all four |
| outer_hub | 14 by 14 tiles at the box corners, hub box 51 to 74, 35 to 58 for the scheduler, stager, sample index and `u_lms.u_pos` | no legal placement on all four |
| quarters | the quarter of the control box on the side of the branch quadrant | **no legal placement** / met / **no legal placement** / met |
| quarters_wide | quarters widened by 4 tiles outward into the branch quadrants | seed 3 no legal placement after 50 minutes; seeds 5, 1 and 4 stopped after 50 minutes still in the legaliser |

Every failure is the strict legaliser's:

    Info: overlap: COMB=10.7%, FF=10.1%, RAM=0.0%, MUL=0.0%
    Info: Strict legalising 81509 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

nextpnr 0.11.1's static placer spreads every cell without its region
(the analytic steps only clamp to the die), and the legaliser then looks
for a site in the cell's region at random around the spread position,
ripping up other cells once its radius grows. A box that the spread does
not agree with sends many cells far from their region, and the rip-ups
exceed the legaliser's budget of eight passes per cell. Larger boxes did
not help (quarters_wide), so the failure follows from where the spread
puts each control, which depends on the seed.

## Routed results of the quarters layout

| clock | target | release 0cd22ca s5 / s1 / s3 / s4 | quarters s1 / s4 |
|---|---|---|---|
| clk_core | 49.15 | 50.02 / 48.87 / 45.55 / 47.83 | 53.44 / 52.20 |
| TXA | 138.27 | 168.41 / 188.01 / 172.80 / 172.98 | 163.29 / 169.49 |
| TXB | 138.27 | 169.32 / 172.44 / 159.08 / 182.48 | 192.38 / 176.62 |
| RX | 138.27 | 170.77 / 147.82 / 169.38 / 175.65 | 176.68 / 171.82 |
| OUT | 138.27 | 203.67 / 222.42 / 196.39 / 207.30 | 224.47 / 187.20 |
| usb | 60.00 | 125.83 / 139.68 / 124.86 / 132.89 | 141.34 / 145.10 |
| SDRAM shifted | 122.88 | 180.15 / 187.62 / 189.25 / 183.72 | 178.48 / 181.59 |
| routing time, s | | 2,947 / 3,179 / 2,821 / 2,425 | 2,414 / 1,776 |

The placer's estimate of the core clock before routing was 49.87 and
49.09 MHz against 37.41 to 42.83 MHz in the release run. The core
critical path of seed 1 (18.71 ns) now starts at branch 2's own copy of
the sample index beside its compare chain:

    replica$c2$core.datapath_index_TRELLIS_FF_Q_12   (65,43)
    routing 0.98 ns to the command compare           (66,42)
    routing 0.87 ns cmd_valid                        (70,42) -> (72,43)
    routing 1.35 ns delay_now[10]                    (75,44) -> (75,32)
    routing 1.77 ns lms_block_ok[2]                  (71,42) -> (54,53)   into the scheduler
    routing 0.61 ns u_lms_sched.c_now                (48,53) -> (47,41)

The longest hops left are inside branch 2's quarter (delay select to
bypass compare, 12 rows) and from the quarter into the scheduler's
decision logic at the opposite quarter (1.77 ns).

The placement checksum of seed 1 with the committed floorplan
(`scripts/floorplan.py` of ee4d90a, no layout switch) equals that of the
trial (0x28968401), so the release run places the same result.

## Decision

The quarters layout is kept with seed 1 as the committed seed, the seeds
of pnr-seeds still being 1, 3, 4 and 5. Seeds 3 and 5 have no placement
with it; that is a listed miss of the release, not a pass. The crossing
check and the hold check could not be run on the trial results; the
release run of the commit that holds this change runs them. No file under
rtl/core changed. Picture: placement_s1.png (seed 1).
