# Release 2 with the estimator's joint fit: EBR sites, then the core clock

| item | value |
|---|---|
| command | `make pnr-seeds`, four seeds side by side |
| netlist | integration of release 2 (DEPTH 1,127, W 282, centred window, DELAY clip, joint T0/T1 fit and peak on the correlation coefficient) |
| rtl/core digest | 81d72740f4ef |
| packed | 64,382 LUT4, 55,008 flip-flops, 117 DP16KD, 102 MULT18X18D |

Two runs of the same netlist decided the floorplan of release 2.

## 1. No legal placement (failed)

With the floorplan of release 1.0 every seed stopped after 471 iterations
of the analytic placer:

    Info: overlap: COMB=19.3%, FF=13.2%, RAM=15.0%, MUL=9.8%
    Info: Strict legalising 452 cells...
    ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.

The RAM overlap never fell. The estimator now holds 10 blocks (its capture
widened to three terms and a prefix memory of reference energies), so the
shared units need 22 EBR: estimator 10, LMS 4, stager 8. Their region was
the centre stretch of EBR row 46, columns 40 to 86, which has 20 sites in
the Trellis tile grid of the LFE5U-85F. The branch regions of branches 0
and 2 take the outer sites of rows 22 and 46 only, so the centre stretch of
row 22 (19 sites) was free. The shared units' hard region became columns
40 to 86, rows 22 to 46 (commit 68beeef), 39 sites for 22 blocks.

## 2. Routed, core clock missed on three seeds

With that region every seed placed and routed, in 2,683 to 3,154 s against
1,355 to 1,779 s for the first release 2 run
(runs/pnr/2026-12-23-release2-first), because the shared box now holds
15,450 cells against 12,361 and the control box 9,104 against 8,598.
Routed Fmax in MHz:

| clock | target | release 1.0 s5 / s1 / s3 / s4 | this run s5 / s1 / s3 / s4 |
|---|---|---|---|
| clk_core | 49.15 | 54.46 / 50.84 / 51.72 / 49.89 | **47.89** / **47.67** / 51.35 / **47.98** |
| TXA | 138.27 | 180.31 / 173.58 / 189.57 / 176.68 | 183.55 / 176.34 / 185.46 / 185.12 |
| TXB | 138.27 | 187.34 / 177.37 / 187.97 / 171.70 | 190.48 / 169.23 / 182.62 / 175.44 |
| RX | 138.27 | 171.91 / 170.07 / 170.94 / 175.22 | 175.25 / 156.45 / 158.33 / 172.18 |
| OUT | 138.27 | 194.48 / 195.31 / 218.15 / 208.64 | 201.61 / 195.35 / 201.61 / 200.48 |
| usb | 60.00 | 129.03 / 129.89 / 133.98 / 128.50 | 133.37 / 117.21 / 133.17 / 120.09 |
| SDRAM shifted | 122.88 | 168.89 / 178.25 / 182.25 / 179.34 | 157.83 / 180.64 / 187.72 / 181.59 |

Only seed 3 met the core clock. pim_est alone at release 2 sizes times at
82.71 MHz out of context (66 MHz target), so the estimator is not on the
critical path. On every seed the path is the control path of release 1.0,
from the sample index through one branch control into the LMS scheduler.
On seeds 5 and 4 it starts at the branch 2 copy of the sample index:

    replica$b2$core.datapath_index_TRELLIS_FF_Q_28   (84,45)
    routing 1.34 ns to the command compare chain     (71,47)   core.g_branch[2].u_branch.est_command...
    delay select, bypass compare, estimate force     (75..80, 38..51)
    routing 1.75 ns lms_block_ok[2]                  (65,40) -> (46,54)
    routing 1.49 ns u_lms_sched.commit_now           (47,59) -> (54,45)
    total 20.88 ns (seed 5)

The command compare chains of a branch control (CCU2C cells whose source
is pim_br_ctrl.sv) are named after their branch, not after u_ctrl. The
floorplan held the controls' flip-flops in the control box by their
source but left these chains in the branch quadrant, and the per-branch
copies gave them the branch copy of the sample index, which the placer
puts at the quadrant's edge beside the branch datapath. The control path
thus started outside the control box. In release 1.0 the same happened on
seeds 1, 3 and 4 (known issue 1 of that release).

## 3. Fix

The floorplan now holds every flip-flop and carry chain whose source is
pim_br_ctrl.sv in the control box (9,956 cells against 9,104), and the
per-branch copies leave the loads of those cells on the original sample
index in the control box, as they do for cells named after a control
(322 copies and 4,107 loads moved, against 508 and 5,890). No file under
rtl/core changed. The release run of the commit that holds the fix is
its decisive run (runs/release).

## 4. Not checked

`make signoff-seeds` was not run on this run's seeds, because the committed
seed missed. The crossing figures of release 2 come from the release run.
