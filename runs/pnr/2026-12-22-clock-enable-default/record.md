# Clock enable edit on a quieter machine: seed 5 packed, four seeds

../2026-12-21-clock-enable/record.md routed seed 5 of the netlist with the
LMS clock made a core clock enable and met every clock, but packed no
configuration of it, and seeds 1, 3 and 4 did not finish beside CI and up
to seven other runs. These runs repeat that netlist with fewer runs beside
it, to pack seed 5 with `make bit` and to give the other three seeds the
time they need. No file under rtl/core changed (rtl/core digest
37842e04da00, as in the previous records).

## 1. Commands

Two fresh clones of commit a7a2cc2, each with an empty build folder,
started at 23:42 on 2026-12-21:

    make CLOCK_ENABLE=1 PNR_SEED=5 bit            # clone 1
    make CLOCK_ENABLE=1 PNR_SEED=5 pnr-seeds      # clone 2, seeds 5 1 3 4

Both syntheses wrote the same edited netlist as before (sha1
285c594b9b80). Beside the five nextpnr processes ran two CI runs at the
lowest priority with `TB_JOBS=6` (00:00 to 00:35 and 02:45 to 03:16) and
a set of directed top-level tests with `TB_JOBS=3` (00:58 to 01:12).

Since commit c8b86e0 these settings are the flow's defaults. CI at
c8b86e0 synthesized the same netlist (sha1 285c594b9b80), and the place
and route settings are unchanged, so `make bit` and `make pnr-seeds`
there repeat these runs.

## 2. Seed 5 and its bitstream

nextpnr is deterministic here: both seed 5 runs logged the same placement
and the same router rows as the run of the previous record (for example
`1029000 | 370462 651783 | 606 394 | 11341` in all three), and the two
configurations written in this run are byte for byte equal. Routing took
13,046 s (pnr-seeds) and 13,371 s (make bit), against 15,542 s in the
previous run, and `make bit` finished after 15,338 s in all, with

    ecppack build/flow/alavus.config build/flow/alavus.bit     2,168,797 bytes

| Clock (MHz) | Target | Placed | Routed |
|---|---|---|---|
| clk_core (LMS logic included) | 49.15 | 41.96 | 50.61 |
| TXA group (rx_group[0]) | 138.24 | 123.21 | 177.90 |
| TXB group (rx_group[1]) | 138.24 | 108.32 | 154.46 |
| RX group (rx_group[2]) | 138.24 | 106.88 | 160.62 |
| OUT (out_port.clk_sys) | 138.24 | 106.88 | 153.85 |
| clk_usb | 60.00 | 126.41 | 133.40 |
| clk_sdram_shift | 122.88 | 182.05 | 187.02 |

The core clock's critical path is the one of the previous record, 19.76
ns from `core.datapath_index` through branch 3's delay control (5.40 ns
logic, 14.36 ns routing). `make signoff-routed` passed on both routed
copies:

    hold_check: no hold violation in build/flow/seed_5/pnr.log; analysis shown to run by build/signoff/hold/pnr.log
    clock_probe: 9 DCCs, 38 nets written to build/signoff/routed/build_flow_seed_5/probe.json
    clock_bounds: PASS

No core-derived crossing is left to bound, every DCC net is routed, and
the only DCC enable in use is the core reset buffer's constant one.
Placement: placement_s5.png (make bit).

## 3. Seeds 1, 3 and 4

Remaining arcs during routing:

| Routing time | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|
| 3,600 s | 89,291 | 114,970 | 79,810 | 48,024 |
| 7,200 s | 52,088 | 58,047 | 40,031 | 26,622 |
| 10,800 s | 27,557 | 51,857 | 26,832 | 8,070 |
| 14,400 s | 10,468 | 43,613 | 7,158 | routed at 13,046 s |
| end | routed at 15,482 s | 39,193 at 16,505 s, stopped by the limit | routed at 15,855 s | |

Seed 1 meets every clock and seed 4 misses the RX group clock. Routed
Fmax in MHz:

| Clock | Target | Seed 5 | Seed 1 | Seed 4 |
|---|---|---|---|---|
| clk_core (LMS logic included) | 49.15 | 50.61 | 49.55 | 49.98 |
| TXA group (rx_group[0]) | 138.24 | 177.90 | 177.78 | 174.19 |
| TXB group (rx_group[1]) | 138.24 | 154.46 | 170.30 | 158.63 |
| RX group (rx_group[2]) | 138.24 | 160.62 | 138.77 | 126.55 |
| OUT (out_port.clk_sys) | 138.24 | 153.85 | 153.07 | 167.39 |
| clk_usb | 60.00 | 133.40 | 127.53 | 135.56 |
| clk_sdram_shift | 122.88 | 187.02 | 165.73 | 175.16 |
| placed clk_core | | 41.96 | 43.14 | 44.83 |

nextpnr constrains the link clocks at 138.27 MHz, so the RX group of
seed 1 passes its constraint by 0.50 MHz. Seed 1's core path, 20.18 ns
(6.41 ns logic, 13.77 ns routing), runs from `core.datapath_index` to
branch 2's estimator command. Seed 1's RX group path and seed 4's failing
one start at the link reset flag of the RX group, placed near the die
centre and routed to the bit aligner beside the RX bank:

    seed 1:  routing  5.47  6.92 Net link_in_reset[2] (48,21) -> (3,92)
    seed 4:  routing  5.71  7.61 Net link_in_reset[2] (55,23) -> (6,93)
    seed 4:  0.86 ns logic, 7.04 ns routing

`make signoff-routed` with `ROUTED=build/flow/seed_1` and with
`ROUTED=build/flow/seed_4` passed as for seed 5: no hold violation, every
DCC net routed and no DCC copy of the core clock.
`make bit-seeds PNR_SEEDS="5 1"` packed both configurations (2,168,797
bytes each). Placements: placement_s1.png, placement_s4.png.

make pnr-seeds ended after 18,473 s, when the 18,000 s limit stopped
seed 3 (exit 124), with its own verdict:

    == seed 5: nextpnr exit 0
    == seed 1: nextpnr exit 0
    == seed 3: nextpnr exit 124
    == seed 4: nextpnr exit 1
    pnr-seeds: committed seed met, 1 of 3 others met

## 4. Reading

The committed seed and seed 1 meet every clock, hold included, with the
core-LMS paths timed by nextpnr as one clock, and both configurations
pack. This is the first flow that closes the core-LMS hold without an
assumed DCC delay, so it became the default at commit c8b86e0
(`CLOCK_ENABLE=1`, `PNR_SEED=5`, `PNR_SEEDS` 5 1 3 4). The margins are
thin: 1.46 and 0.40 MHz on the core clock, and 0.50 MHz on seed 1's RX
group. Seed 4's RX group miss has the cause that known issue 1 of the
README gives for seed 1 of the netlist without the edit: the RX group's
link reset flag is placed about 45 columns and 70 rows from its bank.
Routing stays slow: 13,046 to 15,855 s for the three seeds that finished,
and seed 3 was stopped by the limit with 39,193 arcs left.

## 5. Not checked

The routed netlist was not simulated. The EBR part of the edit is
compared structurally, not proved, and the edit's proof is of logic only,
with zero-delay models. The machine was not free of other work, so the
routing times say little about a machine of its own.
