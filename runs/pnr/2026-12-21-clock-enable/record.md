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

make synth keeps three netlists: alavus_synth.json (yosys),
alavus_lsr.json (after the LSR edit) and alavus.json (placed). The
netlist of commit 0654d68 has sha1 285c594b9b80; commit 6b83ad1 only
added refusals to the edit script and gives the same file.

## 2. Checks of the edit

| check | result |
|---|---|
| `make signoff-clock-enable` (scripts/clock_enable_check.py) | 104,462 cells compared, the DCC removed, 30 AND gates added; 4,069 flip-flops in 8 configurations each proved equal to the old flop behind the DCC model with sby (`multiclock on`, `abc pdr`); 8 EBR ports compared on clock, CE and OCE only |
| `make signoff-clock-enable-planted` | polarity, ungated-reset and enable faults fail in the proof (counterexample); clock and EBR faults fail in the structure |
| `make signoff-netlist-edit` | LSR edit unchanged: 33,954 flip-flops in 5 cones equivalent |
| `make netlist-smoke` (commit 2a8e7de, same cells and connections as 0654d68) | PASS, 3634 residual lines, 0 mismatching words; latency checked on 128 capture pairs of each branch; 27 commands applied on time |
| `make signoff-constraints` | 116 ports, 26 clock constraints (the clk_lms constraint is gone); the netlist of 2819e85 now fails with `clock core.clk_lms (49.2 MHz) is not in the specification's clock table` |
| `make signoff-clocks-planted` | unchanged cases pass, and the clean test design checked with one DCC copy left out of `--derived` fails |

The smoke test simulates the netlist with no DCC on the LMS logic, so the
enables are exercised over 611 us of traffic with LMS windows on every
branch, against the model.
