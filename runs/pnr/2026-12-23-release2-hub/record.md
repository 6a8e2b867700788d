# Release 2, hub box for the sample index, stager and LMS scheduler (trial, not kept)

| item | value |
|---|---|
| command | `make pnr-seeds`, four seeds side by side, on main d46e8fa with a floorplan trial |
| rtl/core digest | 20ffb79cb412 (the release's logic, pim_est written out for Icarus) |
| change | scripts/floorplan.py held `core.u_lms_sched.`, `core.u_stager.`, `core.datapath_` and `core.sample_index` (4,358 cells) in a box at columns 51 to 74, rows 35 to 58, the centre of the control box (4,616 cells left in it) |

In the release run of 0cd22ca the core clock met only on the committed
seed. Every failing path started at the sample index and ended in the
LMS scheduler's commit logic, with hops of 1.9 to 2.6 ns between cells at
opposite sides of the control box. The trial put the start and the end of
the path at the box centre, so that no branch control is more than half
the box away from them.

| clock | target | release 0cd22ca s5 / s1 / s3 / s4 | trial s5 / s1 / s3 / s4 |
|---|---|---|---|
| clk_core | 49.15 | 50.02 / 48.87 / 45.55 / 47.83 | **48.27** / **47.33** / **46.50** / 50.97 |
| TXA | 138.27 | 168.41 / 188.01 / 172.80 / 172.98 | 186.50 / 180.96 / 176.27 / 183.25 |
| TXB | 138.27 | 169.32 / 172.44 / 159.08 / 182.48 | 197.51 / 182.98 / 187.90 / 166.42 |
| RX | 138.27 | 170.77 / 147.82 / 169.38 / 175.65 | 167.70 / 178.57 / 191.94 / 183.35 |
| OUT | 138.27 | 203.67 / 222.42 / 196.39 / 207.30 | 182.38 / 181.92 / 180.28 / 199.80 |
| routing time, s | | 2,947 / 3,179 / 2,821 / 2,425 | 1,375 / 1,877 / 1,617 / 1,936 |

Only seed 4 met the core clock, and the committed seed missed it, so the
trial was not kept. Routing was faster by a third. The path of seed 5
(20.72 ns) shows why it did not help:

    core.datapath_index_TRELLIS_FF_Q_10      (57,60)  hub
    routing 1.55 ns to the command compare   (42,57)  branch 2's compare chain at the left edge
    routing 1.90 ns cmd_valid                (46,57) -> (80,51)  branch 2's delay select at the right edge
    routing 1.45 ns delay_now                (83,55) -> (82,41)
    routing 1.29 ns u_lms_sched.commit_now   (71,54) -> (60,47)

The cells of one branch control are spread over the whole control box:
branch 2's compare chain sits at column 42 and its delay select and
bypass compare at columns 80 to 83. Nothing holds a control's own cells
together, so the path crosses the box inside one control before it
reaches the hub. A next trial would give each branch control its own
sub-box of the control box, on the side of its branch quadrant, with the
hub between them. No file under rtl/core changed.
