<!-- ------------------------------------------------------------------------
     2026-12-23-release-0cd22ca.md : release 2, make release from a clean clone
     ------------------------------------------------------------------------ -->

# Release 2: make release from a clean clone of commit 0cd22ca

`make release` ran once from a fresh clone of commit 0cd22ca, with an
empty build folder and an empty HOME, on a machine with no other job for
the first 73 minutes (`.ci/run` of a later commit ran beside it for the
last 9):

    git clone /work/main /var/cache/alavus-rel3
    env -i HOME=<empty folder> PATH=$PATH bash -c 'time make release'

| item | value |
|---|---|
| commit | 0cd22ca (DEPTH 1,127, W 282) |
| rtl/core digest | 81d72740f4ef |
| netlist sha1 (after the flow's edits) | 2ebe401f9a68 |
| packed (seed 5) | 64,382 TRELLIS_COMB (76 %), 54,822 TRELLIS_FF, 117 DP16KD, 102 MULT18X18D, 284 TRELLIS_RAMW, 9 DCCA, 3 PLL, 4 CLKDIVF |
| wall time | 4,953 s (82.6 minutes) |

## 1. Targets

The summary the release wrote (build/release/summary.txt):

| target | exit | seconds | figure |
|---|---|---|---|
| test | 0 | 518 | every check passed; 53 of 53 top-level tests, 16 of 16 mutants caught (2 shown equivalent) |
| pnr-seeds | 2 | 3,819 | committed seed 5 met every clock, none of seeds 1, 3 and 4 met the core clock (section 2) |
| bit | 0 | 7 | seed 5 packed from the routed result of pnr-seeds, 2,198,931 bytes |
| bit-seeds | 2 | 2 | seed 5 packed; seeds 1, 3 and 4 have no configuration because they missed a clock |
| signoff-seeds | 2 | 568 | every seed: no hold violation with the analysis shown to run, clock bounds passed; the crossing check failed on every seed on 2 paths in no row (section 3) |
| signoff-lms-slice | 2 | 39 | the known miss of the silicon DCC structure: 153 of 2,849 endpoints, hold -0.402 ns with the assumed DCC figures |
| model-figures | 0 | 3,315 | every record written again; the requirements' bars hold (section 4) |
| netlist-smoke | 0 | 1,661 | smoke, smoke-units and smoke-relock on the placed netlist, 0 mismatching words, 9 register reads checked; the RX relock: every branch in bypass 3 samples after the error and relocked in D + 132 (184, 208, 231 and 253 samples at D = 52, 76, 99 and 121, bounds 219 to 288) |
| icarus-4state | 2 | 0 | Icarus rejected two constructs of pim_est.sv (section 5) |
| model | 0 | 99 | Murphi: no error in 23,163,654 states |
| tb-long | 0 | 3,403 | scenario_long, r3_long and trace_long with 0 mismatching words; trace_long ten streams at 1.9662 Gb/s over 64.139 ms (401,008 samples), trace FIFO at most 261 of 512 entries |
| coverage | 0 | 433 | 97.2 % of RTL lines (4,120 of 4,239, 53 tests) |
| tb-gaps | 0 | 316 | 6 of 6 directed tests |

## 2. Place and route

Routed Fmax in MHz. The core clock is met only on the committed seed, so
the release misses the requirement of every clock on the committed seed
and at least one other.

| clock | target | seed 5 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 50.02 | **48.87** | **45.55** | **47.83** |
| TXA | 138.27 | 168.41 | 188.01 | 172.80 | 172.98 |
| TXB | 138.27 | 169.32 | 172.44 | 159.08 | 182.48 |
| RX | 138.27 | 170.77 | 147.82 | 169.38 | 175.65 |
| OUT | 138.27 | 203.67 | 222.42 | 196.39 | 207.30 |
| usb | 60.00 | 125.83 | 139.68 | 124.86 | 132.89 |
| SDRAM shifted | 122.88 | 180.15 | 187.62 | 189.25 | 183.72 |
| routing time, s | | 2,947 | 3,179 | 2,821 | 2,425 |

This was the third routed attempt at release 2 sizes, each on four seeds:

| run | netlist | floorplan | core clock s5 / s1 / s3 / s4 (MHz) |
|---|---|---|---|
| runs/pnr/2026-12-23-release2-first | sizes only (9f70aaf) | release 1.0 | 49.63 / 48.84 / 51.52 / 51.23 |
| runs/pnr/2026-12-23-release2-estimator | estimator joint fit, DELAY clip | EBR row 22 added | 47.89 / 47.67 / 51.35 / 47.98 |
| this release | the same | controls' chains in the control box, copies left on the original | 50.02 / 48.87 / 45.55 / 47.83 |

Every failing seed has the core path of release 1.0's known issue: from
the sample index through one branch control's command compare, delay
select, bypass compare and estimate force into the LMS block check and
scheduler, about fifteen LUT and carry levels in one core cycle. With the
controls' compare chains now in the control box the path starts at the
original index flip-flop, but its first hop still costs 2.3 to 2.6 ns
(seed 1: (65,44) to (42,57)), and the hop into the scheduler's commit
logic 1.9 to 2.2 ns, because the control box holds about 10,000 cells
over 42 by 38 tiles and each branch's chain sits at its own edge. The
box was widened in release 1.0 to route at all, and routing already takes
2,400 to 3,200 s a seed with the estimator's 3,000 more cells around it.
The path is single-cycle logic of the silicon RTL, which no timing change
may touch, so the limit is its depth against the spread of the box.

The placement of seed 5 and the before-and-after table of the change are
in runs/pnr/2026-12-23-release2-controls.

## 3. Crossing check

On every seed every routed crossing but two maps to a row of the
specification's table and meets its bound (seed 5: smallest slack 5.252
ns, row 16). The check found two paths in no row on every seed (seed 3
shown):

    clk_core -> None  links.out_port.phy.clock_sync.STOP from register at link_phy_start.sv:28 (1 paths, worst 2.583)
    clk_core -> None  links.out_port.phy.data_sync.STOP from register at link_phy_start.sv:28 (1 paths, worst 2.768)

These are the OUT PHY's edge clock stops from the PHY start sequence, the
crossing of row 18. Its rule found the source flop by the name
links.*.phy_stop, and the release 2 synthesis merged the OUT port's stop
flop with the sequence's busy flag (links.out_port.group.phy_seq.busy), so
the path kept no name the rule knew; in release 1.0 it did. Commit e0661d3
adds a rule of row 18 that finds the flop by its always block
(rtl:rtl/shell/link_phy_start.sv:28) into the OUT PHY's ECLKSYNCB cells.
With it the check passes on the routed graphs of all four seeds of this
release (crossing_check.py run again on the release's graph and report
files; signoff-seeds itself was not run again). The paths take 1.808 to
2.768 ns and are listed, as every row 18 path is.

## 4. Model figures

Every record of runs/model was written again by the release and is equal
to the run of the integration commit bd56496 except for its commit line.
The specification rows meet 25 dB over the span and in every window:
smallest worst window 29.8 dB (im3), 35.1 dB (im5) and 31.7 dB (im3im5),
fixed point within 0.13 dB of floating point. With the drift four times
faster im3 branch 0 misses at 24.5 dB (known issue). The path change
misses the specification's 20 dB on 6 of 32 and 8 of 64 seeds, by up to
2.4 dB, as recorded in runs/model/path_change.md.

## 5. Four-state run

The four-state run stopped at compilation:

    rtl/core/pim_est.sv:821: error: A reference to a net or variable (`v') is not allowed in a constant expression.
    rtl/core/pim_est.sv:943: error: This assignment requires an explicit cast.

The joint fit of the estimator shifted its cut registers in a loop whose
index selected a part of a packed array, and chose its next state with an
enum ternary. Verilator and yosys accept both, and `make test` has no
Icarus compile of pim_est, so CI did not see it. Commit 7a50d81 writes
both out (four assignments and an if-else) with the same logic:

- `make icarus-4state` passes on 7a50d81 (4,096 core cycles without an
  unknown control output),
- `make est-test` passes at both sizes, bit-exact to the model,
- a yosys equivalence run of pim_est before and after (`equiv_make`,
  `equiv_simple -seq 5`, SRAM cells as black boxes, DEPTH 1,127, W 282)
  leaves unproven only the 24 output bits of the unchanged angle
  submodule, whose inputs are proven equal,
- `.ci/run` passes on a clean clone of 76a5b2b, which holds the change.

The release's other results were obtained on 0cd22ca and were not run
again on 7a50d81.

## 6. Not run or not met

- The core clock on a second seed (section 2), and thus bit-seeds.
- The crossing check of the release itself (section 3; passed on the same routed graphs with the table of e0661d3).
- signoff-lms-slice, the known miss of the silicon clock structure.
- `make synth-units` was not part of the release, so the per-unit
  resource table stays at commit 20e436b.
