# Floorplan runs on the main path, seeds 1 to 4

The netlist of the first routed build (branches kept apart in synthesis,
core reset on a global, RTL of commit 1012905, rtl/core unchanged since
5a28fad) was placed and routed with four floorplans. The estimator and
trace capture are not in this netlist. A box for the core control at the
die centre, with each branch datapath in its own quadrant, meets every
clock on all four seeds, including seed 2, which missed the core clock
without a floorplan. The floorplan of these runs is that of commit
39e8612; later commits added a box for the trace writer and narrowed the
quadrants for the complete design (../2026-12-21-complete).

## 1. Commands

Each run used the same netlist and options, with scripts/floorplan.py as
the pre-place script in the mode given by ALAVUS_FLOORPLAN:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed <s> \
        --json alavus.json --lpf constraints/alavus.lpf --pre-place scripts/floorplan.py \
        --report report.json --write routed.json --textcfg alavus.config --log pnr.log -q

No allow-fail or allow-unconstrained option was used. The modes are listed
below.

| Mode      | Regions                                                                  |
|-----------|--------------------------------------------------------------------------|
| none      | no pre-place script (run of ../2026-12-20-routed-seed2)                 |
| control   | the four branch controls (u_ctrl), stager, register file and LMS scheduler in columns 49 to 76, rows 35 to 58 |
| quadrants | control box as above, each remaining branch cell in its quadrant        |
| links     | control box, and each link group in a box of 22 columns beside its bank |

## 2. Utilization

The design uses 51,511 TRELLIS_COMB (61 %), 46,336 TRELLIS_FF (55 %), 96
DP16KD, 96 MULT18X18D and 8 DCCA in every run.

## 3. Clocks

The routed Fmax of each clock is listed below in MHz.

| Clock                  | Target | none, s2 | control, s2 | quadrants, s2 |
|------------------------|--------|----------|-------------|---------------|
| clk_core               | 49.15  | 48.09    | 57.49       | 58.44         |
| core.clk_lms           | 49.15  | 88.90    | 118.58      | 89.66         |
| rx_group[0] (TXA)      | 138.27 | 170.68   | 156.30      | 183.96        |
| rx_group[1] (TXB)      | 138.27 | 143.14   | 131.35      | 175.69        |
| rx_group[2] (RX)       | 138.27 | 150.72   | 168.80      | 163.96        |
| out_port (OUT)         | 138.27 | 183.42   | 207.25      | 214.59        |
| clk_usb                | 60.00  | 158.08   | 132.15      | 136.30        |
| result                 |        | FAIL     | FAIL (TXB)  | pass          |
| wall time              |        | 63 min   | 30 min      | 41 min        |

The quadrants run on seed 2 ends with "Program finished normally" and no
ERROR line. Its core clock critical path is now inside the stager (queue
EBR read, applied-index arithmetic, pending-table EBR write), 8.63 ns
logic and 8.48 ns routing, within the box:

    Info:   clk-to-q  4.26  4.26 Source core.u_stager.u_queue.u_array.mem.0.2.DOB11
    Info:    routing  0.84 16.98 Net core.u_stager.applied_index[28] (64,45) -> (62,46)
    Info: 8.63 ns logic, 8.48 ns routing

The control-only run on seed 2 missed the TXB group clock. Its path ran
from the group's state machine at (116,32) to the receive FIFO's write
enables at (98,68), because the placer pulled the FIFO towards the core
that reads it:

    Info:    routing  2.90  4.92 Net links.rx_group[1].port.group.up_state (116,32) -> (98,68)

## 4. Other seeds and runs that did not finish

The quadrants mode was then run on seeds 1, 3 and 4 with the same netlist.
Every seed meets every clock, and no run printed a hold violation line
(scripts/hold_check.py was not yet in the flow, so hold is not counted as
checked). The routed Fmax of each seed is listed below in MHz.

| Clock             | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-------------------|--------|--------|--------|--------|--------|
| clk_core          | 49.15  | 56.31  | 58.44  | 57.42  | 56.86  |
| core.clk_lms      | 49.15  | 91.00  | 89.66  | 106.64 | 104.84 |
| rx_group[0] (TXA) | 138.27 | 192.23 | 183.96 | 189.93 | 169.06 |
| rx_group[1] (TXB) | 138.27 | 190.80 | 175.69 | 177.59 | 197.86 |
| rx_group[2] (RX)  | 138.27 | 174.61 | 163.96 | 180.47 | 160.80 |
| out_port (OUT)    | 138.27 | 195.20 | 214.59 | 206.36 | 202.88 |
| clk_usb           | 60.00  | 131.82 | 136.30 | 135.15 | 122.53 |
| wall time         |        | 45 min | 41 min | 39 min | 38 min |

The control mode on seed 1 was stopped after 2,431 s of routing with
156,663 arcs left (router1 was not converging). Both links-mode runs
(seeds 2 and 3) spent more than 18 minutes in the placer's strict
legalisation of 66,650 cells without progress and were stopped. The link
boxes also held each group's ECLKSYNCB and CLKDIVF, whose sites lie in
the edge column outside the boxes. The links mode was dropped.

## 5. Cause and fix

Without a floorplan the four branch controls sit inside their datapaths,
spread over the die, while their command compare and bypass rule feed the
LMS scheduler and the stager in the tick cycle. The control box puts these
paths within a few tiles of each other (14.56 ns of routing on the path
before, under 8.5 ns after). The quadrants stop one branch's datapath from
spreading through another's, which leaves the link groups room near their
banks and lifts the TXB group from 131.35 to 175.69 MHz. No silicon RTL
changed (rtl/core digest bff5e71b56aa of commit 1012905).

## 6. Not checked

Hold (the report check was not yet in the flow), the clock-gate enables,
the bitstream, and the netlist with the estimator and trace capture
connected (../2026-12-21-complete).
