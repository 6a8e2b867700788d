<!-- ------------------------------------------------------------------------
     record.md : four seeds with per-control copies of broadcast flops
     ------------------------------------------------------------------------ -->

# Four seeds with per-control copies of broadcast flip-flops (commit a31675f)

In the release run of commit 18a26de every seed met every clock, but the
core clock had thin margin on seeds 1, 3 and 4. On each of them the
critical path started at a flip-flop of `core.datapath_index` (net
`trace_index`), ran 2.0 to 2.3 ns of routing into one branch control's
delay compare, and went on through that control, the branch's estimate
force carry chain and block check into the stager and the LMS scheduler
(19.3 to 20.0 ns in all, 14 ns of it routing). The sample index loads in
the controls had stayed on the original flip-flop, one net across the
control box.

Commit a31675f, a side line that the flow did not keep (section 6),
extends `scripts/replicate_edit.py`. Every flip-flop read
by two or more branch controls gets one copy per control, named
`replica$c<n>$<original>`, and `scripts/floorplan.py` holds these copies in
the control box. Control loads are found as the floorplan finds them
(u_ctrl cell names, and flip-flops whose source is pim_br_ctrl.sv), so
1,628 flip-flops of pim_br_ctrl.sv that the previous edit counted as
branch datapath loads now count as control loads. The structural check
also requires every load of a copy to sit in the copy's own group and no
load of a group with a copy to be left on the original. No file under
rtl/core changed.

## 1. Commands and inputs

    git checkout a31675f
    make synth signoff-replicate signoff-replicate-planted
    make pnr-seeds           # seeds 5 1 3 4, four side by side
    make signoff-seeds

Nothing else ran on the machine during pnr-seeds (load about 10 on 15
cores) apart from short scripts, and `make signoff-routed` on seed 5 once
that seed had finished.

| item | value |
|---|---|
| commit | a31675f |
| rtl/core digest | 37842e04da00 |
| netlist sha1 | 3e2c859d2b17 |
| edit | 380 branch copies, 880 control copies, 6,984 loads moved, 195 originals deleted |
| netlist | 43,063 LUT4, 54,483 flip-flops (53,418 as yosys wrote it) |
| packed (seed 5) | 61,433 TRELLIS_COMB (73 %), 54,399 TRELLIS_FF, 104 DP16KD, 102 MULT18X18D, 9 DCCA |
| control box | 8,216 cells placed in it |

The edit and its checks printed:

    replicate_edit: 380 branch copies, 880 control copies, 6984 loads moved, 195 originals left without loads deleted
    replicate_edit: 380 branch and 880 control copies equal their originals, every moved load reads a copy of its flop for its own group
    replicate_edit: input fault planted in .../signoff/replicate/input.json
    replicate_edit: FAIL: 1 differences
    replicate_edit: load fault planted in .../signoff/replicate/load.json
    replicate_edit: FAIL: 1 differences
    replicate_edit: group fault planted in .../signoff/replicate/group.json
    replicate_edit: FAIL: 1 differences

The new group fault moves one control's load onto another control's copy
of the same flip-flop, which the old check would pass. The extended check
was also run on the netlist of the previous edit and failed it with 640
differences, the pim_br_ctrl.sv flip-flops that read branch copies.

The control copies are the sample index (128), the slot phase (4), the
sample strobe (4), the present flags (8), the staged command index,
plan and data fields (296), the LMS apply index (128) and the estimator's
result index, delay and offsets (312).

## 2. Routed Fmax

Routed Fmax in MHz. The baseline is the release run of commit 18a26de.

| clock | target | seed 5 before | seed 5 after | seed 1 before | seed 1 after | seed 3 before | seed 3 after | seed 4 before | seed 4 after |
|---|---|---|---|---|---|---|---|---|---|
| clk_core | 49.15 | 54.46 | 52.72 | 50.84 | 50.49 | 51.72 | **48.69** | 49.89 | 52.04 |
| RX group 0 | 138.27 | 180.31 | 177.81 | 173.58 | 159.44 | 189.57 | 180.96 | 176.68 | 161.92 |
| RX group 1 | 138.27 | 187.34 | 187.79 | 177.37 | 202.39 | 187.97 | 191.79 | 171.70 | 195.73 |
| RX group 2 | 138.27 | 171.91 | 177.27 | 170.07 | 188.39 | 170.94 | 183.12 | 175.22 | 187.41 |
| OUT | 138.27 | 194.48 | 191.35 | 195.31 | 217.30 | 218.15 | 214.18 | 208.64 | 181.19 |
| clk_usb | 60.00 | 129.03 | 131.16 | 129.89 | 140.21 | 133.98 | 136.09 | 128.50 | 129.92 |
| SDRAM shifted | 122.88 | 168.89 | 162.79 | 178.25 | 176.77 | 182.25 | 165.21 | 179.34 | 174.67 |
| placed clk_core | | 45.49 | 46.01 | 41.37 | 43.78 | 43.19 | 42.07 | 42.74 | 43.03 |

Seed 3 misses the core clock (nextpnr exit 1), and the verdict of make
pnr-seeds was

    pnr-seeds: committed seed met, 2 of 3 others met

The core clock gains 2.15 MHz on seed 4 and loses 1.74, 0.35 and 3.03 MHz
on seeds 5, 1 and 3. The link clocks stay 20 MHz or more above target.

## 3. Core critical paths

Routing hops of 0.6 ns or more, with the accumulated delay, from the
critical path of clk_core in each pnr_report.json:

    seed 5: 18.97 ns, 6.47 logic, 12.50 routing
      1.49   1.89  replica$b2$core.datapath_index (84,45) -> g_branch[2].u_branch.est_command carry (71,47)
      0.72   5.04  est_command (82,49) -> g_branch[2].u_branch.u_ctrl.delay_now (81,50)
      1.17   7.83  u_ctrl.delay_now (79,50) -> g_branch[2].u_branch.est_force carry (82,45)
      1.46  11.88  delta_dropped (81,44) -> g_branch[2].u_branch.lms_block_ok (54,45)
      0.88  12.94  lms_block_ok (54,45) -> core.u_stager.guard_valid (54,48)
      1.16  15.93  core.u_lms_sched.commit_now (56,55) -> core.u_lms (69,42)
    seed 1: 19.81 ns, 6.36 logic, 13.45 routing
      1.56   1.96  replica$b2$core.datapath_index (82,42) -> g_branch[2].u_branch.est_command carry (65,43)
      1.16   5.19  est_command (69,43) -> g_branch[2].u_branch.u_ctrl.delay_now (80,50)
      1.13   8.07  u_ctrl.delay_now (79,52) -> est_force carry (81,47)
      1.93  16.43  core.u_lms_sched.commit_now (56,55) -> core.u_lms (75,42)
    seed 3: 20.54 ns, 5.40 logic, 15.14 routing
      1.54   1.93  replica$b0$core.datapath_index (39,48) -> g_branch[0].u_branch.est_result_delay compare (56,47)
      1.30   5.62  est_result_delay (61,43) -> est_result_delay (50,48)
      1.66   8.76  u_ctrl.delay_now (49,50) -> g_branch[0].u_branch.est_force carry (49,31)
      1.20  14.06  lms_block_ok (50,44) -> core.u_stager.guard_valid (58,51)
      1.27  17.07  core.u_lms_sched.commit_now (55,55) -> core.u_lms (69,48)
    seed 4: 19.22 ns, 6.53 logic, 12.69 routing
      1.53   1.93  control 0 register (pim_br_ctrl.sv:135) (58,44) -> u_ctrl.lms_now carry (47,40)
      1.20   5.66  u_ctrl.lms_now (51,44) -> est_result_delay (44,48)
      1.45   8.92  u_ctrl.delay_now (45,51) -> g_branch[0].u_branch.est_force carry (43,33)
      1.56  16.18  core.u_lms_sched.commit_now (55,54) -> core.u_lms (73,41)

Every path ends at the same LMS scheduler flip-flop (named
`links.out_port.group.training_seen_..._TRELLIS_FF_Q` by yosys). The
first hop is now 1.5 ns, against 2.0 to 2.3 ns before, but on seeds 5, 1
and 3 it starts at a branch copy of the sample index, not at a control
copy. The compare carry chains that read the index (est_command,
est_result_delay) come from pim_br_ctrl.sv but are LUT and CCU2C cells
named after the branch, so both the edit and the floorplan treat them as
branch datapath. They read the branch copy, and the placer puts them at
the edge of the branch's quadrant beside the control box. Of the 310 loads
of branch 2's copies of the sample index, 224 are CCU2C cells of
pim_br_ctrl.sv. The rest of each path, through the control, the estimate
force chain and the block check into the stager and the LMS scheduler,
is as long as before, and it alone is 17.1 to 18.6 ns.

## 4. Routing time

| seed | router1 time |
|---|---|
| 5 | 1,527 s |
| 1 | 1,898 s |
| 3 | 2,130 s |
| 4 | 1,906 s |

The release run of 18a26de routed each seed in 1,240 to 1,690 s, and its
pnr-seeds took 2,218 s. Here pnr-seeds took about 2,510 s, and three
seeds routed 200 to 440 s beyond the slowest seed of the baseline. The
control box holds 880 more flip-flops than before.

## 5. Sign-off

`make signoff-seeds` passed (exit 0) on all four routed results, seed 3
included, because the routed sign-off bounds the crossings and hold and
does not judge Fmax. For every seed it printed

    hold_check: no hold violation in .../seed_<n>/pnr.log; analysis shown to run by .../signoff/hold/pnr.log
    clock_bounds: PASS
    crossing_check: PASS
    2445 crossing endpoints, 434 of them timed once in nextpnr's detailed report; nextpnr's arrival exceeds ours by 0.000 ns at most

and the global network of every DCC net was listed, with the planted hold
violation and the planted crossing faults caught first.

## 6. Reading

The per-control copies do not improve the core clock margin. The sample
index no longer reaches a control through one net across the box, but the
first hop that remains is the branch copy into the compare chains of
pim_br_ctrl.sv, and the path behind it is unchanged. One seed gains, three
lose, and seed 3 misses the core clock. Routing takes longer. A further
attempt would have to place the compare logic of pim_br_ctrl.sv with its
control (floorplan by source for LUT and carry cells, with the control
copies feeding them) or shorten the control to LMS scheduler chain, and
must be routed on all four seeds before it is kept.

The flow therefore keeps the edit of 18a26de, and the record stays as
the attempt that failed. The side line is in the history through a merge
that takes none of its changes.

## 7. Unchecked

The baseline's figures are those of the release record
(../../release/2026-12-22-release-18a26de.md). netlist-smoke was not run on the edited netlist, so the copies are
checked structurally only. No bitstream was packed (make bit-seeds not
run) and no placement picture was made.
