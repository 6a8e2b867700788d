<!-- ------------------------------------------------------------------------
     2026-12-23-release-da759c1.md : release 2, make release from a clean clone
     ------------------------------------------------------------------------ -->

# Release 2: make release from a clean clone of commit da759c1

`make release` ran once from a fresh clone of commit da759c1, with an
empty build folder and an empty HOME, on a machine with no other job:

    git clone /work/main /var/cache/alavus-rel4
    env -i HOME=<empty folder> PATH=$PATH bash -c 'time make release'

Commit da759c1 holds release 2 (DEPTH 1,127, W 282), the estimator's
joint fit of the estimator work, the four-state fix of 7a50d81, the
crossing rule of e0661d3 and the floorplan of ee4d90a: each branch control
in its own quarter of the control box with its own copies of the sample
index and the staged command index (runs/pnr/2026-12-23-control-boxes).

| item | value |
|---|---|
| commit | da759c1 |
| rtl/core digest | 20ffb79cb412 |
| netlist sha1 (after the flow's edits) | 9325658f6342; replication 590 copies, 6,158 loads moved, 60 originals deleted |
| packed (seed 1) | 64,345 TRELLIS_COMB (76 %), 55,088 TRELLIS_FF, 117 DP16KD, 102 MULT18X18D, 284 TRELLIS_RAMW, 9 DCCA |
| wall time | 4,446 s (74.1 minutes) |

## 1. Targets

The summary the release wrote (build/release/summary.txt):

| target | exit | seconds | figure |
|---|---|---|---|
| test | 0 | 467 | every check passed; 53 of 53 top-level tests, 16 of 16 mutants caught (2 shown equivalent) |
| pnr-seeds | 0 | 3,587 | committed seed 1 and seed 4 met every clock; seeds 3 and 5 found no legal placement (section 2) |
| bit | 0 | 7 | seed 1 packed from the routed result of pnr-seeds, 2,198,931 bytes |
| bit-seeds | 2 | 4 | seeds 1 and 4 packed; seeds 3 and 5 have no configuration |
| signoff-seeds | 2 | 220 | seeds 1 and 4: no hold violation with the analysis shown to run, clock bounds passed, crossing check failed on two paths matched by two rules (section 3); seeds 3 and 5 have no routed result |
| signoff-lms-slice | 2 | 30 | the known miss of the silicon DCC structure: 153 of 2,849 endpoints, hold -0.402 ns with the assumed DCC figures |
| model-figures | 0 | 3,271 | every record written again, equal to the committed records but for the commit line (section 4) |
| netlist-smoke | 0 | 1,541 | smoke, smoke-units and smoke-relock on the placed netlist, 0 mismatching words; the RX relock: 1 RX error, 4 relocks within D + 167, each in D + 132 |
| icarus-4state | 0 | 32 | 4,096 core cycles without an unknown control output |
| model | 0 | 123 | Murphi: no error in 23,163,654 states |
| tb-long | 0 | 3,299 | scenario_long, r3_long and trace_long with 0 mismatching words; trace_long ten streams at 1.9662 Gb/s over 64.139 ms, trace FIFO at most 261 of 512 entries |
| coverage | 0 | 426 | 97.2 % of RTL lines (4,125 of 4,244, 53 tests) |
| tb-gaps | 0 | 254 | 6 of 6 directed tests |

## 2. Place and route

Routed Fmax in MHz. The committed seed 1 and seed 4 meet every clock,
hold included, with no allow-fail option. Seeds 3 and 5 stopped in
nextpnr's strict legaliser, and nextpnr exited with status 125 (the same
status as in the trial runs, which had no timeout wrapper):

    Info: Strict legalising 81509 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

| clock | target | seed 1 | seed 4 | seed 3 | seed 5 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 53.44 | 52.20 | no placement | no placement |
| TXA | 138.27 | 163.29 | 169.49 | | |
| TXB | 138.27 | 192.38 | 176.62 | | |
| RX | 138.27 | 176.68 | 171.82 | | |
| OUT | 138.27 | 224.47 | 187.20 | | |
| usb | 60.00 | 141.34 | 145.10 | | |
| SDRAM shifted | 122.88 | 178.48 | 181.59 | | |
| routing time, s | | 2,976 | 2,286 | | |

Each routed result has the checksum of the trial run on the same netlist
(0x0274d191 and 0xe7b3390d), where seeds 1 and 4 routed in 2,414 and
1,776 s with no other job; the release ran them beside its simulation
lanes. The placement of seed 1 is
runs/pnr/2026-12-23-control-boxes/placement_s1.png (the same placement).

Against the earlier runs at release 2 sizes (core clock, MHz):

| run | floorplan | s5 / s1 / s3 / s4 |
|---|---|---|
| runs/pnr/2026-12-23-release2-first | release 1.0 | 49.63 / 48.84 / 51.52 / 51.23 |
| runs/pnr/2026-12-23-release2-estimator | EBR row 22 added | 47.89 / 47.67 / 51.35 / 47.98 |
| release run of 0cd22ca | controls' chains in the control box | 50.02 / 48.87 / 45.55 / 47.83 |
| runs/pnr/2026-12-23-release2-hub | hub box at the box centre (trial) | 48.27 / 47.33 / 46.50 / 50.97 |
| this release | a quarter of the control box per control, copies per control | no placement / 53.44 / no placement / 52.20 |

Release 1.0 (commit 18a26de) met 54.46 / 50.84 / 51.72 / 49.89.

## 3. Crossing check

On seeds 1 and 4 every routed crossing maps to a row of the
specification's table and meets its bound (smallest slack 5.167 ns on
seed 1 and 5.434 ns on seed 4, row 16's OUT held fields). The check
failed on both seeds because two paths matched two rules:

    links.out_port.phy_stop -> links.out_port.phy.data_sync.STOP: rules 38, 39
    links.out_port.phy_stop -> links.out_port.phy.clock_sync.STOP: rules 38, 39
    crossing_check: FAIL: rule 39 of row 18 (links.out_port.phy.*_sync) matches no path
    crossing_check: FAIL: 2 paths match more than one rule

In this netlist synthesis kept the OUT port's stop flop apart from the PHY
start sequence's busy flag, so the rule by name (38) found it again
beside the rule by always block that e0661d3 added for the merged flop of
0cd22ca (39). Commit bfa39d2 replaces both with one rule of row 18 that
finds every port's stop by its always block and its ECLKSYNCB sink. With
it `make signoff-seeds`, run again in the same clone on bfa39d2 after the
release, passes every check on seeds 1 and 4 (hold, clock bounds, global
networks, crossings) and fails on seeds 3 and 5 for want of a routed
result; crossing_check.py with the new table also passes on the routed
graphs of the four seeds of the release run of 0cd22ca.

## 4. Model figures

Every record of runs/model was written again by the release and differs
from the committed record only in its commit line, so the committed
records stand: the specification rows meet 25 dB over the span and in
every window (smallest worst window 29.8 dB im3, 35.1 dB im5, 31.7 dB
im3im5), fixed point within 0.13 dB of floating point; im3 branch 0 at
four times the drift stays at 24.5 dB, and the path change misses 20 dB on
the seeds listed in runs/model/path_change.md.

## 5. Not run or not met

- Seeds 3 and 5 have no placement, so bit-seeds and signoff-seeds fail on
  them; the requirement of the committed seed and at least one other is
  met by seeds 1 and 4.
- The crossing check of the release itself failed (section 3); it passes
  with the table of bfa39d2, which the release did not run.
- signoff-lms-slice, the known miss of the silicon clock structure.
- `make synth-units` is not part of the release, so the per-unit
  resource table stays at commit 20e436b.
