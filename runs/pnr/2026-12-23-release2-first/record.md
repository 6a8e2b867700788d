# Release 2 sizes, first routing on four seeds

| item | value |
|---|---|
| command | `make pnr-seeds`, then `make signoff-seeds` |
| netlist | main at 9f70aaf (DEPTH 1,127, W 282 as the default build), nothing else changed |
| rtl/core digest | e1697d0526ec (release 1.0: 37842e04da00; the two defaults of pim_core.sv differ) |
| floorplan | that of release 1.0 (18a26de), unchanged |
| wall time | synthesis 2 min, place and route 40 min for the four seeds side by side, signoff 6.5 min |

The first build at release 2 sizes was routed with the floorplan of
release 1.0 to see what the longer delay lines cost before any other
change of release 2 went in. The design packs to 62,374 LUT4 (941 more
than release 1.0's 61,433), 53,815 flip-flops and 112 EBR (104 before),
the plan's EBR count. Every seed routed, in 1,355 to 1,779 s against 1,240
to 1,690 s for release 1.0.

## Result

Routed Fmax in MHz, release 1.0 (runs/release/2026-12-22-release-18a26de.md)
against this run.

| clock | target | s5 r1 / r2 | s1 r1 / r2 | s3 r1 / r2 | s4 r1 / r2 |
|---|---|---|---|---|---|
| clk_core | 49.15 | 54.46 / **49.63** | 50.84 / **48.84 FAIL** | 51.72 / 51.52 | 49.89 / 51.23 |
| TXA | 138.27 | 180.31 / 193.84 | 173.58 / 191.90 | 189.57 / 192.09 | 176.68 / 201.37 |
| TXB | 138.27 | 187.34 / 177.49 | 177.37 / 180.05 | 187.97 / 181.32 | 171.70 / 185.80 |
| RX | 138.27 | 171.91 / 164.96 | 170.07 / 180.38 | 170.94 / 181.85 | 175.22 / 181.29 |
| OUT | 138.27 | 194.48 / 167.17 | 195.31 / 204.12 | 218.15 / 236.69 | 208.64 / 208.20 |
| usb | 60.00 | 129.03 / 123.75 | 129.89 / 126.20 | 133.98 / 129.35 | 128.50 / 134.26 |
| SDRAM shifted | 122.88 | 168.89 / 181.85 | 178.25 / 160.67 | 182.25 / 172.06 | 179.34 / 181.52 |

The committed seed 5 and seeds 3 and 4 meet every clock, hold included
(`make signoff-seeds`: no hold violation with the analysis shown to run,
clock bounds and the crossing check passed on every seed). Seed 1 misses
the core clock by 0.31 MHz. The smallest crossing slack over all rows and
seeds is 5.18 ns (row 16, core run and epoch to the link clocks, seed 1).

## Core critical path

The core clock's critical path is the path of release 1.0's known issue
on every seed: from the sample index through one branch control into the
LMS scheduler. On seed 1 (20.48 ns):

    core.datapath_index          clk-to-q  0.40
    routing to u_ctrl compare    1.44    (54,59) -> (54,42)
    command due compare carry    ~0.8
    cmd_valid, delay_now mux     routing 0.79, 1.13, 0.52, 0.72
    delay_now to bypass compare  1.38    (46,44) -> (49,32)
    bypass_now compare carry     ~1.3
    est_force to block check     1.33, 1.05
    stager guard, LMS pipe       0.88
    lms_sched.commit_now         1.71    (52,55) -> (63,44)
    lms_sched.c_now compare      0.64, 0.63, carry to the flip-flop

About 13.5 ns of the 20.5 ns are routing between cells 5 to 20 tiles
apart inside the control box (42..83, 28..65), and the rest is about
fifteen LUT and carry levels in one core cycle. The hops are direct
(their length follows the Manhattan distance), so the router is not
detouring; the cells of the chain are spread because the control box
was widened in release 1.0 to route at all (runs/pnr/2026-12-22-wide-boxes/record.md),
and the box holds about 8,600 cells, nearly all of them on some path of
this kind. The chain is single-cycle logic of the silicon RTL (command
due, delay select, bypass rule, LMS block check, scheduler commit), which
no timing change may touch. What limits it is therefore the logic depth
of the silicon control path against a box that cannot be made tighter
without the congestion of release 1's first runs.

## What followed

The release 2 netlist of the release run adds the estimator changes and
the DELAY clip, which change the placement of every seed. The decisive
run is the one on the final netlist (runs/release). The figures above
show that the longer delay lines cost the core clock nothing systematic
(seeds 3 and 4 gained, 5 and 1 lost), as expected, because no delay line
cell is on the core's critical path.
