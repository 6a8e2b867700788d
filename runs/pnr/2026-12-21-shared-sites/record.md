# Complete design: shared-unit sites, global order and the routed runs

The complete design (netlist of make synth at commit 83cd690 and later,
sha1 c65e8c50e73d, rtl/core digest 37842e04da00 as in
../2026-12-21-complete) was placed and routed with a series of
floorplans, each chosen from the reports of the run before. The first
floorplan that routed is described in section 3, the global network fault
it exposed in section 4 and the runs with that fault fixed in section 5.
With the committed floorplan the design meets every clock on seed 2 (the
committed seed) and seed 3, misses the RX group clock on seed 1 and did
not finish routing on seed 4. No file under rtl/core changed.

## 1. Commands

Every run used the flags of mk/flow.mk with the floorplan named in the
table as the pre-place script:

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --router router1 \
        --pre-place <floorplan> [--pre-route scripts/global_order.py] --seed <s> \
        --json alavus.json --lpf constraints/alavus.lpf --report report.json \
        --detailed-timing-report --write routed.json --textcfg alavus.config --log pnr.log -q

No allow-fail or allow-unconstrained option was used. The runs of
section 5 add the pre-route script, as make pnr now does. Up to ten runs
went side by side, one core each.

## 2. Cause read from the previous attempts

The wirelength per net was summed by the driving unit on the placement of
attempt A of ../2026-12-21-complete (seed 2). The estimator's nets came to
48,627 and the LMS engine's to 47,658 tiles, about nine tiles per cell
against four to five inside a branch. Their multipliers sat wherever the
branches had left a DSP site:

    estimator MULT18X18D  (23,34) (27,58) (36,34) (45,34) (78,58) (114,58)
    LMS MULT18X18D        (9,34) (26,34) (27,34) (45,58) ... (78,34) (96,58)

so both units were drawn across the die through the branch quadrants. The
DSP rows of the device are rows 10, 34 and 58 and its EBR rows 22, 46, 70
and 82, 52 sites each.

## 3. Floorplans tried

The table lists each floorplan with the placer's final wirelength, its
placed clk_core estimate and how far router1 got. Runs marked stopped were
ended by hand once another floorplan had shown itself better.

| Name | Regions added to the full-width quadrants of attempt A | Seeds | Wirelength | clk_core placed (MHz) | Routing |
|---|---|---|---|---|---|
| quadfull | none (attempt A again, with no time limit) | 1, 2 | 574,211 to 574,271 | 43.8 to 44.0 | 164,649 and 178,794 arcs left after 2,191 and 2,235 s, stopped |
| centre | LMS and estimator multipliers on DSP row 34 and their RAMs and the stager's on EBR row 46, columns 40 to 86; branch 0 and 2 multipliers and RAMs on the outer sites of those rows (columns 1 to 39 and 87 to 125); LMS and estimator logic in columns 38 to 88, rows 26 to 68 | 1 to 4 | 545,198 to 557,075 | 37.1 to 40.3 | seed 2 routed in 5,944 s; seeds 1, 3, 4 at 25,000, 45,223 and 55,099 arcs after 7,110, 6,083 and 3,170 s, stopped |
| hardonly | centre without the logic box | 2 | 530,237 | 41.1 | 42,556 arcs after 3,181 s, stopped |
| taps | centre or hardonly with the trace capture split into four branch taps in the branch quadrants (commit 65357b7, reverted in 83cd690) | 1, 2 | 540,674 to 576,574 | 41.2 to 42.2 | 87,870 to 141,055 arcs after 1,273 to 2,088 s, stopped |
| centre, router2 | centre with `--router router2 --threads 4` | 2, 3 | as centre | as centre | overuse fell from 95,459 wires to 20,030 to 22,946 by iteration 9 to 10 and stalled, stopped |
| rows | each branch on its own DSP row (10 or 58) and EBR row (22 or 82), the shared units on DSP row 34 and EBR rows 46 and 70 | 1 to 4 | 512,822 to 520,511 | 40.1 to 43.4 | 169,143 to 197,644 arcs after 558 to 975 s and not falling, stopped |
| compact | rows with the quadrants pulled in by four to six tiles at the centre lines | 1 to 3 | 516,286 to 520,036 | 37.1 to 41.2 | 196,314 to 220,877 arcs after 387 to 631 s, stopped |
| centre2, centre3 | centre with the shared RAMs on EBR row 70; centre3 also holds trace capture in columns 24 to 100, rows 13 to 30 | 1 to 4 | - | - | strict legalisation of 440 cells did not end in 25 minutes, stopped |
| ctrlsrc | centre with the control box widened to columns 46 to 79, rows 32 to 61, and also holding every flip-flop whose source is pim_br_ctrl.sv and the core's sample counters | 1 to 4 | 536,708 to 545,213 | 43.5 to 44.9 | rerun with the global fix, section 5 |

The hard-site regions cut the estimator's and the LMS engine's spread and
made the difference between a run that routes and one that does not.
Holding each branch's hard blocks on rows of its own (rows, compact)
lowered the wirelength further but moved the branch datapaths to the die
edge and left router1 stuck at the quadrant boundaries. The router2
heatmap of the centre floorplan (iteration 3) put the worst congestion in
the band of rows 40 to 55 between the upper and lower quadrants, around
EBR row 46.

## 4. The first routed complete design and the global fault

The centre floorplan routed on seed 2 after 5,944 s of router1. nextpnr
reported every clock met except clk_core:

    Info: Max frequency for clock '$glbnet$links.rx_group[2].port.clk_link': 160.77 MHz (PASS at 138.27 MHz)
    Info: Max frequency for clock '$glbnet$links.rx_group[0].port.clk_link': 173.82 MHz (PASS at 138.27 MHz)
    Info: Max frequency for clock '$glbnet$links.rx_group[1].port.clk_link': 177.62 MHz (PASS at 138.27 MHz)
    Info: Max frequency for clock          '$glbnet$links.out_port.clk_sys': 155.50 MHz (PASS at 138.27 MHz)
    Info: Max frequency for clock                            'core.clk_lms': 119.88 MHz (PASS at 49.15 MHz)
    ERROR: Max frequency for clock                        '$glbnet$clk_core': 45.91 MHz (FAIL at 49.15 MHz)

The routed clock check (`make signoff-routed`) then failed:

    clock_bounds: FAIL: net core.clk_lms is not routed

The design has ten DCCs. nextpnr's global router hands out the sixteen
networks in the order it holds the DCCs, the lowest free one first, and
only networks 0 to 7 reach LSR, LUT and EBR clock pins. The eight buffers
it inserts itself come first and took networks 0 to 7, so the LMS clock's
divider DCC and the core reset's DCC, both with fabric loads, were skipped
without a message and their nets were left unrouted:

    Info:     routing clock net $glbnet$clk_sdram using global 0
    ...
    Info:     routing clock net $glbnet$clk_core using global 7

The main path had exactly eight DCCs, so its runs were not affected. The
trace capture added clk_sdram and clk_sdram_shift. scripts/global_order.py
now runs before routing in make pnr. It gives the first DCCs in nextpnr's
order the nets with fabric loads, each net keeping its DCC site and its
connections, and stops the run if a DCC would still have no network. The
clock check reports every unrouted DCC net, and CI shows both on a
ten-clock test design (`make signoff-global-order`). This seed 2 result is
not counted: its LMS clock and core reset were unrouted, so its clk_lms
figure rests on estimates.

The clk_core critical path of this run (21.78 ns against 20.35 ns, 6.36 ns
logic and 15.43 ns routing) starts at the core's sample index, crosses to
branch 2's command compare in its quadrant and returns to the stager and
the LMS scheduler in the control box:

    Info:    routing  3.56  3.96 Net trace_index[0] (48,69) -> (72,24)
    Info:    routing  1.35  6.80 Net core.g_branch[2].u_branch.cmd_valid_LUT4_D_4_Z[3] (76,24) -> (74,41)
    Info:    routing  1.13  8.11 Net ...est_command_..._Z[1] (74,41) -> (74,51)
    Info:    routing  1.62 15.36 Net ...delta_dropped_..._Z[3] (74,47) -> (58,51)

Synthesis names much of a branch control's logic after the branch, so
the name rule of the control box left it in the quadrant. The ctrlsrc
floorplan also holds the control's flip-flops by their source file and
the sample counters in a wider box.

## 5. Runs with the global fix

The centre floorplan (scripts/floorplan.py of commit 6a1223c, sha1
7280e087a224) was run again on seeds 2, 1, 3 and 4 with
scripts/global_order.py before routing (commit d024eef), and the ctrlsrc
floorplan beside it on the same seeds. In every run nextpnr routed all ten
DCC nets, for example on seed 2:

    global_order:   core.u_lms_clock.divider    core.clk_lms    SKIPPED
    global_order:   resets.core_reset_buffer    rst_core_n      SKIPPED
    ...
    global_order: order after the new roles
    global_order:   $gbuf$links.out_port.clk_sys    core.clk_lms    3
    global_order:   $gbuf$links.rx_group[0].port.clk_link    rst_core_n    4

The routed Fmax of each clock of the centre floorplan is listed below in
MHz. The placement is the same as in section 4 for the same seed. This
floorplan is no longer the committed one.

| Clock                  | Target | Seed 2             | Seed 1 | Seed 3 | Seed 4 |
|------------------------|--------|--------------------|--------|--------|--------|
| clk_core               | 49.15  | 45.84              | 44.41  | 44.75  | not routed |
| core.clk_lms           | 49.15  | 123.67             | 124.30 | 127.16 | - |
| rx_group[0] (TXA)      | 138.27 | 170.27             | 169.66 | 175.25 | - |
| rx_group[1] (TXB)      | 138.27 | 174.67             | 169.61 | 175.53 | - |
| rx_group[2] (RX)       | 138.27 | 160.75             | 139.80 | 161.19 | - |
| out_port (OUT)         | 138.27 | 156.01             | 160.93 | 161.37 | - |
| clk_usb                | 60.00  | 137.01             | 132.61 | 134.07 | - |
| clk_sdram_shift        | 122.88 | 181.88             | 173.49 | 169.46 | - |
| clk_sdram              | 122.88 | 1406.47            | 1412.43| 1412.43| - |
| wall time              |        | 8,233 s            | 8,082 s| 7,555 s| - |

Every clock but the core clock meets its target on the three routed
seeds, RX on seed 1 by 1.5 MHz only. The core clock misses by 6.7 to 9.6 %.
nextpnr exits with status 1 on the core clock, after writing the routed
netlist and the configuration. Utilization is 61,334 TRELLIS_COMB (73 %),
53,328 TRELLIS_FF, 104 DP16KD, 102 MULT18X18D and 10 DCCA on all global
networks 0 to 9.

On every seed the core clock's critical path has the shape of section 4:
6.0 to 6.4 ns of logic and 15.5 to 16.5 ns of routing, of which 3.6 to
4.3 ns is the sample index crossing from its flip-flop at about (47,70)
to branch 2's command compare at about (76,22).

`make signoff-routed` was run on seeds 1, 2 and 3:

* hold: no hold line in any log, and the analysis is shown to run by the
  planted design;
* every DCC output net routed;
* clk_core to clk_lms: 5,306 paths, shortest 0.709 to 0.769 ns, against a
  lag of up to 0.900 ns with the assumed DCC and skew figures, so 51 to 55
  endpoints (the LMS capture inputs) miss the hold bound by up to 0.391 ns,
  the case of known issue 4 of the README; setup has 11.28 to 11.45 ns;
* clk_lms to clk_core: 54 paths, met (hold 0.401 to 0.435 ns);
* the LMS clock's DCC enable from clk_core: route 0.909 to 1.793 ns,
  hold 0.439 to 1.323 ns and setup 13.35 to 14.24 ns, met; the core
  reset's DCC enable is constant.

The check ends with `clock_bounds: FAIL: clk_core -> core.clk_lms`.
The ctrlsrc runs below took up to 10,413 s of wall time, so the time limit
of make pnr was raised from 10,800 to 14,400 s.
ecppack packed the configuration of each of the three seeds
(2,168,797 bytes). The asynchronous crossings in the summary of
scripts/pnr_report.py all start at synchronizers or at quasi-static
registers, for example:

    clk_usb -> clk_core        2.30  asynchronous
        host.crossing.usb_state_... -> resets.core_sync.stage_TRELLIS_FF_Q

Seed 4 still had 19,331 arcs to route after 8,224 s of routing and was
stopped.

The ctrlsrc floorplan (committed in 1be087c as scripts/floorplan.py, sha1
90a9c88ebbae) brings the sample counters and the branch controls' flip-flops into the
control box. Its seed 2 meets every clock. The routed Fmax of each clock
is listed below in MHz.

| Clock                  | Target | Seed 2 (committed) | Seed 1 | Seed 3 | Seed 4 |
|------------------------|--------|--------------------|--------|--------|--------|
| clk_core               | 49.15  | 51.14              | 52.14 | 51.58 | not routed |
| core.clk_lms           | 49.15  | 122.29             | 121.26 | 107.03 | - |
| rx_group[0] (TXA)      | 138.27 | 168.04             | 176.90 | 173.91 | - |
| rx_group[1] (TXB)      | 138.27 | 166.42             | 179.66 | 169.78 | - |
| rx_group[2] (RX)       | 138.27 | 140.63             | 128.57 | 139.43 | - |
| out_port (OUT)         | 138.27 | 165.02             | 171.85 | 157.70 | - |
| clk_usb                | 60.00  | 139.51             | 139.47 | 129.10 | - |
| clk_sdram_shift        | 122.88 | 182.95             | 180.47 | 188.25 | - |
| clk_sdram              | 122.88 | 1282.05            | 1406.47 | 1282.05 | - |
| wall time              |        | 9,217 s            | 10,413 s | 9,806 s | - |

nextpnr exits with status 0 on seeds 2 and 3, with no hold line. The core
clock's critical path now starts inside the control box and has 6.47 ns
of logic and 13.09 ns of routing (19.56 ns against 20.35 ns):

    Info:    routing  1.78  2.18 Net trace_index[1] (62,54) -> (73,44)
    Info:    routing  1.32 13.44 Net core.lms_block_ok[2] (65,44) -> (56,54)
    Info:    routing  1.25 16.06 Net core.u_lms_sched.commit_now (56,55) -> (66,48)
    Info: 6.47 ns logic, 13.09 ns routing

`make signoff-routed` on seed 2: no hold line, all ten DCC nets routed,
clk_lms to clk_core met (hold 0.205 ns), the LMS clock's DCC enable met
(route 1.639 ns, hold 1.169 ns, setup 13.506 ns), and clk_core to
clk_lms missing the assumed-figure hold bound on 29 of 5,306 paths by up
to 0.395 ns (known issue 4 of the README). ecppack packed its
configuration (2,168,797 bytes). The RX group meets its clock by 2.4 MHz
only.

Seed 3 meets every clock too (critical path 6.55 ns of logic and
12.84 ns of routing). `make signoff-routed` on it gives the same picture:
no hold line, all DCC nets routed, the enable met (hold 1.703 ns, setup
12.972 ns), clk_lms to clk_core met, and clk_core to clk_lms missing the
assumed-figure bound on 33 paths by up to 0.402 ns. Its configuration
packs as well. The RX group has 1.2 MHz of margin on seed 3.

Seed 1 meets the core clock (52.14 MHz) and every other clock but the RX
group, 128.57 MHz against 138.27. Its critical path is one net: the
group's link-reset flag, placed at (64,20) near the top centre, fans out
to the bit aligner beside the RX bank at (5,84):

    Info:    routing  6.07  7.49 Net link_in_reset[2] (64,20) -> (5,84)
    Info: 0.86 ns logic, 6.92 ns routing

The flag also feeds the host status and the trace trigger, which pull it
towards the centre. A register copy of the flag for the aligner in the
shell, or a region for the group's control, would remove the path; neither
was tried. Seed 4 still had 25,143 arcs to route after 9,454 s and was
stopped. So the committed seed and seed 3 meet every clock, seed 1 misses
one and seed 4 did not route.

The placements of seed 2 are shown in placement_centre_s2.png (centre,
section 4) and placement_ctrlsrc_s2.png (ctrlsrc), drawn by
scripts/place_png.py with the branches in four shades of red, the link
groups in blue and the host bridge in green.

## 6. Not checked

make pnr itself was not run from a clean checkout after the floorplan
and the global order were committed. The runs above used its flags and
scripts byte for byte (floorplan sha1 90a9c88ebbae, global order sha1
9392183a2d26) on the netlist that make synth writes at commit 83cd690 and
later (sha1 c65e8c50e73d), and nextpnr gave the same placement for the
same inputs in sections 4 and 5, so make pnr is expected to reproduce
seed 2. The bitstreams were packed by hand with ecppack from each run's
configuration, not by make bit. The clk_core to clk_lms hold bound rests
on assumed DCC figures and misses on every routed seed. The RX group's
margin is 1.2 to 2.4 MHz on seeds 2 and 3, and seed 1 misses it. The
routed netlist was not simulated.
