# First full place and route, seeds 1 and 2

The whole design (four branches, three receive groups, OUT port, host bridge,
SDRAM pins idle) was synthesized and placed and routed on the
LFE5U-85F-8BG756 in four steps. The first three runs, flat netlists on seed
1, did not route within the time allowed. Two changes to the flow then made
the design routable: the core reset moved onto a global, and the four
branches stay separate modules through synthesis. Run 4 on seed 2 routed
completely; every clock passes except the core clock, at 47.98 MHz against
49.152 MHz, so nextpnr ends with an error and no bitstream was packed.
Another routed build, without the reset change, is recorded in
../2026-12-20-routed-seed2/.

## 1. Commands

Runs 1 to 3 used `make synth` and `make pnr` of their commits (5c81fcc,
3f65c8d and bcd6416), runs 1 and 2 with link, host, trace and estimator
sources that were committed later. Run 4 used the synthesis script now in
mk/flow.mk on the tree of 378dc45, in a scratch folder, with the place and
route of `make pnr` and a two-hour limit.

    yosys -p "read_slang <yosys>/ecp5/cells_bb.v -f scripts/filelist_fpga.f --top alavus_top
                  [--best-effort-hierarchy];                              # run 4
              chformal -remove;
              [hierarchy -top alavus_top; setattr -mod -set keep_hierarchy 1 pim_branch\$*;]   # run 4
              synth_ecp5 -nowidelut -top alavus_top;
              [setattr -mod -unset keep_hierarchy pim_branch\$*; flatten; opt_clean;]         # run 4
              write_json alavus.json"
    python3 scripts/absorb_lsr_inverters.py alavus.json                   # runs 3 and 4
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --seed <1|2>
        --json alavus.json --lpf constraints/alavus.lpf --report report.json
        --write routed.json --textcfg alavus.config --log pnr.log

No allow-fail or allow-unconstrained option was used. Diagnostic runs added
--router router2, --router2-heatmap, the HeAP placer, or a quadrant region
script (scripts/floorplan.py).

## 2. Utilization

The table below gives the packed utilization from the nextpnr log of each run.

| Resource       | Run 1           | Run 2           | Run 3           | Run 4           | Device |
|----------------|-----------------|-----------------|-----------------|-----------------|--------|
| TRELLIS_COMB   | 62,461 (74.7 %) | 50,578 (60.5 %) | 50,596 (60.5 %) | 51,511 (61.6 %) | 83,640 |
| TRELLIS_FF     | 44,149          | 46,172          | 46,172          | 46,336          | 83,640 |
| DP16KD (EBR)   | 44              | 96              | 96              | 96              | 208    |
| MULT18X18D     | 97              | 96              | 96              | 96              | 156    |
| EHXPLLL        | 3               | 3               | 3               | 3               | 4      |
| CLKDIVF        | 4               | 4               | 4               | 4               | 4      |
| ECLKSYNCB      | 5               | 5               | 5               | 5               | 10     |
| DCCA           | 7               | 7               | 8               | 8               | 56     |
| TRELLIS_IO     | 116             | 116             | 116             | 116             | 365    |
| Global nets    | 7               | 7               | 8               | 8               | 16     |

Run 1 packed above the static placer's 70 % target density; its four
branches held 42,687 LUT4, about 10,700 each against 6,600 in the unit
estimates. From run 2 on, SRAM cells of 256 bits or more map to EBR (LUT
RAM from 666 to 284 DPR16X4 blocks), and the branch, link and stager RTL
changed in their own areas. Keeping the branches apart costs 915
TRELLIS_COMB (run 4 against run 3).

## 3. Clocks

Only run 4 routed. Its routed Fmax is listed below with the
post-placement estimates of runs 1 and 3 for comparison.

| Clock                         | Target MHz | Run 1 placed | Run 3 placed | Run 4 routed | Result |
|-------------------------------|------------|--------------|--------------|--------------|--------|
| clk_core                      | 49.15      | 45.48        | 43.00        | 47.98        | FAIL   |
| core.clk_lms (DCC copy)       | 49.15      | 97.21        | 107.26       | 111.01       | pass   |
| rx_group[0] sclk (TXA)        | 138.27     | 62.36        | 126.10       | 163.93       | pass   |
| rx_group[1] sclk (TXB)        | 138.27     | 58.98        | 139.80       | 160.36       | pass   |
| rx_group[2] sclk (RX)         | 138.27     | 59.20        | 91.17        | 163.29       | pass   |
| out_port clk_sys (OUT sclk)   | 138.27     | 92.58        | 133.40       | 173.64       | pass   |
| clk_usb                       | 60.00      | 129.35       | 131.15       | 154.46       | pass   |
| clk_sdram                     | 122.88     |              |              | 1406.47      | pass   |

    ERROR: Max frequency for clock                        '$glbnet$clk_core': 47.98 MHz (FAIL at 49.15 MHz)
    Info: Max frequency for clock '$glbnet$links.rx_group[1].port.clk_link': 160.36 MHz (PASS at 138.27 MHz)

The lms clock is a DCC copy of the core clock, so nextpnr derives its target
at the core rate, which is the bound the specification asks for. nextpnr
printed no hold analysis, so hold is unchecked.

## 4. Cross-domain paths

nextpnr reports these without checking them. `scripts/pnr_report.py
--core-derived clk_core,core.clk_lms` bounds the paths between the core and
its DCC copy by one core period and lists the rest as asynchronous; each of
those ends in a synchronizer or a reset synchronizer. The routed run 4
figures are listed below.

| From          | To            | Routed delay | Bound               |
|---------------|---------------|--------------|---------------------|
| clk_core      | core.clk_lms  | 8.45 ns      | 20.35 ns, met       |
| core.clk_lms  | clk_core      | 5.62 ns      | 20.35 ns, met       |
| clk_core      | link sclks    | 1.76-2.78 ns | asynchronous        |
| link sclks    | clk_core      | 0.96-1.20 ns | asynchronous        |
| clk_usb       | clk_core      | 2.87 ns      | asynchronous        |
| clk_core      | clk_usb       | 1.65 ns      | asynchronous        |
| clk_usb       | link, sdram   | 1.35-1.87 ns | asynchronous resets |
| rst_btn_n     | every domain  | 4.20-5.81 ns | asynchronous reset  |

## 5. What failed

Routing in runs 1 to 3, and the core clock in run 4. The router's progress
is listed below.

| Run | Netlist, seed, router | Routing time | Left at the end            | Outcome                     |
|-----|-----------------------|--------------|----------------------------|-----------------------------|
| 1   | flat, 1, router1      | 5,200 s      | 231,714 of 291,226 arcs    | no trend, stopped by hand   |
| 1   | flat, 1, router2      | 30 iter.     | 5,403 overused at iter. 18 | rose to 11,790, stopped     |
| 1   | flat, 1, router2, HeAP | 19 iter.    | 6,539 overused at iter. 15 | rose to 8,530, stopped      |
| 1   | flat, 1, quadrant regions | none     | strict legaliser unfinished after 60 min | stopped       |
| 2   | flat, 1, router1      | 4,774 s      | 214,862 of 254,435 arcs    | time limit                  |
| 2   | flat, 1, router2      | 11 iter.     | 16,972 overused at iter. 8 | flat near 17,300, stopped   |
| 3   | flat, reset on global, 1 | 4,720 s   | 78,233 of 235,590 arcs     | time limit                  |
| 4   | branches apart, 1     | 6,130 s      | 22,834 of 237,430 arcs     | time limit (7,200 s)        |
| 4   | branches apart, 2     | 5,405 s      | 0                          | routed, clk_core 47.98 MHz  |

The core clock's critical path runs from the sample index register in
pim_core through branch 1's command compare and bypass rule into the LMS
scheduler; 14.61 ns of its 20.84 ns are routing, because branch 1's control
logic was placed across the die (X 31 to 106):

    Info:    routing  2.07  2.46 Net core.datapath_index[5] (92,38) -> (102,54)
    Info:    routing  1.97  7.69 Net core.g_branch[1].u_branch.u_ctrl.delay_now_LUT4_Z_1_B[2] (70,55) -> (31,55)
    Info:    routing  2.73 13.66 Net core.g_branch[1].u_branch.u_ctrl.bypass_now_LUT4_Z_D[1] (30,56) -> (96,55)
    Info: 6.23 ns logic, 14.61 ns routing

## 6. Cause and fix

Two nets made the flat netlist unroutable. nextpnr promotes only nets with
clock-pin loads to the global network, so the core reset reached 31,739
flip-flop LSR pins over fabric, and router1, which routes a net whole, kept
ripping it up. And flattened yosys merged the identical time-multiplex
decode of the four branches into one copy, whose select and enable nets
(u_coef.a_tap*, u_basis.a_op*, u_halfband.sel, the NCO table enables) had
1,000 to 5,000 loads across the die; the router2 heat maps put the overuse
in the die centre on exactly these nets.

Fixes now in the flow:

1. Core reset on a global (bcd6416). The active-low synchronized reset goes
   through a DCCA, and scripts/absorb_lsr_inverters.py moves yosys's one LUT4
   inverter into the slices (LSRMUX=INV). The active-low level is buffered
   because it is low from power-up and passes the DCC whatever its enable
   latch starts at. The testbench smoke and core reset tests and the
   four-state run pass with it.
2. Branches apart (this commit). mk/flow.mk keeps the pim_branch modules
   through synth_ecp5 and flattens afterwards.

Their effect on router1, at the same routing time, is listed below.

| Routing time | Run 2, flat, seed 1 | Run 3, + reset, seed 1 | Run 4, + apart, seed 1 | Run 4, seed 2 |
|--------------|---------------------|------------------------|------------------------|---------------|
| about 4,700 s| 214,862 arcs left   | 78,233 arcs left       | 39,161 arcs left       | 18,348 left   |
| end          | time limit          | time limit             | 22,834 at 6,130 s      | routed        |

Open: the core clock misses by 0.36 ns on seed 2. The path is branch
control against core control; a region that keeps each branch's u_ctrl next
to the core control is the next floorplan step, with the other seeds. The
make pnr limit is raised to 10,800 s, since the routed run took about
6,300 s with placement.

## 7. Not checked

Hold, the bitstream (nextpnr stops with the timing error), seeds 3 and 4 of
this netlist, and the estimator and trace capture, which are not connected.

The picture placement.png is drawn by scripts/place_png.py from the routed
JSON of run 4, seed 2: one 4 by 4 pixel square per occupied tile, branches 0
to 3 in four shades of red, the link groups in blue, the host bridge in
green, clocks and resets in violet, and DSP and EBR sites darker.
