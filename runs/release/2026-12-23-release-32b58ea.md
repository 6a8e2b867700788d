<!-- ------------------------------------------------------------------------
     2026-12-23-release-32b58ea.md : release 2, make release from a clean clone
     ------------------------------------------------------------------------ -->

# Release 2: make release from a clean clone of commit 32b58ea

`make release` ran once from a fresh clone of commit 32b58ea, with an
empty build folder and an empty HOME, on a machine with no other job for
all but the first eight minutes (a `make synth-units` of the same
netlist ran beside the release's `make test`):

    git clone /work/main /var/cache/alavus-rel5
    env -i HOME=<empty folder> PATH=$PATH bash -c 'time make release'

Commit 32b58ea is release 2 as released from da759c1
(runs/release/2026-12-23-release-da759c1.md) with two changes, neither in
the netlist: the crossing table rule of bfa39d2, and the floorplan's
anchors, which bind each branch control's copies of broadcast flip-flops
around the centre of its quarter of the control box before placement
(runs/pnr/2026-12-23-control-anchors).

| item | value |
|---|---|
| commit | 32b58ea |
| rtl/core digest | 20ffb79cb412 |
| netlist sha1 (after the flow's edits) | 9325658f6342, the same as da759c1; replication 590 copies, 6,158 loads moved, 60 originals deleted |
| packed (seed 1) | 64,345 TRELLIS_COMB (76 %), 55,088 TRELLIS_FF, 117 DP16KD, 102 MULT18X18D, 9 DCCA |
| wall time | 4,504 s (75.1 minutes) |

## 1. Targets

The summary the release wrote (build/release/summary.txt):

| target | exit | seconds | figure |
|---|---|---|---|
| test | 0 | 477 | every check passed; 53 of 53 top-level tests, 16 of 16 mutants caught (2 shown equivalent) |
| pnr-seeds | 0 | 3,523 | every clock met on the committed seed 1 and on seeds 3, 4 and 5, no allow-fail option (section 2) |
| bit | 0 | 6 | seed 1 packed from the routed result of pnr-seeds, 2,198,931 bytes |
| bit-seeds | 0 | 8 | seeds 1, 3, 4 and 5 packed, 2,198,931 bytes each |
| signoff-seeds | 0 | 399 | every seed: no hold violation with the analysis shown to run, clock bounds and global networks passed, crossing check passed (section 3) |
| signoff-lms-slice | 2 | 33 | the known miss of the silicon DCC structure: 153 hold endpoints, worst -0.402 ns with the assumed DCC figures |
| model-figures | 0 | 3,211 | every record written again, equal to the committed records but for the commit line |
| netlist-smoke | 0 | 1,676 | smoke, smoke-units and smoke-relock on the placed netlist, 0 mismatching words; 1 RX error, 4 relocks within D + 167, each in D + 132 |
| icarus-4state | 0 | 34 | 4,096 core cycles without an unknown control output |
| model | 0 | 119 | Murphi: no error in 23,163,654 states |
| tb-long | 0 | 3,341 | scenario_long, r3_long and trace_long with 0 mismatching words; trace_long ten streams at 1.9662 Gb/s over 64.139 ms, trace FIFO at most 261 of 512 entries |
| coverage | 0 | 426 | 97.2 % of RTL lines (4,125 of 4,244, 53 tests) |
| tb-gaps | 0 | 260 | 6 of 6 directed tests |

## 2. Place and route

Routed Fmax in MHz; every seed meets every clock, hold included, with no
allow-fail option (`pnr-seeds: committed seed met, 3 of 3 others met`).

| clock | target | seed 1 (committed) | seed 3 | seed 4 | seed 5 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 53.39 | 55.11 | 55.00 | 55.47 |
| TXA (rx_group[0]) | 138.27 | 170.27 | 167.95 | 174.22 | 179.86 |
| TXB (rx_group[1]) | 138.27 | 183.96 | 174.70 | 187.90 | 191.72 |
| RX (rx_group[2]) | 138.27 | 191.09 | 190.08 | 175.38 | 189.83 |
| OUT | 138.27 | 221.83 | 214.13 | 179.37 | 203.79 |
| usb | 60.00 | 148.37 | 139.00 | 152.63 | 160.33 |
| SDRAM shifted | 122.88 | 184.81 | 180.60 | 176.43 | 174.49 |
| router time, s | | 2,924 | 1,824 | 2,865 | 2,103 |

The placement checksums (0x758c1eb3, 0xcbab2d12, 0xfae80ee4, 0x6c046f02)
and every Fmax equal those of the trial runs on the same netlist
(runs/pnr/2026-12-23-control-anchors), whose record gives the core
critical path of seed 1 (18.73 ns, branch 2's estimator command through
its delay select and bypass compare into the LMS scheduler) and the
placement picture. The routers took longer here than in the trial
(2,333, 1,396, 2,328, 1,654 s) beside the simulation lanes.

Core clock against the earlier runs (MHz):

| run | floorplan | s1 / s3 / s4 / s5 |
|---|---|---|
| release 1.0, 18a26de (release 1 sizes) | release 1.0 | 50.84 / 51.72 / 49.89 / 54.46 |
| runs/pnr/2026-12-23-release2-first | release 1.0 | 48.84 / 51.52 / 51.23 / 49.63 |
| release run of 0cd22ca | controls' chains in the control box | 48.87 / 45.55 / 47.83 / 50.02 |
| release run of da759c1 | a quarter of the control box per control | 53.44 / no placement / 52.20 / no placement |
| this release | the quarters, each control anchored | 53.39 / 55.11 / 55.00 / 55.47 |

## 3. Crossing check

On every seed each routed crossing maps to one row of the
specification's table and meets its bound; 2,445 crossing endpoints,
nextpnr's arrival exceeding the check's by 0.000 ns at most on the 434 it
times. The smallest slack is on row 4's OUT held fields: 5.364 ns (seed
1), 5.391 (seed 3), 5.396 (seed 4) and 5.332 (seed 5), against 5.167 and
5.434 ns on seeds 1 and 4 of da759c1. The planted cases of the check
(an unlisted crossing, cells placed far apart) failed as they must in the
same target.

## 4. Model figures

Every record of runs/model was written again by the release and differs
from the committed record only in its commit line (15 records), so the
committed records stand: the specification rows meet 25 dB over the
span and in every window (smallest worst window 29.8 dB im3, 35.1 dB im5,
31.7 dB im3im5), fixed point within 0.13 dB of floating point; im3
branch 0 at four times the drift stays at 24.5 dB, and the path change
misses 20 dB on the seeds listed in runs/model/path_change.md.

## 5. Not run or not met

- signoff-lms-slice, the known miss of the silicon clock structure
  (README known issue 4); the flow places the clock enable edit instead.
- `make synth-units` is not part of the release; it ran beside it on the
  same netlist (specification, Resources, Pins and Banks).
- The release's `make test` shared the machine with that synthesis for
  its 477 s.
