# Trace Capture Out of Context

## 1 Run

Trace capture with its FIFOs, readout and SDRAM controller (trace_unit,
everything of trace_subsystem except the pins) was synthesized and placed
alone on the LFE5U-85F (grade 8, CABGA756) with the FPGA bodies of the
cell wrappers. The SDRAM clock domain, which runs on the shifted copy of
the 122.88 MHz clock, is timed at 164 MHz, the core side at 66 MHz and the
usb side at 80 MHz. The run is reproduced by

    make trace-timing                      # seed 1
    make trace-timing TRACE_OOC_SEED=2     # and 3, 4

which runs

    yosys -p "read_slang <ECP5 cells> <cells fpga> <trace RTL> --top trace_unit; synth_ecp5 -nowidelut ..."
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed N \
        --pre-pack clocks.py    # clk_shift 164, clk_core 66, clk_usb 80

The I/O registers need pinned I/O, so they are placed separately by
`make trace-pins`: the controller and sdram_phy on the board's SDRAM pins
from constraints/alavus.lpf, clocked by PLL A of shell_clocks.

## 2 Results

The maximum frequencies on four seeds are listed below. The timed RTL is
that of commit 5d00065.

| Seed | clk_shift (164) | clk_core (66) | clk_usb (80) |
|------|-----------------|---------------|--------------|
| 1    | 184.84          | 119.92        | 167.56       |
| 2    | 182.08          | 111.35        | 164.10       |
| 3    | 192.57          | 114.80        | 160.49       |
| 4    | 188.57          | 113.66        | 166.61       |

The utilisation on seed 1 is listed below.

| TRELLIS_COMB | LUT4  | CCU2C | TRELLIS_FF | DP16KD |
|--------------|-------|-------|------------|--------|
| 4,039        | 3,327 | 285   | 2,653      | 3      |

The SDRAM side is limited by the trace FIFO's block RAM, whose clock to
output is most of the cycle:

    Info: Max frequency for clock 'clk_shift': 184.84 MHz (PASS at 164.02 MHz)
    Info:   clk-to-q  4.26  4.26 Source trace_fifo.mem.0.1.DOB4
    Info: 4.26 ns logic, 1.15 ns routing

The routed cross-domain paths on seed 1 are listed below. Each ends in a
synchronizer or in a register that samples a bus held stable by a
handshake.

| From      | To        | Delay   | Path                                           |
|-----------|-----------|---------|------------------------------------------------|
| clk_core  | clk_shift | 2.41 ns | end word count, sampled after its toggle       |
| clk_shift | clk_core  | 1.13 ns | trace FIFO read pointer into its synchronizer  |
| clk_shift | clk_usb   | 2.89 ns | block read answer, sampled after its toggle    |
| clk_usb   | clk_shift | 1.40 ns | block read address and count, after the toggle |

The placed pin build reports every SDRAM pin register in its I/O cell and
the shifted clock met through those registers:

    check_iologic: 57 pins, 0 problems
    Info: 	            SIOLOGIC:      57/    141    40%
    Info: Max frequency for clock '$glbnet$clk_shift': 180.28 MHz (PASS at 122.88 MHz)

## 3 Cause and Fix

The first version missed the shifted clock by a wide margin. Every step
below was one seed-1 run of the same flow; the steps are listed in order.

| Step | Change                                                         | clk_shift   | Worst path after the change |
|------|----------------------------------------------------------------|-------------|-----------------------------|
| 1    | first version                                                  | 97.44 MHz   | writer burst sizing |
| 2    | writer sizing over three registered steps, pointer copies registered | 106.20 MHz | readout chunk and room |
| 3    | readout chunk and room registered, words in flight as a flag   | 135.23 MHz  | controller request choice |
| 4    | controller chooses in IDLE and opens the row a cycle later     | 152.79 MHz  | readout chunk size |
| 5    | chunk size in two steps, FIFO room registered                  | 166.81 MHz  | Gray pointer decode |
| 6    | Gray decode bit by bit, not as a chain                         | 161.11 MHz  | block RAM into the writer's word select |
| 7    | fabric register after the block RAM's output                   | 161.55 MHz  | writer pop into the FIFO's load |
| 8    | writer pops at the lower word and keeps the upper one, pop registered | 193.84 MHz | block RAM clock to output |

The burst sizing of the writer had compared the FIFO level with the row
room and the remaining words in one cycle. It now works them out over three
registered steps from values that only grow while no burst runs, and starts
a burst only after four quiet cycles, which costs four cycles a row. The
readout sizes its chunks the same way. The controller takes a request in
IDLE and issues ACTIVE in the next cycle, so the choice and the row address
come from registers; refresh is issued from the same step.

The block RAM's clock to output is 4.26 ns, so the FIFO copies its word into
a plain register before the writer selects a half of it. The writer pops an
entry when its lower word goes out and keeps the upper word, so the pop can
be registered and the next entry is still in the output register when it is
wanted.

The first placed pin build failed to pack: the four DQM registers always
hold one value, synthesis merged them into one, and one register cannot
sit in four I/O cells. DQM now leaves through ODDRX1F cells with both halves
equal, which are not merged.

## 4 Not Checked

nextpnr prints no hold analysis for these runs. The paths between the I/O
registers and the pads carry no pad delay in nextpnr's model, so the SDRAM
interface is closed by the budget in the specification and by the
testbench corners, not by this run. The DQ drive enable has no I/O register
and its delay to the pads is not reported; the controller raises it a cycle
before the first word.

## 5 Rerun With Trace Connected

The unit was timed again on the RTL of commit 4068a06, which adds the
buffer size register (a mask on the writer's and the capture's word
address, and a shifted capacity) and otherwise leaves the unit as above.
The run is the same `make trace-timing` on seeds 1 to 4.

| Seed | clk_shift (164) | clk_core (66) | clk_usb (80) |
|------|-----------------|---------------|--------------|
| 1    | 169.15          | 115.55        | 196.35       |
| 2    | 167.93          | 106.27        | 182.58       |
| 3    | 192.12          | 110.07        | 187.34       |
| 4    | 188.93          | 112.01        | 166.86       |

The utilisation on seed 1 is 4,421 TRELLIS_COMB, 2,760 TRELLIS_FF and 3
DP16KD, against 4,039, 2,653 and 3 before. The worst
shifted-clock path is still the trace FIFO's block RAM into its output
register, now with more routing:

    Info:   clk-to-q  4.26  4.26 Source trace_fifo.mem.0.1.DOB5
    Info: 4.26 ns logic, 1.65 ns routing
    Info: Max frequency for clock 'clk_shift': 169.15 MHz (PASS at 164.02 MHz)

Seeds 1 and 2 keep 3 % over the 164 MHz target, which is itself a third
above the 122.88 MHz clock. The routed cross-domain paths on seed 1 end as
before in synchronizers or in registers that sample a field held across
its toggle: core to sdram 4.72 ns (end word count into the writer's
remaining count), sdram to core 1.00 ns, sdram to usb 1.51 ns, usb to sdram
1.43 ns. nextpnr printed no hold analysis. The pin build (`make
trace-pins`) was not rerun, because sdram_phy and the controller did not
change.
