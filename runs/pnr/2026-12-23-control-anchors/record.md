# Release 2, each branch control anchored in its quarter of the control box

| item | value |
|---|---|
| command | nextpnr-ecp5 0.11.1 with the flow's flags (`--placer static --router router1`, floorplan and global order scripts), one run per anchor set and seed, eight side by side; one set of four runs with `--placer heap` |
| netlist | make synth of da759c1 (the release 2 netlist, sha1 9325658f6342), unchanged by this change |
| rtl/core digest | 20ffb79cb412 |
| change | `scripts/floorplan.py` binds each branch control's copies of broadcast flip-flops (`replica$c<n>$`, 65 or 66 a control) weakly on FF0 sites, one to a slice, nearest a point of its quarter before placement; the quarters and every other region are those of da759c1 |

## Cause

With the quarters of da759c1 seeds 3 and 5 found no legal placement
(runs/pnr/2026-12-23-control-boxes). nextpnr's static placer spreads
every cell with only its wirelength and the die's density, not its
region, and its strict legaliser then searches for a site inside the
cell's region at random around the spread position, ripping up other
cells once its search radius passes the rip-up radius. Where the spread
puts a control on the wrong side of the box, the rip-ups exceed the
legaliser's budget of eight passes per cell. Which side it takes depends
on the seed. The static placer does hold cells that are bound before it
starts (it marks them fixed and spreads around them), so binding a few
cells of each control in its quarter draws the control there during the
spread. The copies of the broadcast flip-flops suit this: each drives
only its own control's loads, they are the start of the control's
critical paths, and a weak binding lets the annealer that follows the
legaliser move them again.

## Runs

| anchor set | anchor points (column, row) of controls 0 to 3 | seeds 1 / 3 / 4 / 5 |
|---|---|---|
| none, `--placer heap` | | no legal placement on all four (`Unable to find legal placement for cell ... of type 'TRELLIS_COMB'`, about 5 minutes each) |
| inner, every copy | (56, 41), (56, 52), (69, 41), (69, 52) | legalised on all four, then every run stopped in the annealer: `Assertion failure: slot == nullptr (ecp5/arch.h:585)` |
| centre, every copy | (52, 37), (52, 56), (73, 37), (73, 56) | as inner, the same assertion on all four |
| inner, copies fed by M only | as above | seeds 1, 3 and 4 still in the legaliser after 29 minutes, stopped; seed 5 routed, every clock met (core 55.43 MHz) |
| **centre, copies fed by M only** | as above | **routed on all four, every clock met** |

The assertion is the ECP5 arch's check that a site is free when a cell is
bound to it. Three copies (`datapath_tick` and two of
`cmd_valid_LUT4_D_5_Z`) have their data input driven by a LUT and may be
packed with it; nextpnr places such a pair as one, so a copy bound alone
kept its first site claimed while the pair was placed elsewhere, and the
annealer later bound another cell there. The committed floorplan leaves
copies with a LUT on DI free (266 copies, 263 anchored).

The inner points lie 6 tiles from the box centre, where the four
controls' anchors meet the scheduler and the stager, which are free in
the whole box: the legaliser found the quarters there without room near
the spread positions and went on ripping up. The quarter centres leave
each control room on every side.

## Routed results of the committed floorplan (centre)

| clock | target | release 1.0 (18a26de) s5 / s1 / s3 / s4 | da759c1 quarters s1 / s3 / s4 / s5 | anchored s1 / s3 / s4 / s5 |
|---|---|---|---|---|
| clk_core | 49.15 | 54.46 / 50.84 / 51.72 / 49.89 | 53.44 / none / 52.20 / none | 53.39 / 55.11 / 55.00 / 55.47 |
| TXA (rx_group[0]) | 138.27 | every seed at least 170.07 | 163.29 / none / 169.49 / none | 170.27 / 167.95 / 174.22 / 179.86 |
| TXB (rx_group[1]) | 138.27 | | 192.38 / none / 176.62 / none | 183.96 / 174.70 / 187.90 / 191.72 |
| RX (rx_group[2]) | 138.27 | | 176.68 / none / 171.82 / none | 191.09 / 190.08 / 175.38 / 189.83 |
| OUT | 138.27 | at most 218.15 | 224.47 / none / 187.20 / none | 221.83 / 214.13 / 179.37 / 203.79 |
| usb | 60.00 | | 141.34 / none / 145.10 / none | 148.37 / 139.00 / 152.63 / 160.33 |
| SDRAM shifted | 122.88 | | 178.48 / none / 181.59 / none | 184.81 / 180.60 / 176.43 / 174.49 |
| router time, s | | 1,240 to 1,690 | 2,414 / none / 1,776 / none | 2,333 / 1,396 / 2,328 / 1,654 |
| wall time, s (eight runs side by side) | | | | 2,823 / 1,945 / 2,985 / 2,187 |

Release 1.0 figures are from its README section (only the range is given
there for the link clocks); the da759c1 figures from
runs/pnr/2026-12-23-control-boxes. The placer's estimate of the core
clock before routing was 50.69, 51.16, 52.49 and 50.22 MHz. Peak memory
was 2.55 GB a run. Device use is that of the release 2 netlist: 64,345
LUT4, 55,088 flip-flops, 117 EBR, 102 MULT18X18D.

The core critical path of seed 1 (18.73 ns) starts at branch 2's
estimator command flop in its quarter and ends in the LMS scheduler:

    est_command (branch 2)          (70,44)
    routing 1.12 ns + 0.80 ns       (70,44) -> (70,38) -> (74,43)
    est_result_delay, delay_now     (74,43) -> (76,44)
    routing 1.13 ns bypass compare  (76,44) -> (78,39)
    routing 1.78 ns                 (77,43) -> (55,55)   into the scheduler
    routing 1.35 ns c_now           (58,55) -> (57,39)

The longest hops are still the step from a control's quarter into the
scheduler's decision logic (1.78 ns) and the scheduler's own spread
(1.35 ns); both are in the free part of the control box. Placement of
seed 1: placement_s1.png.

Placement checksums after the annealer: seed 1 0x758c1eb3, seed 3
0xcbab2d12, seed 4 0xfae80ee4, seed 5 0x6c046f02. The trial's floorplan
differs from the committed one only in comments, the order of the anchor
sets and the check of the set's name; the release run of 32b58ea
placed the same four checksums (runs/release/2026-12-23-release-32b58ea.md).

## Decision

The centre anchors are committed (`ALAVUS_ANCHORS` defaults to
`centre`; `inner` and `none` stay for trials), the committed seed stays
1, and the seeds of pnr-seeds stay 1, 3, 4 and 5. Hold, the DCC checks
and the crossing check were not run on the trial outputs; the release run
of 32b58ea, which placed the same results, passed them on every seed
(runs/release/2026-12-23-release-32b58ea.md).

The floorplan stops the run when a control's copies cannot all be bound
or the anchor set is unknown; with `ALAVUS_ANCHORS=bogus` nextpnr
exited 1 after `floorplan: unknown anchor set bogus`.
