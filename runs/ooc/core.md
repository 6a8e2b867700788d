# Core Control Out of Context

## 1 Run

pim_core was synthesized and placed alone with the four branches replaced
by register shells and the lms clock tied to the core clock, so that every
core-to-lms path is timed against one core period. The target is 66 MHz,
the prototype core clock of 49.152 MHz plus a third. The run is

    make core-timing

which runs yosys (`read_slang`, `synth_ecp5 -nowidelut`) and
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1`
on pim_lms alone and on pim_core. It was run on the RTL of the staged
LMS_MU, LMS_C and LMS_CTRL commands (commit dbc8544, unchanged up to
32c11ee) and on main before them (dd602ac), the latter and the experiment
of section 4 in clean exports of their trees. Only seed 1 was run.

## 2 Results

The routed results are listed below. TRELLIS_RAMW counts the LUT RAM cells.

| Commit | Unit | Fmax (MHz) | Target | TRELLIS_COMB | FF | EBR | TRELLIS_RAMW |
|---|---|---|---|---|---|---|---|
| dd602ac | pim_core | 54.24 | fail | 4,710 | 6,958 | 12 | 0 |
| dbc8544 | pim_core | 55.29 | fail | 4,884 | 7,196 | 12 | 0 |
| dd602ac | pim_lms | 128.55 | pass | | | | |
| dbc8544 | pim_lms | 128.55 | pass | | | | |
| 32c11ee, shallow arrays in LUT RAM (not committed) | pim_core | 77.82 | pass | 5,232 | | | 51 |

The staged parameters add 174 LUTs and 238 flip-flops to pim_core (three
pending commands with their 32-bit indices and compares, and the block's
step size and constant). The engine is unchanged.

## 3 Cause

The core misses 66 MHz on both commits, so the miss is older than the
staged commands. On both the critical path runs from the stager's command
queue through the lead and applied-index arithmetic into the pending list:

    Source u_stager.u_queue.u_array.mem.0.2.DOB3    clk-to-q 4.26 ns
    Sink   u_stager.u_pending.u_array.mem.0.0.DIB13
    Info: 8.86 ns logic, 9.23 ns routing

Both ends are DP16KD blocks. Since commit 3f65c8d the FPGA body of
cell_sram_1r1w maps every array of 256 bits or more to EBR, and the
16 x 105 queue and the 16 x 41 pending list qualify. The EBR output costs
4.26 ns before the first LUT, against about 0.4 ns from a fabric register.
The figure of 84.4 MHz in the README comes from commit 8c8104c, before that
mapping.

## 4 Fix Tried

With the FPGA body keeping arrays of 32 words or fewer in LUT RAM (the
STYLE rule of rtl/cells/fpga/cell_sram_1r1w.sv changed to
`DEPTH * WIDTH >= 256 && DEPTH > 32`), pim_core reaches 77.82 MHz and the
path starts at a fabric register:

    Source u_stager.u_queue.u_array.collide_q_TRELLIS_FF_Q.Q  clk-to-q 0.40 ns
    Info: 5.20 ns logic, 7.65 ns routing

The change was not committed. It moves every shallow array of the whole
design out of EBR, so its effect on the full place and route and on the
cell comparison under Icarus has not been checked.
