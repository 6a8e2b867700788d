<!-- ------------------------------------------------------------------------
     README.md : sign-off checks of the flow, first runs
     ------------------------------------------------------------------------ -->

# Sign-off checks, first runs

The checks of `mk/signoff.mk` were run on commit 04d0f38 (the LMS slice
on d857771) with nextpnr 0.11.1 and Yosys 0.69. `make signoff-test` (CI) takes about 25 s after
synthesis: the planted hold design, the clock-bound designs and the
constraint check. The netlist-edit check takes 5 s and its planted run
40 s. The routed check (`make signoff-routed`) was later run on three routed
seeds of the complete design; its results are in
../pnr/2026-12-21-shared-sites/record.md, section 5. On its first routed
run it found the LMS clock and the core reset unrouted (section 4 there),
which led to scripts/global_order.py.

## 1. Hold

nextpnr prints `N Hold/min time violations` only when N is above zero. The
planted design (`tests/cases/signoff/hold_planted.v`) clocks one flop from
`clk` and another from `clk` behind four kept LUT buffers, with one path
each way. nextpnr reports one violation, so its hold analysis runs on the
LFE5U-85F:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge chain[4]' -> 'posedge clk$TRELLIS_IO_IN':
    Info: clk-to-clk -0.72 -0.72 Net  (73,2) -> (74,2)
    Info:   clk-skew -0.89 -1.61 Net  (73,2) -> (74,2)
    Info:   clk-to-q  0.33 -1.28 Source late_launch_TRELLIS_FF_Q.Q
    Info:    routing  0.52 -0.76 Net late_launch (73,2) -> (74,2)
    Info:       hold -0.23 -0.99 Source early_capture_TRELLIS_FF_Q.M

The flagged path is the wrong one. It launches on the late clock and has
more hold margin than any path inside one clock. The path that does
violate hold, launched on `clk` and captured 0.72 ns of LUT delay plus
1.17 ns of routing later, is not reported. Its setup report adds the
clock delay instead of subtracting it:

    Info: Critical path report for cross-domain path 'posedge clk$TRELLIS_IO_IN' -> 'posedge chain[4]':
    Info: clk-to-clk  0.72  0.72 Net  (72,2) -> (71,2)

nextpnr 0.11.1 applies the delay between two related clocks (clocks with
one common driver through logic) with the wrong sign. The `clk-skew` term,
which is the only one for paths inside one clock net, has the right sign
(launch minus capture: 0.577 - 0.863 = -0.29 ns in the first trial). The
design has no clocks related through logic, because nextpnr does not trace
through a DCC, so its hold verdict covers the paths inside each clock and
the core-derived clocks are bounded separately (section 2).

`scripts/hold_check.py planted` requires the violation between the two
planted clocks and writes the nextpnr version as evidence.
`scripts/hold_check.py routed` then accepts a log only with that evidence
from the same nextpnr, with a timing analysis after `Routing complete`,
and with no hold line. It refuses the planted log itself
(`1 hold violations in build/signoff/hold/pnr.log`), a log without routing
(the full-design run stopped at its time limit: `the log has no completed routing`) and a
missing evidence file.

## 2. Core-derived clocks and DCC enables

The packed design shows the lms DCC fed from the core clock's global net,
not from PLL A:

    core.u_lms_clock.divider  DCCA  X67/Y0/TDCC3  CLKI = $gbuf$clk_core.CLKO, CE = phase
    $gbuf$clk_core            DCCA  X67/Y0/TDCC5  CLKI = PLL A CLKOS

nextpnr gives every arc of a global net 0 ns (all 20 sinks of the core
global and the hop to the lms DCC read back at 0.000 ns) and models no DCC
delay, so the routed skew between the two globals is 0 ns and the real lag
rests on the assumed figures of the specification's budget table. The DCC
enable nets are routed through fabric, 1.6 to 2.0 ns in the test design.

`tests/cases/signoff/clock_pair.sv` builds PLL A, the divide-by-two and a
clock gate from the FPGA cell bodies. In the clean copy every crossing
passes three kept LUTs; the planted copy adds a core flop straight into an
lms flop and a gate enable through a LUT. Results of `make
signoff-clocks-planted` (ns):

| copy    | crossing           | shortest | hold margin | setup margin | result |
|---------|--------------------|----------|-------------|--------------|--------|
| clean   | core to lms        | 2.307    | 1.207       | 16.839       | met    |
| clean   | lms to core        | 0.926    | 0.426       | 17.835       | met    |
| clean   | core to gated      | 1.949    | 0.849       | 16.718       | met    |
| clean   | divider enable     | 1.583 route | 1.113    | 13.562       | met    |
| planted | core to lms        | 1.058    | -0.042 (lms_direct) | 16.838 | VIOLATED |
| planted | gate enable        | -        | -           | -            | NOT FROM A FLOP |

A direct flop-to-flop path from the core into the lms domain needs 1.1 ns
with the assumed lag (0.2 ns hold, 0.6 ns DCC delay, 0.3 ns skew), and the
planted one misses it by 0.04 ns, so the planted result depends on its
placement (seed 1).

`make signoff-lms-slice` routes the real LMS engine (`pim_lms` with its
capture SRAMs) between core-domain registers on PLL A and the divide-by-two
(`tests/cases/signoff/lms_slice.sv`, seed 1, 68 s). nextpnr passes both
clocks (clk_lms 127.68 MHz, core 304.04 MHz against 49.15 MHz) and reports
no hold violation, but the bound fails:

    clk_core       clk_lms           2849   0.698   7.049   0.900   -0.402   12.796  VIOLATED
        hold   -0.391  engine.u_capture.bypass_q_TRELLIS_FF_Q_81.M
        153 hold and 0 setup endpoints violated in all
    clk_lms        clk_core            55   0.698   1.130  -0.300    0.198   18.115  met
    divider.divider                    clk_core        0.649    0.179   14.496  met

153 of 2,849 endpoints into the engine arrive less than 1.1 ns after the
core edge, the shortest at 0.698 ns. With no DCC delay (the lag then being
the 0.3 ns skew alone) every one of them would pass, so the verdict rests
on the assumed DCC delay, which no Lattice figure has confirmed. The
divider enable keeps 0.18 ns of hold margin. The full design feeds the
engine from the same kind of core registers, so the same paths are
expected there. A fix belongs in the FPGA body of the clock cells, not in
the silicon RTL: for example, the core clock can pass a second, always
enabled DCC so that both clocks see the same number of DCCs and the lag
shrinks to the skew. This has not been tried.

## 3. Constraints

`make signoff-constraints` packs the netlist with `constraints/alavus.lpf`
(13 s) and checks 116 ports and 27 clock constraints. Every inout port
must pack bidirectional with an output enable that is not a constant. On
the netlist of make synth with the clock enable edit (the sources of
b8dde20), all 40 did:

    constraints_check: PASS: 116 ports (40 inout), 26 clock constraints

`make signoff-constraints-planted` removes the output driver of
`sdram_dq[7]` and `usb_d[2]` in a copy of that netlist, as synthesis
leaves an output enable tied to 0, and ties the enable of `sdram_dq[20]`
and `usb_d[5]` to 0 with their buffers kept, and runs the check on it
(60 s):

    constraints_check: sdram_dq[7]: direction INPUT, interface gives inout
    constraints_check: usb_d[2]: direction INPUT, interface gives inout
    constraints_check: sdram_dq[20]: output enable constant (sdram_dq[20]$tr_io$invert_T 1111111111111111)
    constraints_check: usb_d[5]: output enable constant (usb_d[5]$tr_io$invert_T 1111111111111111)

nextpnr derives the link system clocks from whole picoseconds, 138.3 MHz
for 138.24 MHz, so a target counts as met within 0.05 % and the printed
precision. Hand-planted copies of the constraints, each caught:

| edit                                  | first line of the check                                            |
|---------------------------------------|--------------------------------------------------------------------|
| `sdram_a[3]` to G22 (no such pin)     | `ERROR: IO pin 'sdram_a[3]$tr_io' constrained to pin 'G22', which does not exist` |
| `sdram_a[3]` to A22 (taken)           | `sdram_a[3]: pin A22 ... the pin list gives F22`, `pin A22 is also taken` |
| `ref_clk` at 27.648 MHz               | `clock ref_clk: 27.65 MHz, the clock table gives Reference 30.72 MHz` |
| `txa_d[3]` as LVCMOS25                | `txa_d[3]: IO_TYPE LVCMOS25, interface gives LVDS25`               |
| row M006 (IOBUF of `txb_d[3]` gone)   | `txb_d[3]: IO_TYPE LVCMOS33, interface gives LVDS25`               |
| row M007 (IOBUF of `sdram_dq[18]` gone) | `sdram_dq[18]: settings DRIVE=None ..., the pin list gives DRIVE=8 SLEWRATE=FAST PULLMODE=NONE` |

M007 passed the check until the pin list gained its settings column
(commit f147c52), because nextpnr's default I/O type is LVCMOS33. With
`--run`, nextpnr logs an error in the packer and still ends normally, so
the check fails on any `ERROR:` line of the log.

## 4. Netlist edit

`make signoff-netlist-edit` compares the netlist as yosys wrote it with
the netlist after `scripts/absorb_lsr_inverters.py`:

    netlist_edit_check: cone 0,  17014 flip-flops (core.datapath_index_TRELLIS_FF_Q ...): equivalent
    netlist_edit_check: 87654 cells compared, 31739 flip-flops changed in 5 distinct cones, 1 LUT4 removed
    netlist_edit_check: PASS

Every cell outside the edit is compared for type, parameters and
connections. The 31,739 changed flip-flops fall into 5 distinct cones
(flip-flop parameters, LUT function and pin use), each proved by yosys
`equiv_make`, `equiv_simple` and `equiv_induct` on the yosys simulation
models of LUT4 and TRELLIS_FF. The proof covers the edit only; it takes
those models as the hardware. `make signoff-netlist-edit-planted` plants
three wrong edits in copies, and each fails:

| planted edit                                  | result                                  |
|-----------------------------------------------|-----------------------------------------|
| LSRMUX left at LSR on one moved flip-flop     | cone 5, 1 flip-flop: NOT PROVED          |
| LSR of one flip-flop moved onto another DCC   | cone 5, 1 flip-flop: NOT PROVED          |
| a LUT4 removed while a flip-flop reads it     | `removed while its output is still read` |

The check needs the netlist before the edit, which `make synth` does not
keep yet, so it is outside `make test`.

## 5. Not run

- `make signoff-routed` and `make signoff-seeds` on the whole design:
  the routed runs so far have no routed netlist and no detailed timing
  report on disk. The target was run on the routed clock-pair design
  instead (PASS), and fails with a clear message on a report without
  detailed timing.
- No planted hold violation inside one clock net was built; the hold
  evidence rests on the related-clock case above.
