# Memory Test Engine Out of Context

## 1 Run

The memory test engine (sdram_test, with its register crossing and the
FPGA body of cell_sync) was synthesized and placed alone on the
LFE5U-85F (grade 8, CABGA756). Its sdram side is timed at 164 MHz, a
third above the 122.88 MHz of the shifted clock, and its core side at
66 MHz. The run is reproduced by

    make sdram-test-timing                    # seed 1
    make sdram-test-timing TRACE_OOC_SEED=2

The controller, the writer and the readout are not part of the run; their
own figures are in `trace.md`.

## 2 Results

The timed RTL is that of commit 0f7e827.

| Seed | clk_sd (164) | clk_core (66) |
|------|--------------|---------------|
| 1    | 170.15       | 295.25        |
| 2    | 186.99       | 289.27        |

The utilisation on seed 1 is 1,928 TRELLIS_COMB, 869 TRELLIS_FF and 4
TRELLIS_RAMW (the step table). The worst sdram path on seed 1 runs from
the engine's busy flag through the start check and the MT_PHASE decode
into the enable of MT_PHASE:

    Info: 1.48 ns logic, 4.40 ns routing
    Info: Max frequency for clock   'clk_sd': 170.15 MHz (PASS at 164.02 MHz)

## 3 Cause and Fix

Each step was one seed-1 run of the same flow.

| Step | Change                                                     | clk_sd     | Worst path after the change |
|------|------------------------------------------------------------|------------|-----------------------------|
| 1    | first version                                              | 105.00 MHz | base plus length carry chain, start check, command decode into the engine's state |
| 2    | range checks registered, commands taken a cycle after the decode | 167.73 MHz | burst address into the row room and the length compare |
| 3    | row room in its own sizing step                            | 170.15 MHz | busy flag through the start check into the MT_PHASE enable |

The range checks depend only on configuration registers, so they are
taken a cycle after a write, long before the next request can arrive.
The sizing step costs one cycle a burst of up to 512 words.

## 4 Not Checked

nextpnr printed no hold analysis. The engine was not placed with the
rest of the design, so the shifted clock's figure in the full design and
the crossing check of rows 19 and 20 wait for the next routed run.
