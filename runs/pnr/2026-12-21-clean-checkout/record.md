# make pnr from a clean checkout, and two closure attempts that did not finish

Three sets of runs shared one machine (15 cores): make pnr and make bit
on a clean clone of commit 2819e85, and two changes tried against the
weak points of ../2026-12-21-shared-sites/record.md (the RX group's reset
net and the clk_core to clk_lms hold bound). Up to 17 nextpnr processes
ran at once, beside CI runs and netlist simulations at a lower priority,
so every wall time here is about 1.4 times that of the earlier record.
No file under rtl/core changed (rtl/core digest 37842e04da00 in every
run).

## 1. Commands

Each set ran in a fresh clone with an empty build folder:

    make synth
    /usr/bin/time -v make pnr      # seed 2, then make bit
    make pnr-seeds PNR_SEEDS="1 3 4"        # beside make pnr

make pnr runs nextpnr-ecp5 with the flags of mk/flow.mk (`--placer
static --router router1 --pre-place scripts/floorplan.py --pre-route
scripts/global_order.py`), its 14,400 s time limit and no allow-fail
option. The routed checks were run afterwards with `make signoff-routed`
(and `ROUTED=build/flow/seed_3`).

## 2. make pnr and make bit on commit 2819e85

make synth wrote the netlist recorded before (sha1 c65e8c50e73d). make
pnr exited 0 after 13,823 s of wall time (3:50:23, of which 12,338 s of
routing; 2.49 GB peak), and make bit packed its configuration
(2,168,797 bytes). Every Fmax equals the seed 2 and seed 3 figures of the
earlier record, so nextpnr reproduced those runs from the committed flow.

| Clock (MHz)            | Target | Seed 2 (make pnr) | Seed 3 | Seed 1 | Seed 4 |
|------------------------|--------|-------------------|--------|--------|--------|
| clk_core               | 49.15  | 51.14             | 51.58  | stopped | stopped |
| core.clk_lms           | 49.15  | 122.29            | 107.03 | - | - |
| TXA group (rx_group[0])| 138.24 | 168.04            | 173.91 | - | - |
| TXB group (rx_group[1])| 138.24 | 166.42            | 169.78 | - | - |
| RX group (rx_group[2]) | 138.24 | 140.63            | 139.43 | - | - |
| OUT (out_port.clk_sys) | 138.24 | 165.02            | 157.70 | - | - |
| clk_usb                | 60.00  | 139.51            | 129.10 | - | - |
| clk_sdram_shift        | 122.88 | 182.95            | 188.25 | - | - |
| routing time           |        | 12,338 s          | 13,053 s | 11,072 arcs left at 13,118 s | 25,845 arcs left at 12,931 s |

Seeds 1 and 4 were stopped by the time limit. Seed 3 finished routing
within about a minute of it. `make pnr-seeds` reported `committed seed
met, 1 of 3 others met`.

Utilization (seed 2): 61,334 LUT4, 53,328 flip-flops, 104 EBR, 102
MULT18X18D, 3 PLL, 4 CLKDIVF, 5 ECLKSYNCB, 10 DCC, 116 I/O, 10 of 16
global networks. Placement of seed 2: placement_s2.png.

`make signoff-routed` gave the same figures as before on both routed
seeds: no hold line in either log, with the analysis shown to run on the
planted design; all ten DCC nets routed; the LMS clock's DCC enable met
(hold 1.169 and 1.703 ns, setup 13.506 and 12.972 ns); clk_lms to
clk_core met (hold 0.205 ns); and clk_core to clk_lms missing the bound
with the assumed DCC delay:

    clk_core       core.clk_lms      5306   0.705   8.249   0.900   -0.395   11.596  VIOLATED
        hold   -0.395  core.u_lms.u_capture.bypass_q_TRELLIS_FF_Q_24.M
        29 hold and 0 setup endpoints violated in all

(seed 3: 33 endpoints, worst -0.402 ns). The check ends with
`clock_bounds: FAIL: clk_core -> core.clk_lms`, the case of known issue 4
of the README.

## 3. Attempt: one reset flop per unit in each receive group

Cause, from the earlier record: the RX group's link reset left one
synchronizer through one inverter to 1,520 LSR pins (bit aligner,
deframer, word aligner, FIFO write side) spread over columns 2 to 67 and
rows 24 to 93, and set the RX group's clock on every seed (5.2 to 6.1 ns
of route).

Change: in link_rx_group the synchronizer's output set five kept
active-high flops, one each for the bit aligner, the word aligner, the
deframer, the group's own logic and the group's bit in RESET_STATUS,
each unit's reset released one link clock later. The netlist (sha1
eef9fc980a7f) held five separate asynchronous-set flops per group and
passed link-test, the domain-reset tests of TXA, TXB and RX, smoke,
reset_usb and r3.

Result on seeds 2, 1, 3 and 4, alone and with the clock edit of section
4 (netlist sha1 12a62a2adff3):

| netlist | seed 2 | seed 1 | seed 3 | seed 4 |
|---|---|---|---|---|
| reset flops | no output after `Strict legalising 78246 cells...` for 64 min, stopped | same, 64 min | placed: RX 127.11, clk_core 39.96 MHz; 79,653 arcs left after 8,752 s of routing, stopped | same as seed 2, 63 min |
| reset flops and clock edit | same, 53 min | same, 54 min | placed: RX 116.13, clk_core 42.64 MHz; 86,395 arcs left after 9,678 s of routing, stopped | same, 53 min |

On the committed netlist every seed left strict legalisation at once
(seed 3 placed RX at 97.81 and clk_core at 43.52 MHz, and had 31,842
arcs left after 8,440 s of routing). The per-unit flops raised the RX
group's placed estimate by 17 to 29 MHz against the same seed without
them, but six of eight runs did not
leave legalisation and the two that did routed far more slowly, with a
lower clk_core estimate. nextpnr prints nothing inside strict
legalisation, so the cause of the stall was not traced; the four extra
reset nets per group split its flops into more control sets than one
slice can share, which may be what the legaliser could not resolve. The
change was dropped and is not in the design.

## 4. Attempt: both core-clock copies through one DCC

Cause (known issue 4 of the README): the LMS clock's DCC took its input
from the core clock's global net, so the LMS flops saw the clock one
whole DCC delay after the core flops, and with the assumed 0.6 ns DCC
delay 29 to 33 capture inputs of the LMS engine miss hold by up to
0.402 ns.

Change: the shell gave the core clock an always-enabled DCC of its own,
and a netlist edit after synthesis moved the LMS clock DCC's input to that
DCC's input, so both copies pass one DCC and the lag is the mismatch of
two DCCs fed from one net (assumed 0.1 ns). The edit was checked by the
netlist-edit check with a planted wrong tap, and the clock-bound check
learned the second model, shown failing on a DCC fed from a third net.
With it, the routed LMS slice met the bound (clk_core to clk_lms 2,853
paths, shortest 0.709 ns, hold margin 0.109 ns; clk_lms to clk_core
0.098 ns; divider enable hold 0.403 ns), against 153 endpoints missing it
without the change. In the test design the three DCCs sat side by side
(X67/Y0, TDCC3, 5 and 7), each 0.15 ns from the PLL output.

The complete design with this change (netlist sha1 819ac4be770c) passed
.ci/run on a clean clone (run with TB_JOBS=6 beside the place-and-route
runs; 44 of 44 top-level tests) and the netlist smoke test, with both
planted faults of the smoke test caught. Its placed estimates were:

| Clock (MHz) | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| clk_core | 39.79 | 41.10 | 42.65 | 42.28 | 42.65 |
| RX group | 100.87 | 90.16 | 99.01 | 84.49 | 109.79 |
| OUT | 119.56 | 113.66 | 118.68 | 121.36 | 112.87 |

against 43.52 to 44.88 MHz for clk_core on the committed netlist. Its
routing went more slowly as well: after 8,140 to 8,385 s of routing the
five runs had 32,236 to 57,990 arcs left, where seeds 2 and 3 of the
committed netlist had 32,317 and 31,842 after 8,440 to 8,465 s, with more
runs sharing the machine. Section 5 gives how the runs ended. The change
is not in the design: without a routed seed 2 that meets every clock it
would have replaced a flow that closes with one that is not shown to.

## 5. How the runs with the clock edit ended

The five runs were stopped by hand after 9,466 to 9,686 s of routing,
with make pnr's limit still about 53 minutes away. Their arc counts had
almost stopped falling: over the last 21 minutes seed 4 went from 32,236
to 31,531 arcs left and the others fell by 2,600 to 4,800, where the
committed netlist's make pnr went from 32,317 to 19,594 in 26 minutes at
a like stage (8,465 to 10,004 s of routing).

| | Seed 2 (make pnr) | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| routing time when stopped | 9,551 s | 9,686 s | 9,667 s | 9,466 s | 9,468 s |
| arcs left | 53,199 | 41,668 | 50,259 | 31,531 | 55,727 |
| final placer wirelength | 548,417 | 548,220 | 543,524 | 543,706 | 551,152 |

The placer's wirelength was within 2 % of the committed netlist's
(540,340 on seed 2), so the congestion that held the router is not read
from the wirelength. Where it lay was not examined: the runs wrote no
routed result to draw.

## 6. Not checked

The routed netlists were not simulated. Seeds 1 and 4 of the committed
netlist did not finish within the time limit on this loaded machine, so
this record has no new figure for them; the earlier record has seed 1
(RX group 128.57 MHz, missed). The DCC delay and the mismatch between two
DCCs are assumed figures; no Lattice figure was found for either.
