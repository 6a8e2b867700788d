<!-- ----------------------------------------------------------------------
     record.md : release 3 seeds after the residual fix, two link trials
     ---------------------------------------------------------------------- -->

# Release 3 Seeds After the Residual Fix, and Two Link Floorplans

| item | value |
|---|---|
| command | `make pnr-seeds PNR_TIMEOUT=14400` (seeds 1, 3, 4 and 5 side by side, the flow's flags, `--placer static --router router1`, control floorplan); trials by hand with the same flags and `ALAVUS_LINKS` |
| netlist | make synth of b8dde20 (BUILD_ID c13fc777), the one the residual fix leaves; later commits change no synthesis input |
| packed | 72,148 TRELLIS_COMB (86 %), 58,550 TRELLIS_FF (70 %), 288 TRELLIS_RAMW, 120 DP16KD, 102 MULT18X18D |
| machine | 15 cores; two to four nextpnr runs with a CI run and testbench runs beside them (load 9 to 13) |

## 1. Seeds

The table below gives each seed's outcome. No seed routed.

| seed | strict legaliser | annealer | router1 (323,158 arcs) | outcome |
|---|---|---|---|---|
| 1 | about 1 minute | 53 iterations, 1,892 s | 125,377 arcs still queued after 8,690 s and 485,000 iterations, 30 s per 1,000 iterations and slowing | stopped by hand, not routed |
| 3 | entered at 15:16, no line after it | | | stopped by hand after 74 minutes |
| 4 | about 1 minute | no line after iteration 10 (15:22); program counter sampled 7 times within 0x140 bytes of code | | stopped by hand after 68 minutes |
| 5 | about 1 minute | 1,741 s | 214,269 arcs still queued after 8,777 s | stopped by hand, not routed |

Seed 4 is the second seed whose annealer stopped printing after its
tenth iteration (seeds 1 and 3 did so in the release attempt of
9c0ae36). Its main thread stayed in one short loop, which suggests that
nextpnr's random site search never finds a site for some cell rather
than a slow annealer. The binary has no symbols, so the function was not
identified.

The placed estimates of seeds 1 and 5 against the targets (MHz):

| clock | target | seed 1 | seed 5 |
|---|---|---|---|
| clk_core | 49.15 | 44.92 | 43.34 |
| TXA (rx_group[0]) | 138.27 | 123.81 | 130.84 |
| TXB (rx_group[1]) | 138.27 | 112.17 | 117.05 |
| RX (rx_group[2]) | 138.27 | 100.87 | 98.41 |
| OUT (out_port.clk_sys) | 138.27 | 73.35 | 81.50 |
| clk_sdram_shift | 122.88 | 120.55 | 122.29 |
| clk_usb | 60.00 | 112.87 | 102.80 |

In the routed runs of releases 1 and 2 the routed link clocks came out
1.4 to 1.9 times their placed estimates and the core clock 1.2 times
(runs/pnr/2026-12-20-routed-seed2, 2026-12-21-clock-enable). At those
ratios OUT would still miss on both seeds.

## 2. Cause

A second run of seed 1 with `--no-route --write` and the same inputs
reproduced its placement (annealer iteration 53 at wirelength 728,811,
the same estimates). `scripts/domain_spread.py` on that placement gives:

    clock                                           flops  columns (10-90 %)      rows (10-90 %)
    clk_core                                        47342    2..124 ( 16..110)      2.. 93 ( 24.. 87)
    links.rx_group[0].port.clk_link                  2599    4.. 43 ( 10.. 37)      2.. 47 (  3.. 27)
    links.rx_group[2].port.clk_link                  2599    2.. 49 (  3.. 31)      2.. 81 (  9.. 62)
    links.rx_group[1].port.clk_link                  2599   40..124 ( 90..122)      2.. 32 (  3.. 18)
    clk_sdram_shift                                  1494   41.. 94 ( 47.. 85)      2.. 19 (  3.. 14)
    links.out_port.clk_sys                           1410   24..124 (111..124)     18.. 76 ( 32.. 61)

    clock                               loads  LSR driver                                 site       farthest
    links.rx_group[0].port.clk_link      2129  links.rx_group[0].port.test.reset_sync.sta (17, 11)   43
    links.rx_group[2].port.clk_link      2129  links.rx_group[2].port.test.reset_sync.sta (8, 59)    78
    links.rx_group[1].port.clk_link      2129  links.rx_group[1].port.test.reset_sync.sta (101, 9)   62
    links.out_port.clk_sys               1404  links.out_port.group.link_reset_sync.stage (119, 47)  110

The pins of TXA and RX are on the left edge at rows 32 to 44 and 47 to
59, those of TXB and OUT on the right edge at rows 32 to 44 and 47 to 74.
The receive groups were placed in the band along the top of the die
(seed1_placed.png, links in blue), north of their pins, and each group's
reset synchronizer, merged with that of its link test block, drives the
LSR of 2,129 flops spread over up to 78 tiles. OUT's logic lies at its
pins, but 43 flops of its core-to-link field synchronizer lie at the
core side (columns 24 to 99) and take the group's reset 110 tiles away.
The branch datapaths, free since release 3, fill the die below the band.
The router spent its time in congestion: rip-ups grew from 826 to 335,240
while the queue fell from 322,357 to 125,377 (seed 1).
`make pnr-seeds` ended with `committed seed MISSED, 0 of 3 others met`.

## 3. Link floorplans tried

Two trials, selected by `ALAVUS_LINKS` in scripts/floorplan.py, tried to
bring the groups to their pins. Seeds 1 and 5 legalised in about a minute
without them.

| trial | change | seeds 1 and 5 |
|---|---|---|
| `boxes` | every logic cell of a group held in a box of 26 columns at its pins (TXA and TXB rows 8 to 45, RX and OUT rows 46 to 88), 96 of its flops anchored and its reset chain held at the box centre | both still in the strict legaliser after 28 and 32 minutes, stopped |
| `anchors` | no boxes; the 96 flops anchored and the reset chain held beside the pins | both still in the strict legaliser after 22 minutes, stopped |

Both spreads ended at the same overlap as the default (COMB 10 to 12.5 %,
FF 6.5 to 10.8 %). The likely cause, not checked, is that the spread
fills the edges with branch cells, so holding a group at its pins means
ripping them up, and the legaliser's rip-up loop then does not end.

The floorplan script with the trial code and `ALAVUS_LINKS` unset (the
committed default) placed seed 1 exactly as the run above (iteration 53
at wirelength 728,811, OUT 73.35 MHz), so the trial code leaves the
default unchanged.

## 4. Not done

No routed result, hold check, crossing check, clock bound or bitstream
exists for release 3. Lowering the fill (in a hierarchical synthesis of
f42757e run by hand, the estimator's control takes 6,673 LUTs against its
estimate of 2,500, and the link test logic 5,571), or another placer, is
the remaining way; neither was tried here.
