# Branch Out of Context

## 1 Run

The branch and three of its units were synthesized and placed alone on the
LFE5U-85F (grade 8, CABGA756) with the FPGA bodies of the cell wrappers, and
timed at 66 MHz, the prototype core clock of 49.152 MHz plus a third. The
run is reproduced by

    make branch-ooc

which runs, for each of pim_branch, pim_br_basis, pim_br_nco and
pim_br_halfband,

    yosys -p "read_slang <branch RTL> rtl/cells/fpga/cell_sram_1r1w.sv rtl/cells/fpga/cell_rom_2r.sv \
              --top <unit>; synth_ecp5 -nowidelut -top <unit> -json <unit>.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1 --json <unit>.json

and prints the maximum frequency and the utilisation of each unit. The
figures below are from commit 8e9057a of the RTL.

## 2 Results

The routed results are listed below. LUT4 counts the logic LUTs, carry the
LUTs in CCU2C carry cells, and LUTRAM the DPR16X4 cells of the small SRAMs
(shadow set, deltas, receive and estimate rings).

| Unit | Fmax (MHz) | TRELLIS_COMB | LUT4 | Carry | FF | EBR | MULT18X18D | LUTRAM |
|---|---|---|---|---|---|---|---|---|
| pim_branch, DEPTH 1024 | 85.64 | 9,640 | 6,388 | 2,400 | 8,180 | 10 | 21 | 81 |
| pim_branch, DEPTH 1127 | 87.90 | 9,849 | | | 8,188 | 12 | 21 | 81 |
| pim_br_basis | 102.56 | 2,571 | 1,897 | 604 | 1,272 | 0 | 5 | 0 |
| pim_br_nco | 167.00 | 759 | 395 | 318 | 746 | 2 | 4 | 0 |
| pim_br_halfband | 115.69 | 1,429 | 1,095 | 284 | 1,148 | 0 | 0 | 0 |

The DEPTH 1127 line is the same flow with `-G DEPTH=1127` on read_slang,
run by hand. Its delay lines take three EBR per carrier instead of two.

The basis generator holds its five multipliers and no EBR. The NCO holds
one multiplier for the phase product W x n, three for the mixing and two
EBR for the 1,024-word sine and cosine table read through two ports. Every
multiplier of the branch is an 18 x 18 MULT18X18D: 5 basis, 4 NCO and 12
FIR.

The critical path of the branch is in the tick-cycle logic of the command
stage:

    Info: Max frequency for clock 'clk': 85.64 MHz (PASS at 66.00 MHz)
    Info: 4.59 ns logic, 7.09 ns routing

It runs from the index register of a pending command through the 32-bit
compare against the sample index, the run-length compare against D + 16,
and into the bypass flag (pim_br_ctrl). The basis alone is limited by the
envelope sum that feeds the mm rounding (3.37 ns logic, 6.38 ns routing).

## 3 Cause and Fix

The first version read the FIR coefficients and history through 8:1 muxes
and rounded every term with the bias added after the product sum. Placement
reported 74.9 MHz (default seed) and 67.1 MHz (seed 1), but router1 did not
converge: both runs still had 400 to 600 overused wires after 25 minutes and
were stopped. The muxes in front of the twelve FIR multipliers were the
congested region.

The FIR coefficients and history became rotating rings, so tap k is always
in slot 0 and the multipliers read registers directly. Router2 then
finished in 2 min 42 s but at 58.69 MHz: the worst path was the basis T2
rounding, a 37-bit sum, a 38-bit bias add, the shift and a compare for the
saturation (4.58 ns logic, 12.46 ns routing). Router1 was stopped again
after 10 minutes with 132 overused wires left.

The half-LSB bias now rides in the first product of each pair, which is held
anyway, so the second cycle has one add, the shift and a sign-bit test for
the saturation. The same bias moved into the FIR accumulator start and the
shift-add centre sums, and the envelope factor mm moved into S1, where it
has a cycle for its sum and one for its rounding. Router1 converged in 3 min
13 s at 85.64 MHz. The comparison is listed below.

| Version | LUT4 | CCU2C | TRELLIS_COMB | Router | Result |
|---|---|---|---|---|---|
| 8:1 muxes, bias after the sum | 7,236 | 1,579 | 11,570 | router1 | not converged after 25 min |
| FIR rings | 6,112 | 1,580 | | router2 | 58.69 MHz, fail |
| FIR rings | 6,112 | 1,580 | | router1 | not converged after 10 min |
| rings, held bias | 6,388 | 1,200 | 9,640 | router1 | 85.64 MHz, 3 min 13 s |
| rings, held bias | 6,388 | 1,200 | 9,640 | router2 | 70.64 MHz |

The unit tests compared every basis sample and residual with the model
before and after each change.

## 4 Open Points

Only seed 1 was routed for the record, and the branch has not yet been
placed inside pim_core or the full design, where four branches share the
DSP rows. The branch uses 9,640 LUT4 against the 6,600 of the
requirements' three per-branch unit estimates (delay lines and basis, NCO
and half-band, FIR and coefficient store), which the whole-design budget
must absorb. It uses 21 multipliers against 20 and 10 EBR against 14.

## 5 T1 Orthogonalization

Commit 082d9b0 subtracts the plan constant R from the envelope factor on
its way into the T1 product and reads a fourth plan-table word at
PLAN_SELECT. The branch and the basis generator were run again with
`make branch-ooc` (seed 1), and pim_branch also with seeds 2 and 3 on the
same netlist. The unchanged RTL of commit dd602ac was synthesized the same
way for comparison. Both use the EBR bodies of the small SRAMs of commit
3f65c8d, so the LUT and EBR counts differ from section 2.

The results are listed below.

| Unit | RTL | Seed | Fmax (MHz) | Router1 | TRELLIS_COMB | FF | EBR | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| pim_branch | dd602ac | 1 | not routed | stopped after 57 min, 49 overused wires left | 9,151 | 7,859 | 21 | 21 |
| pim_branch | dd602ac | 2 | 79.42 | 390 s | 9,151 | 7,859 | 21 | 21 |
| pim_branch | 082d9b0 | 1 | 78.88 | 47 s | 9,111 | 7,927 | 21 | 21 |
| pim_branch | 082d9b0 | 2 | 78.72 | 362 s | 9,111 | 7,927 | 21 | 21 |
| pim_branch | 082d9b0 | 3 | not routed | stopped after 25 min, 687 overused wires left | 9,111 | 7,927 | 21 | 21 |
| pim_br_basis | dd602ac | 1 | 102.56 | | 2,571 | 1,272 | 0 | 5 |
| pim_br_basis | 082d9b0 | 1 | 100.43 | | 2,584 | 1,306 | 0 | 5 |

The change adds 34 flip-flops to the basis generator (R in two pipeline
stages) and 68 to the branch, and no multiplier or EBR: the plan table
grows from 192 to 256 words inside the same block. The branch passes 66
MHz on both routed seeds with 19 % margin. Its critical path is unchanged
in kind, from the delta SRAM read through the LMS addition into the bank
write data:

    Info: Max frequency for clock 'clk': 78.88 MHz (PASS at 66.00 MHz)
    Info: 6.43 ns logic, 6.24 ns routing

The basis generator is limited by the T0 and s3 rounding (3.50 ns logic,
6.45 ns routing), not by the new subtraction, which sits alone between two
registers. The difference between the two versions is within the spread
between seeds. Router1 did not converge on one seed of each version (seed
1 of the unchanged RTL, seed 3 of the new one) within the time given on a
machine loaded with other jobs, so the routability of the branch out of
context depends on the seed in both versions. Seed 3 of the unchanged RTL
was not run.
