<!-- ------------------------------------------------------------------------
     README.md : planted faults and the checks that caught them
     ------------------------------------------------------------------------ -->

# Planted faults

## 1 Method

The checks of the design are tested by planting faults in copies of it.
`scripts/mutants.py draw` picks lines at random, with a given seed, from the
committed text of the given files, among the lines where one of its fixed
operators applies, and appends one row per line to
`tests/cases/mutants.tsv`. `make mutants` runs `scripts/mutants.py run`,
which copies the tracked files into `build/mutants/<id>/`, applies the row's
edit there, checks that the copy still elaborates, and runs the row's make
target with a time-out. A row is caught when its check fails. The run fails
when a live row is missed, when an unmutated copy fails a check, or when
fewer than three rows (at least one of them in the constraints) are caught.

The operators are listed below.

| operator     | text        | fault                                                  |
|--------------|-------------|--------------------------------------------------------|
| arith-swap   | RTL         | binary `+` and `-` exchanged                           |
| eq-invert    | RTL         | `==` and `!=` exchanged                                |
| rel-invert   | RTL         | `<` and `>=`, `>` and `<=` exchanged                   |
| const-step   | RTL         | integer constant changed by one                        |
| shift-bit    | RTL         | one bit of a constant shift amount cleared             |
| ternary-swap | RTL         | operands of `? :` exchanged                            |
| cond-invert  | RTL         | `if (c)` becomes `if (!(c))`                           |
| frequency    | constraints | FREQUENCY value halved or cut by a tenth               |
| io-type      | constraints | IO_TYPE swapped (LVDS to LVCMOS25, LVCMOS33 to LVCMOS25) |
| pin-move     | constraints | LOCATE site moved to a free pin of the same bank       |
| pin-bank     | constraints | LOCATE site moved to a free pin of the other bank of its side |
| line-drop    | constraints | constraint line removed                                |

Each file is tied to the check that must catch a fault in it.

| files                                          | check                 | time-out |
|------------------------------------------------|-----------------------|----------|
| rtl/shell/host_*.sv                            | `host-test`           | 60 s     |
| rtl/core/pim_br_*.sv, rtl/core/pim_branch.sv   | `branch-test`         | 600 s    |
| rtl/core/pim_stager.sv, rtl/core/pim_lms*.sv   | `core-test`           | 600 s    |
| rtl/core/pim_est*.sv                           | `est-test`            | 600 s    |
| rtl/shell/trace_*.sv, rtl/shell/sdram_*.sv     | `trace-test`          | 600 s    |
| constraints/*.lpf                              | `signoff-constraints` | 300 s    |

Rows M006 and M007 were drawn when the constraints were tied to
`pins-check`, and keep that check. From M009 on, a constraints row is
checked by `signoff-constraints`, which packs the synthesized netlist of
the tree with the mutated constraints in nextpnr and compares what nextpnr
read with the specification, the interface document and the Trellis
database (runs/signoff/README.md). The copies share the netlist of the
main build, so `make mutants` synthesizes first. A draw can be limited to
chosen operators (`--operators frequency`).

An RTL copy counts as built when Verilator elaborates `alavus_top` from
`scripts/filelist_sim.f` with warnings allowed. A constraints copy counts as
built when every line is an LPF statement. A row whose copy does not build,
or whose original line is no longer in the file, is marked dropped and stays
listed. A line that has moved is found by its text.

The runner refuses a table whose rows are not the committed ones, and a
history in which a commit changes or removes a drawn row. Only the status
column may change after a draw.

## 2 Draws

The table was filled by the draws below, each committed before its rows
were run. The draws of seeds 6 to 8 were limited to the operator named
after the file (`--operators`).

| seed | count | files                             | rows       | commit  |
|------|-------|-----------------------------------|------------|---------|
| 1    | 2     | rtl/shell/host_*.sv               | M001, M002 | 568857c |
| 2    | 2     | rtl/core/pim_br_*.sv              | M003, M004 | 568857c |
| 3    | 1     | rtl/core/pim_stager.sv            | M005       | 568857c |
| 4    | 2     | constraints/alavus.lpf            | M006, M007 | 568857c |
| 5    | 1     | rtl/core/pim_br_*.sv              | M008       | ee0aee5 |
| 6    | 1     | constraints/alavus.lpf, frequency | M009       | bf91e17 |
| 7    | 1     | constraints/alavus.lpf, pin-move  | M010       | bf91e17 |
| 8    | 1     | constraints/alavus.lpf, pin-bank  | M011       | bf91e17 |
| 9    | 2     | rtl/core/pim_est*.sv              | M012, M013 | bf91e17 |
| 10   | 2     | rtl/shell/trace_*.sv, sdram_*.sv  | M014, M015 | bf91e17 |
| 11   | 2     | rtl/core/pim_lms*.sv              | M016, M017 | bf91e17 |
| 12   | 1     | rtl/shell/trace_*.sv, sdram_*.sv  | M018       | 04d0f38 |

For example, the first draw is:

    python3 scripts/mutants.py draw --seed 1 --count 2 --files rtl/shell/host_*.sv

## 3 Result

The result of `make mutants` from a clean clone of commit 28e42d5 is given
below. The first failure line is taken from each check's output.

| id   | line                  | fault                                                         | check       | outcome    | time   |
|------|-----------------------|---------------------------------------------------------------|-------------|------------|--------|
| M001 | host_reg_cdc.sv:97    | `stale <= 1'b0` becomes `1'b1` (stale answer never cleared)   | host-test   | caught     | 60.0 s |
| M002 | host_bridge.sv:51     | `ADDR_ID = 4'h0` becomes `4'h1`                               | host-test   | caught     | 0.2 s  |
| M003 | pim_br_fir.sv:44      | FIR history shifts on `phase != 7` instead of `phase == 7`    | branch-test | caught     | 21.7 s |
| M004 | pim_br_round.sv:7     | default `OW = 18` becomes `19`                                | branch-test | equivalent | -      |
| M005 | pim_stager.sv:166     | plan-select holdoff armed for every command but PLAN_SELECT   | core-test   | caught     | 49.4 s |
| M006 | alavus.lpf:58         | IOBUF line of `txb_d[3]` removed                              | pins-check  | caught     | 0.2 s  |
| M007 | alavus.lpf:183        | IOBUF line of `sdram_dq[18]` removed                          | pins-check  | caught     | 0.2 s  |
| M008 | pim_br_ctrl.sv:139    | staged-command accept condition inverted                      | branch-test | caught     | 26.0 s |

The checks failed with these lines:

    M002  %Warning-CASEOVERLAP: rtl/shell/host_bridge.sv:232:29: Case conditions overlap
    M003  FAIL u: 23669 mismatches
    M005  ERROR @204: delivery type 1 branch 2 index 185, expected type 1 branch 2 index 190
    M006  constraints/alavus.lpf build/flow/alavus.lpf differ: byte 2492, line 58
    M007  constraints/alavus.lpf build/flow/alavus.lpf differ: byte 8237, line 183
    M008  FAIL command: applied at 1, nothing due

M001 is caught by the time-out. The unmutated `host-test` takes 4 to 8 s.
In the first run, with a 300 s time-out, the testbench ended by itself after
183 s with its own errors:

    [target never answers] ERROR core reset recovers the bus
    [target never answers] ERROR held request was not sent after the reset
    FATAL: tb/unit/host/tb_host_bridge.sv:650: FAIL: simulation time limit

The time-out was then cut to 60 s to keep the run short. The vvp output
goes through a pipe, so the lines printed before the time-out are lost and
the runner reports only the time-out.

M005 was drawn at line 167. The line had moved to 166 in a later commit of
the stager and was found by its text. Its check stops in `core-tb`, and the
errors above are in `build/core/tb_core.log` of the copy.

The rows drawn later were run by `make test` from a clean clone of commit
f18df02, four checks at a time. Their outcomes are listed below.

| id   | line                  | fault                                                         | check               | outcome    | time    |
|------|-----------------------|---------------------------------------------------------------|---------------------|------------|---------|
| M009 | alavus.lpf:12         | `txb_clk` at 248.832 MHz instead of 276.48 MHz                | signoff-constraints | caught     | 11.3 s  |
| M010 | alavus.lpf:161        | `sdram_a[9]` moved from F20 to C19 (bank 1)                   | signoff-constraints | caught     | 12.3 s  |
| M011 | alavus.lpf:88         | `out_d[0]` moved from R27 (bank 3) to D30 (bank 2)            | signoff-constraints | caught     | 10.9 s  |
| M012 | pim_est.sv:295        | estimator phase test inverted                                 | est-test            | caught     | 31.1 s  |
| M013 | pim_est.sv:188        | `rx_offset == '0` becomes `!=`                                | est-test            | caught     | 27.4 s  |
| M014 | sdram_ctrl.sv:179     | reset value of `write_next` becomes 1                         | trace-test          | equivalent | -       |
| M015 | trace_capture.sv:422  | re-arm condition inverted                                     | trace-test          | caught     | 221.2 s |
| M016 | pim_lms.sv:369        | `-` becomes `+` in the imaginary part of a correlation        | core-test           | caught     | 37.8 s  |
| M017 | pim_lms.sv:477        | `+` becomes `-` in the scale product                          | core-test           | caught     | 49.8 s  |
| M018 | trace_writer.sv:60    | `flush` on `end_seen == end_ack` instead of `!=`              | trace-test          | caught     | 116.9 s |

The checks failed with these lines (from each copy's logs):

    M009  constraints_check: clock txb_clk: 248.83 MHz, the clock table gives Link edge clock (ECLK) 276.48 MHz
    M010  constraints_check: sdram_a[9]: pin C19, N pin , bank 1, LVCMOS33; the pin list gives F20, , 1, LVCMOS33
    M011  constraints_check: out_d[0]: pin D30, N pin D31, bank 2, LVDS25; the pin list gives R27, T27, 3, LVDS25
    M012  FAIL im3: simulator exit 1, 0 results for 1 requests
    M013  FAIL im3: late expected 0 got 1; lock expected 1 got 0; lag expected 20 got 0; delay expected 297 got 280
    M016  lms_check: core slot 10 term 0 tap 0: got (-39, -39), model (-39, 39)
    M017  lms_check: slot 2 term 0 tap 0: got (-2390, -14039), model (3013, -2955) (den 64, kk 584703)
    M018  FAIL 507001807 ps A ten streams, host trigger: readout word 17 at 000008c5: ff0008c5, expected 008e82ed

M015 is caught by the 120 s time-out of `trace-sim`: the slow-corner
simulation printed nothing before it was stopped, so the runner reports
only the failing recipe. M011 also moves the pin off the bank of the OUT
group, which the bank plan names (`out_d[0]: on bank 2, the plan puts it
in bank 3`). M010 keeps its bank and I/O type, so only the pin list
catches it.

## 4 Equivalent rows

M004 changes the default of the OW parameter of `pim_br_round`. Every one of
its thirteen instantiations sets OW, so the default is never used. The flattened
`pim_branch` netlists of the copy and of the unmutated design, written by
yosys (`read_slang`, `proc`, `flatten`, `write_rtlil`), are identical byte
for byte. The row was missed in the first run, marked equivalent, and M008
was drawn in its place.

M014 sets the reset value of `write_next` in `sdram_ctrl.sv` to 1. The
register is read only in S_OPEN, and S_OPEN is entered only from S_IDLE
in the cycle that writes `write_next`, so the reset value is never used.
The row was missed by `trace-test` in its first run. A miter of the
original and the mutant controller (yosys `miter -equiv`, every output
compared, reset held in the first cycle, registers started equal, T_INIT
8 and REFRESH_PERIOD 40 so that the counters stay small) was proved with
sby and `abc pdr` in 107 s. With the default T_INIT of 24,576 the same
proof had not ended after 15 minutes and was stopped, so the proof holds
for the reduced counters, and the argument above for the full ones. The
same set-up returned FAIL within a second
on a copy that also writes `rd_ack` into `write_next`, so the proof is not
vacuous. The row was marked equivalent and M018 drawn in its place.

## 5 The runner fails on a miss

A trial table outside the committed one held two no-op rows, one on
`host_ft245.sv:129` (check `host-test`) and one on `alavus.lpf:9` (check
`pins-check`). Both were reported as missed and the run failed:

    M901  host-test    host_ft245.sv:129   no-op   missed   6.8 s  check passed on the mutant
    M902  pins-check   alavus.lpf:9        no-op   missed   0.1 s  check passed on the mutant
    mutants: FAIL: missed M901, M902; 0 rows caught, at least 3 needed (draw more); no constraint row caught (draw one)

A second trial table held a row whose edit does not parse and a row whose
line is not in the file. They were reported as `dropped: does not build`
(Verilator: syntax error at `host_reg_cdc.sv:97`) and `dropped: line gone`.
In a scratch clone, a commit that changed a drawn row and a table with a
row removed were both refused by the runner. A run of the table before its
first commit was refused as well.

## 6 Runs

The runs of the committed table are listed below. They ran with three
checks in parallel on a shared machine (15 cores, load average 10 to 28),
and from commit bf91e17 on with four (load average 20 to 45).

| commit             | rows run | caught | missed   | wall time | result |
|--------------------|----------|--------|----------|-----------|--------|
| 568857c            | 7        | 6      | 1 (M004) | 201 s     | FAIL   |
| ee0aee5            | 7        | 7      | 0        | 137 s     | PASS   |
| 31c2d90            | 7        | 7      | 0        | 112 s     | PASS   |
| 28e42d5            | 7        | 7      | 0        | 132 s     | PASS   |
| bf91e17, work tree | 16       | 15     | 1 (M014) | 330 s     | FAIL   |
| 04d0f38, M018 only | 1        | 1      | 0        | 121 s     | PASS   |
| f18df02            | 16       | 16     | 0        | 344 s     | PASS   |

The first run took longest because M001 ran to the testbench's own limit.
Each run also runs every check once on an unmutated copy, which takes
63 to 100 s for `core-test`, 21 to 34 s for `branch-test`, 4 to 8 s for
`host-test`, 0.2 s for `pins-check`, 24 to 37 s for `est-test`, 84 to
125 s for `trace-test` and 11 to 15 s for `signoff-constraints`, depending
on the load.

## 7 Limits

Rows M006 and M007 are caught by `pins-check`, which regenerates the LPF
from the pin plan and compares it with the committed file, so they show
that the comparison runs. Both are also caught by `signoff-constraints`
when their edit is applied by hand (runs/signoff/README.md). The rows from
M009 on are caught by what nextpnr reads from the constraints after
packing. Place and route is not run on the mutants because it takes far
longer than the run allows, so no row shows a fault that only a routed
timing report would reveal.

A constraints copy is only checked for LPF syntax before its check runs,
so a fault that nextpnr would refuse still counts as built.

The copies are made from the work tree's tracked files. The recorded runs
used clean clones, so files being edited in the work tree did not enter
them.
