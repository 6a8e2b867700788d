<!-- ------------------------------------------------------------------------
     2026-12-22-release-18a26de.md : make release from a clean clone
     ------------------------------------------------------------------------ -->

# make release from a clean clone of commit 18a26de

`make release` ran once from a fresh clone of commit 18a26de, with an
empty build folder and an empty HOME, started at 21:58 UTC:

    git clone /work/main /var/cache/alavus-rel2
    cd /var/cache/alavus-rel2
    env -i HOME=<empty folder> PATH=$PATH bash -c 'time make release'

The run installed its tools through `.ci/install release`, ran `make test`,
then the routing lane beside three simulation lanes. The machine had no
other job apart from a two-minute routed sign-off of an earlier run near
the start. The whole release took 4,057 s (67.6 minutes). The netlist it placed has sha1
ccbc8f1c7510 (clock enable edit and per-branch copies applied), rtl/core
digest 37842e04da00.

## 1. Outcome of every target

Every target ran to its end. All passed except signoff-lms-slice, the
known miss of the silicon clock structure described below.

| lane | target | exit | wall time | figure |
|---|---|---|---|---|
| first | test | 0 | 438 s | every check passed, 46 of 46 top-level tests, 16 of 16 mutants caught |
| routing | pnr-seeds | 0 | 2,218 s | four seeds routed, every clock met on each; "committed seed met, 3 of 3 others met" |
| routing | bit | 0 | 6 s | seed 5's routed result reused, configuration packed (2,168,797 bytes) |
| routing | bit-seeds | 0 | 8 s | seeds 5, 1, 3 and 4 packed (2,168,797 bytes each) |
| routing | signoff-seeds | 0 | 364 s | hold, clock bounds and crossing check pass on every seed |
| routing | signoff-lms-slice | 2 | 33 s | LMS slice with the DCC clock of the silicon RTL: 153 of 2,849 core-to-lms endpoints miss the hold bound by up to 0.402 ns with the assumed DCC figures |
| simulation A | model-figures | 0 | 1,438 s | every model record written again with its figures unchanged |
| simulation B | netlist-smoke | 0 | 1,330 s | smoke and smoke-units on the placed netlist, 0 mismatching words |
| simulation B | icarus-4state | 0 | 31 s | 4,096 core cycles without an unknown control output |
| simulation B | model | 0 | 95 s | credit and relock model, no error in 23,163,654 states |
| simulation C | tb-long | 0 | 2,968 s | scenario_long, r3_long and trace_long pass |
| simulation C | coverage | 0 | 385 s | 97.1 % RTL line coverage (3,993 of 4,113 lines, 46 tests) |
| simulation C | tb-gaps | 0 | 266 s | 6 of 6 tests |

Lines from the logs:

    tb: 46 of 46 tests passed
    pnr-seeds: committed seed met, 3 of 3 others met
    PASS scenario_long (130 s): PASS: 16330 residual lines, 0 mismatching words
    PASS r3_long (235 s): PASS: 15934 residual lines, 0 mismatching words
    PASS trace_long (2951 s): PASS: 401008 residual lines, 0 mismatching words
    coverage: PASS: RTL line coverage 97.1% (3993 of 4113 lines, 46 tests), target 90%
    formal: credit_relock_v0: pass, 23163654 states, 150585192 rules fired in 93s. (wall 93 s)
    icarus-4state: PASS, 4096 core cycles without an unknown output
    tb: latency checked 1088 1076 1024 1088, commands applied 29 (late 0), present run 18612
    clock_bounds: FAIL: clk_core -> clk_lms

## 2. Routed seeds

Packed: 61,433 TRELLIS_COMB (73 %), 53,756 TRELLIS_FF, 104 DP16KD, 102
MULT18X18D, 9 DCCA, 116 I/O. Routed Fmax in MHz, every clock met on every
seed with no allow-fail option, and nextpnr's hold analysis reports no
violation on any seed.

| clock | target | seed 5 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 54.46 | 50.84 | 51.72 | 49.89 |
| RX group 0 (TXA) | 138.27 | 180.31 | 173.58 | 189.57 | 176.68 |
| RX group 1 (TXB) | 138.27 | 187.34 | 177.37 | 187.97 | 171.70 |
| RX group 2 (RX) | 138.27 | 171.91 | 170.07 | 170.94 | 175.22 |
| OUT | 138.27 | 194.48 | 195.31 | 218.15 | 208.64 |
| usb | 60.00 | 129.03 | 129.89 | 133.98 | 128.50 |
| SDRAM shifted | 122.88 | 168.89 | 178.25 | 182.25 | 179.34 |
| placement, s | | 353 | 249 | 315 | 235 |
| routing, s | | 1,690 | 1,315 | 1,260 | 1,240 |

Seed 5's configuration is equal byte for byte to that of run e of
../pnr/2026-12-22-wide-boxes/record.md, made from the same netlist and
floorplan. The core clock's critical path on seed 5 is the stager's
command queue read into its pending table (18.36 ns, EBR to EBR). On
seeds 1, 3 and 4 it starts at the sample index and runs through one
branch control into the LMS scheduler (19.67, 19.34 and 20.04 ns, 13.9 to
14.8 ns of routing), so seed 4 keeps only 0.74 MHz of margin:

    seed 4 core path 20.04 ns (logic 5.29, routing 14.76) from core.datapath_index_TRELLIS_FF_Q_22

## 3. Crossings

The crossing check passes on every seed with no unlisted path. The worst
routed figure of each row over the four seeds is in the specification's
Crossings section; the smallest slack of a bounded row is 5.106 ns (OUT
held fields, seed 5) and the longest listed reset assertion 9.289 ns
(a link domain reset, seed 4). Every DCC net is routed, and all four seeds
use the same global networks (specification, Clocks).

The smallest slack of each row on each seed, in ns, from each seed's
crossings.txt of `make signoff-seeds` (rows as numbered there and in the
specification's crossing table). A row of reset assertions has no bound
and gives its longest delay; row 17 gives the slack of the lms request
synchronizer, and the longest of its reset assertions is 7.744 to 9.289 ns
a seed.

| row | seed 5 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|
| 1 | 5.595 | 5.628 | 5.670 | 5.593 |
| 2 | 18.727 | 18.961 | 18.976 | 18.940 |
| 3 | 19.033 | 19.218 | 19.029 | 18.919 |
| 4 | 5.106 | 5.281 | 5.165 | 5.183 |
| 5 | 5.669 | 5.600 | 5.873 | 5.645 |
| 6 | 18.392 | 18.421 | 18.096 | 18.280 |
| 7 | 15.357 | 15.690 | 15.330 | 15.538 |
| 8 | 14.312 | 14.483 | 14.791 | 14.748 |
| 9 | 6.374 | 6.366 | 6.459 | 6.352 |
| 10 | 6.458 | 6.341 | 6.408 | 6.539 |
| 11 | 18.903 | 19.232 | 19.139 | 19.029 |
| 12 | 6.915 | 6.780 | 6.682 | 6.997 |
| 13 | 15.551 | 15.193 | 15.494 | 15.351 |
| 14 | 6.560 | 6.377 | 6.663 | 6.731 |
| 15 | listed, 2.692 | listed, 3.335 | listed, 2.440 | listed, 2.630 |
| 16 | 5.207 | 5.642 | 5.440 | 5.356 |
| 17 | 18.734 | 19.016 | 18.731 | 19.180 |
| 18 | listed, 4.484 | listed, 4.072 | listed, 4.652 | listed, 3.856 |

## 4. What failed and what follows

signoff-lms-slice times a slice of the LMS with the silicon RTL's clock
structure, in which the LMS clock is a DCC copy of the core clock. With an
assumed DCC delay its core-to-lms hold bound misses, as in every earlier
run of it (runs/signoff/README.md). The flow does not place that
structure, because the clock enable edit clocks the LMS from the core
clock, and the README lists the miss as a known issue. The target stays
in the release so that the miss stays visible.

## 5. Unchecked

The routed runs were not timed at more than one corner (nextpnr has one).
The model figures were regenerated, not compared against a second model.
No board exists, so nothing was run on hardware.
