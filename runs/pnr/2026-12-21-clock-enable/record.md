# LMS clock as a core clock enable

The clk_core to clk_lms hold bound of ../2026-12-21-clean-checkout/record.md
missed on 29 and 33 paths by up to 0.402 ns. Its cause was structural:
the divider's DCC took the core clock's global net as its input, so every
LMS flop saw the clock one DCC delay (assumed 0 to 0.6 ns) after the core
flops, and nextpnr, which gives a global arc 0 ns and treats the two nets
as unrelated, could neither see nor fix it. Both earlier attempts kept the
two clocks and tried to shrink the lag. This one removes the second clock
from the FPGA build. No file under rtl/core changed (rtl/core digest
37842e04da00, as in the previous records).

The runs were made on commit 0654d68, in which the edit was always
applied. Since commit eb97644 make synth writes the edited netlist beside
the placed one and CI proves it, but only `make CLOCK_ENABLE=1` places it,
because only one routed run of it finished and none was packed.

## 1. Change

After synthesis and the LSR edit, scripts/clock_enable_edit.py deletes
the divider's DCC (core.u_lms_clock.divider) and moves each of its loads
to the core clock, with the divider's phase flop ANDed into the load's
enable and, for a synchronous reset, into its LSR:

    absorb_lsr_inverters: 33954 LSR pins moved onto 2 global nets, 5 inverters removed
    clock_enable_edit: core.u_lms_clock.divider removed; 4069 flip-flops (2617 with a
      synchronous reset) and 8 EBR ports moved to its input clock with its enable, 30 LUT4 added

The DCC passes a core edge when its enable, held while the clock is low,
is high. The phase flop is on the core clock, so a core flop with phase in
front of its enable takes exactly those edges. The silicon RTL and the
FPGA cell bodies are unchanged, and the RTL testbench still runs the
gated clock. The LMS logic and every core-LMS path are now timed by
nextpnr as core paths of one period, hold included, and the LMS DCC enable
bound is no longer needed because the enable is an ordinary flip-flop
input.

make synth keeps alavus_synth.json (yosys) and alavus_lsr.json (after
the LSR edit) beside the placed alavus.json, and since eb97644 also
alavus_enable.json (after this edit). The edited netlist of commit
0654d68 has sha1 285c594b9b80; commit 6b83ad1 only added refusals to the
edit script, and the alavus_enable.json of eb97644 in CI is the same
file.

## 2. Checks of the edit

| check | result |
|---|---|
| `make signoff-clock-enable` (scripts/clock_enable_check.py) | 104,462 cells compared, the DCC removed, 30 AND gates added; 4,069 flip-flops in 8 configurations each proved equal to the old flop behind the DCC model with sby (`multiclock on`, `abc pdr`); 8 EBR ports compared on clock, CE and OCE only |
| `make signoff-clock-enable-planted` | polarity, ungated-reset and enable faults fail in the proof (counterexample); clock and EBR faults fail in the structure |
| `make signoff-netlist-edit` | LSR edit unchanged: 33,954 flip-flops in 5 cones equivalent |
| `make netlist-smoke` (commit 2a8e7de, same cells and connections as 0654d68) | PASS, 3634 residual lines, 0 mismatching words; latency checked on 128 capture pairs of each branch; 27 commands applied on time |
| `make signoff-constraints` | 116 ports, 26 clock constraints (the clk_lms constraint is gone); at 0654d68 the netlist of 2819e85 failed with `clock core.clk_lms (49.2 MHz) is not in the specification's clock table`, and since eb97644 the check accepts both netlists (27 and 26 clock constraints) |
| `make signoff-clocks-planted` | unchanged cases pass, and the clean test design checked with one DCC copy left out of `--derived` fails |

The smoke test simulates the netlist with no DCC on the LMS logic, so the
enables are exercised over 611 us of traffic with LMS windows on every
branch, against the model.

## 3. Place and route

Commands, in a fresh clone of 0654d68 with an empty build folder:

    make synth
    make pnr                                  # seed 2, beside:
    make pnr-seeds PNR_SEEDS="1 3 4 5"

Two more clones ran `make bit PNR_SEED=3` and `make bit PNR_SEED=4` from
the same netlist (the stage check kept it), and a third `make bit
PNR_SEED=5` an hour later, because make pnr-seeds did not yet write a
configuration. nextpnr is deterministic here: the seed 3 copy logged the
same placement and the same router rows (for example `223000 | 44209
177981 | 283 708 | 158305` remaining arcs) as the pnr-seeds run. The copies
of seeds 3 and 4 were stopped once it was clear they would finish after
the runs they copied. CI, a netlist simulation and up to seven nextpnr
processes shared the 15 cores.

Utilization: 61,364 TRELLIS_COMB (73 %), 53,328 TRELLIS_FF, 104 DP16KD,
102 MULT18X18D, 9 DCCA (the LMS clock's DCC and global are gone), against
61,334 and 10 without the edit.

Placed estimates, MHz (clk_lms no longer exists):

| Clock | Target | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| clk_core | 49.15 | 42.16 | 43.14 | 44.72 | 44.83 | 41.96 |
| TXA group | 138.24 | 137.97 | 129.13 | 126.10 | 140.37 | 123.21 |
| TXB group | 138.24 | 124.16 | 122.28 | 118.68 | 117.81 | 108.32 |
| RX group | 138.24 | 96.06 | 92.75 | 91.69 | 84.05 | 106.88 |
| OUT | 138.24 | 104.12 | 109.05 | 106.88 | 124.16 | 106.88 |
| placer wirelength | | 546,530 | 535,397 | 541,272 | 538,807 | 542,002 |

The committed netlist placed clk_core at 43.52 to 44.88 MHz and routed
at 51.14 and 51.58 MHz on seeds 2 and 3, so the edit costs no core clock
margin at placement.

Remaining arcs during routing:

| Routing time | Seed 2 | Seed 1 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| 3,600 s | 158,664 | 99,715 | 120,428 | 117,507 | 56,840 |
| 7,200 s | stopped | 62,521 | 78,957 | 57,554 | 33,121 |
| 10,800 s | | 47,850 | 57,341 | 36,921 | 23,603 |
| 14,400 s | | 24,277 | 48,027 | 22,577 | 6,576 |
| end | stopped at 6,086 s | 8,240 at 17,018 s, stopped at landing | 43,697 at 16,552 s, stopped | 7,206 at 17,089 s, stopped at landing | routed at 15,542 s |

The committed netlist's seed 2 had 68,183 arcs left at 3,609 s and
finished at 12,338 s on a like load (../2026-12-21-clean-checkout).
Seed 2 with the edit held at 128,000 arcs from 4,172 s on and was
stopped by hand after 6,086 s of routing, to give the other runs the
machine. At 22:23, with about 34 minutes of make pnr-seeds' limit left and seed 5
at 5,954 arcs, seed 5's `timeout` process was stopped by hand so that the
run could go on past the limit (make pnr-seeds records it with exit
status 137); seeds 1 and 4 were let run past it in the same way at 22:43.
Seed 3 was stopped by the limit.

Seed 5 finished routing after 15,542 s (`Program finished normally`)
and meets every clock:

| Clock (MHz) | Target | Seed 5 placed | Seed 5 routed |
|---|---|---|---|
| clk_core (LMS logic included) | 49.15 | 41.96 | 50.61 |
| TXA group (rx_group[0]) | 138.24 | 123.21 | 177.90 |
| TXB group (rx_group[1]) | 138.24 | 108.32 | 154.46 |
| RX group (rx_group[2]) | 138.24 | 106.88 | 160.62 |
| OUT (out_port.clk_sys) | 138.24 | 106.88 | 153.85 |
| clk_usb | 60.00 | 126.41 | 133.40 |
| clk_sdram_shift | 122.88 | 182.05 | 187.02 |

The core clock's critical path, 19.76 ns against 20.345 ns, starts at
`core.datapath_index` and runs through branch 3's delay control:

    Info:   clk-to-q  0.40  0.40 Source core.datapath_index_TRELLIS_FF_Q_16.Q
    Info:    routing  1.64  2.04 Net trace_index[8] (71,60) -> (54,55)
    Info: 5.40 ns logic, 14.36 ns routing

`make signoff-routed ROUTED=build/flow/seed_5` passed:

    hold_check: no hold violation in build/flow/seed_5/pnr.log; analysis shown to run by build/signoff/hold/pnr.log
    clock_probe: 9 DCCs, 38 nets written to build/signoff/routed/build_flow_seed_5/probe.json
    rst_core_n                         -             constant
    clock_bounds: PASS

Every DCC net is routed, no DCC copy of the core clock is left, and the
only DCC enable in use is the core reset buffer's constant one. The
core-LMS paths are inside clk_core, so nextpnr's own setup and hold
analysis covers them. Placement: placement_s5.png.

Seeds 1, 3 and 4 had not finished when the runs were stopped for this
record, so the committed seed and one other meeting every clock, as the
closure target asks, are not yet shown for the edited netlist.

## 4. Reading

The edit costs no timing: seed 5 routes the core clock at 50.61 MHz, in
the range of the committed netlist's 51.14 and 51.58 MHz, and every link
clock with more margin than those runs had. The router was the slow
stage. Routing took 15,542 s on seed 5 against 12,338 s for the committed
netlist's seed 2 on a like load, and seed 2 with the edit stalled. A
likely cause, not confirmed, is the new fabric net from the divider's
phase flop, which now reaches 1,224 flip-flop enables that had none, and
30 gates, over the LMS region, where the LMS clock's global carried the
gating before. Copying the phase flop per LMS unit in the edit, or giving
it one of the seven global networks left free, would take it off the
fabric.

make synth writes and CI proves the edited netlist on every run, so the
option stays correct as the design changes. It stays an option, `make
CLOCK_ENABLE=1`, and not the default, because one seed has finished and
none of its configurations was packed, while the default flow has two
routed seeds and a bitstream.

## 5. Not checked

make pnr-seeds at commit 0654d68 did not write configurations, and the
copy of seed 5 run with `make bit PNR_SEED=5` was still routing when this
record was written, so no bitstream of the edited netlist was packed.
nextpnr is deterministic on this flow (section 3), so that copy repeats
the routed seed 5. The routed netlist was not simulated. The EBR part of
the edit is compared structurally, not proved, and the edit's proof is
of logic only, with zero-delay models.
