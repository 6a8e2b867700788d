# ----------------------------------------------------------------------------
# floorplan.py : nextpnr pre-place regions for the core control
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-place. The command compare and bypass rule of
# every branch (u_ctrl) feed the LMS scheduler in the tick cycle, so the four
# controls, the stager, the register file and the scheduler share one box at
# the die centre. Each branch datapath is held in its own quadrant around
# the box, so one branch does not spread through another and the link
# groups keep room beside their banks. ALAVUS_FLOORPLAN=control leaves the
# datapaths free.

import os

# columns x0..x1, rows y0..y1 (126 by 95 tiles)
CONTROL_BOX = (49, 35, 76, 58)

CONTROL_CELLS = (
    "core.g_branch[0].u_branch.u_ctrl.",
    "core.g_branch[1].u_branch.u_ctrl.",
    "core.g_branch[2].u_branch.u_ctrl.",
    "core.g_branch[3].u_branch.u_ctrl.",
    "core.u_lms_sched.",
    "core.u_stager.",
    "core.u_regs.",
)

QUADRANTS = {
    "core.g_branch[0].": (1, 1, 62, 47),
    "core.g_branch[1].": (1, 48, 62, 94),
    "core.g_branch[2].": (64, 1, 125, 47),
    "core.g_branch[3].": (64, 48, 125, 94),
}

mode = os.environ.get("ALAVUS_FLOORPLAN", "quadrants")
if mode not in ("control", "quadrants"):
    raise SystemExit("floorplan: unknown mode %s" % mode)

counts = {"control": 0}
ctx.createRectangularRegion("control", *CONTROL_BOX)

if mode == "quadrants":
    for number, box in enumerate(QUADRANTS.values()):
        ctx.createRectangularRegion("branch%d" % number, *box)
        counts["branch%d" % number] = 0

for name, cell in ctx.cells:
    if name.startswith(CONTROL_CELLS):
        ctx.constrainCellToRegion(name, "control")
        counts["control"] += 1
    elif mode == "quadrants":
        for number, prefix in enumerate(QUADRANTS):
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, "branch%d" % number)
                counts["branch%d" % number] += 1

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
