<!-- ------------------------------------------------------------------------
     record.md : larger centre boxes, routing time and core clock
     ------------------------------------------------------------------------ -->

# Larger centre boxes (commit 18a26de)

The replicated netlist of 46db904 did not finish routing in 18,000 s on
any seed (../2026-12-22-replicate/record.md). The congestion record put
the overuse in the control box (90.3 % wire use at 69.7 % LUT use) and
the shared box around it (86.3 %), while the static placer fills every
box to about its 70 % target density. A box at that density has no room
for the extra wire that the traffic through the die centre needs, so the
next attempt gave the two boxes more area around the same centre and
left everything else as it was.

Six single-seed runs were made side by side on one machine, beside two
simulation jobs (load 4 to 25 on 15 cores), each with the flow's
nextpnr options and a 16,200 s limit. The netlists are those of `make
synth` at 7c93ce3 (synthesis inputs equal to 46db904's): the flow's
netlist with the per-branch copies (sha1 ccbc8f1c7510) and the one
written just before the copy edit (alavus_unreplicated.json, sha1
5a27940c7a14). rtl/core digest 37842e04da00.

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router1 \
        --pre-place <floorplan> --pre-route scripts/global_order.py --seed <n> \
        --json <netlist> --lpf constraints/alavus.lpf --report ... --detailed-timing-report

The boxes compared are given in columns and rows below.

| floorplan | control box | shared box |
|---|---|---|
| committed until 18a26de | 46..79, 32..61 (1,020 tiles) | 38..88, 26..68 (2,193 tiles) |
| wide (committed at 18a26de) | 42..83, 28..65 (1,596 tiles) | 32..94, 20..74 (3,465 tiles) |
| shared only | 46..79, 32..61 | 32..94, 20..74 |

## 1. Routing time

Arcs still to route after the given routing time, from router1's
progress lines in each pnr.log, and the outcome.

| run | netlist | floorplan | seed | 600 s | 1,200 s | 1,800 s | outcome |
|---|---|---|---|---|---|---|---|
| a | without copies | committed | 5 | 93,647 | 65,743 | 53,362 | 35,450 left at 4,979 s, stopped |
| a | without copies | committed | 1 | 101,189 | 82,222 | 71,117 | 61,604 left at 2,385 s, stopped |
| b | without copies | wide | 5 | 57,812 | 32,330 | 12,141 | routed at 2,000 s, 2,343 s in all |
| e | with copies | wide | 5 | 52,669 | 27,434 | routed | routed at 1,748 s, 2,302 s in all |
| f | without copies | wide | 1 | 53,443 | 28,674 | 3,897 | routed at 1,908 s, core clock missed |

Two more runs were stopped. Run c placed as run a and routed with
router2 (`--threads 4 --router2-alt-weights`): overused wires fell from
60,227 at iteration 1 to 27,072 at iteration 10 and only to 20,599 at
iteration 40, when it was stopped. Run d (shared box only) stayed in
nextpnr's strict legalisation of 78,339 cells for 20 minutes and was
stopped there, the stall that the earlier per-unit reset flops showed.

The routed wire use of run e, by `scripts/congestion_map.py` over the
same tiles as the congestion record (the earlier control box is the
"centre" row), compares as follows with seed 5 of
../2026-12-22-clock-enable-default.

| region | tiles | wire use before | wire use, run e | tiles above 90 %, before | run e |
|---|---|---|---|---|---|
| earlier control box | 1,020 | 90.3 % | 84.9 % | 579 | 307 |
| whole die | 11,750 | 59.9 % | 58.1 % | 1,029 | 669 |

## 2. Clocks

Placed estimates (P) and routed figures (R) in MHz. Run a never routed.

| clock | target | a s5 P | b s5 P / R | e s5 P / R | f s1 P / R |
|---|---|---|---|---|---|
| clk_core | 49.15 | 43.08 | 40.31 / 49.51 | 45.49 / **54.46** | 38.81 / 46.97 FAIL |
| RX group 0 | 138.27 | 141.14 | 166.31 / 187.72 | 156.62 / 180.31 | 173.46 / 195.12 |
| RX group 1 | 138.27 | 158.30 | 155.11 / 188.61 | 147.99 / 187.34 | 171.09 / 195.35 |
| RX group 2 | 138.27 | 134.32 | 143.78 / 174.25 | 137.87 / 171.91 | 141.38 / 188.96 |
| OUT | 138.27 | 155.23 | 161.45 / 209.16 | 164.61 / 194.48 | 161.45 / 218.67 |
| usb | 60.00 | 128.11 | 125.42 / 130.65 | 120.45 / 129.03 | 120.73 / 125.08 |
| SDRAM shifted | 122.88 | 177.09 | 173.28 / 189.39 | 175.35 / 168.89 | 173.22 / 173.10 |

Without the copies the larger boxes spread the branch controls, and the
core path from the sample index through a branch's delay control, its
estimate force and block check into the LMS scheduler grew to 20.2 ns
(b, 14.86 ns routing) and 21.3 ns (f, 14.88 ns routing):

    routing 2.00 trace_index[4] (43,55) -> (64,39)                     b
    routing 1.60 core.g_branch[3].u_branch.u_ctrl.delay_now_... (62,38) -> (63,61)
    routing 1.55 core.g_branch[3].u_branch.delta_dropped_... (77,61) -> (64,48)
    routing 2.32 trace_index[4] (44,60) -> (54,38)                     f
    routing 1.92 core.u_lms_sched.commit_now (47,54) -> (75,47)

With the copies each branch control reads its own copy of the sample
index beside it, and run e's core critical path is no longer that one. It
is the stager's command queue read into its pending table, EBR to EBR
(18.36 ns, 9.25 ns logic of which 4.10 ns is the EBR output), the path of
known issue 3. The RX group paths that started at the group's link reset
flag (5.5 ns route in the clock-enable-default record) no longer limit
the groups: the reset boxes of 8058bcc hold the flag beside its bank,
and the slowest group is at 171.91 MHz routed.

## 3. Sign-off of run e

    make ROUTED=build/exp/e_wide_rep_s5 signoff-routed
    hold_check: no hold violation in build/exp/e_wide_rep_s5/pnr.log; analysis shown to run by build/signoff/hold/pnr.log
    clock_bounds: PASS
    crossing_check: PASS

Worst routed figure of each crossing against its bound (ns), from the
crossing check; rows as in the specification's crossing table.

| row | crossing | worst | bound |
|---|---|---|---|
| 1 | RX FIFO Gray write pointer, skew | 1.147, 0.214 | 7.032 |
| 1 | RX FIFO Gray read pointer, skew | 1.437, 0.651 | 7.032 |
| 1 | RX FIFO memory read | 10.099 | 60.835 |
| 4 | OUT held fields | 1.926 | 7.032 |
| 5 | OUT FIFO Gray pointers | 1.363 | 7.032 |
| 6 | USB request held data | 2.150 | 57.156 |
| 10 | trace arm and end held fields | 5.230 | 16.076 |
| 12 | readout block request held fields | 1.709 | 32.742 |

Every other row is met with more slack; the full table is the check's
crossings.txt.

## 4. What followed

The wide boxes were committed with the copies kept (REPLICATE=1, the
flow's default), and the release run of 18a26de routes all four seeds
with them (../../release/2026-12-22-release-18a26de.md).

## 5. Not checked

Each configuration was routed on one or two seeds only, under a changing
load, so the routing times compare only roughly. The runs used netlists
of 7c93ce3; the flow's netlist at 18a26de is the same file (its inputs
did not change). Placement of run e: placement_s5.png (core branches in
four shades of red, links blue, host green, clocks and resets purple,
shell glue grey).
