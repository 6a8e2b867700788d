# Release 2, controls' carry chains in the control box (release run)

| item | value |
|---|---|
| command | `make pnr-seeds` inside `make release` of commit 0cd22ca |
| rtl/core digest | 81d72740f4ef |
| change | scripts/floorplan.py holds every flip-flop and carry chain whose source is pim_br_ctrl.sv in the control box (9,956 cells against 9,104); scripts/replicate_edit.py leaves their loads on the original flip-flops (322 copies, 4,107 loads moved, against 508 and 5,890) |

The run before it (runs/pnr/2026-12-23-release2-estimator) missed the core
clock on seeds 5, 1 and 4, on seeds 5 and 4 from the branch copy of the
sample index at the branch quadrant's edge, which fed the controls'
compare chains named after their branch. With the change the path starts
at the original index flip-flop in the control box on every seed.

| clock | target | before s5 / s1 / s3 / s4 | after s5 / s1 / s3 / s4 |
|---|---|---|---|
| clk_core | 49.15 | 47.89 / 47.67 / 51.35 / 47.98 | 50.02 / 48.87 / 45.55 / 47.83 |

The committed seed now meets every clock, but no other seed meets the
core clock. The first hop of the path is still 2.3 to 2.6 ns, from the
index flip-flop near the box centre to the compare chain at the box edge
(seed 1: (65,44) to (42,57)), and the hop into the LMS scheduler 1.9 to
2.2 ns. The figures, the crossing check and the cause are in
runs/release/2026-12-23-release-0cd22ca.md. No file under rtl/core
changed for timing.

Excerpt of seed 1 (20.46 ns):

    clk-to-q 0.40  core.datapath_index_TRELLIS_FF_Q_24.Q
    routing  2.29  trace_index[4]                    (65,44) -> (42,57)
    routing  1.24  core.g_branch[0].u_branch.est_force_LUT4_A_Z[2]  (46,48) -> (67,48)
    routing  1.85  core.u_lms_sched.commit_now       (70,59) -> (57,38)
    setup          core.u_lms_sched.c_now ... TRELLIS_FF_Q_1.DI   20.46
