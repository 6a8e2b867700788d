# ----------------------------------------------------------------------------
# floorplan.py : nextpnr pre-place regions, core control and quadrants
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-place. The command compare and bypass rule of
# every branch (u_ctrl) feed the LMS scheduler in the tick cycle, so the four
# controls, the stager, the register file and the scheduler share one box at
# the die centre. Each branch datapath is held in its own quadrant around
# the box, so one branch does not spread through another.
# ALAVUS_FLOORPLAN=control leaves the datapaths free.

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

# SDRAM side of trace capture along the top edge, between banks 0 and 1
TRACE_BOX = (30, 1, 95, 12)

TRACE_CELLS = (
    "trace.unit.writer.",
    "trace.unit.ctrl.",
)

# The quadrants leave the outer eleven columns free, so the link groups
# stay beside their banks without a region of their own. Link boxes
# stalled the placer's strict legalisation.
QUADRANTS = {
    "core.g_branch[0].": (12, 1, 62, 47),
    "core.g_branch[1].": (12, 48, 62, 94),
    "core.g_branch[2].": (64, 1, 114, 47),
    "core.g_branch[3].": (64, 48, 114, 94),
}


mode = os.environ.get("ALAVUS_FLOORPLAN", "quadrants")
if mode not in ("control", "quadrants"):
    raise SystemExit("floorplan: unknown mode %s" % mode)

counts = {"control": 0, "trace": 0}
ctx.createRectangularRegion("control", *CONTROL_BOX)
ctx.createRectangularRegion("trace", *TRACE_BOX)

if mode == "quadrants":
    for number, box in enumerate(QUADRANTS.values()):
        ctx.createRectangularRegion("branch%d" % number, *box)
        counts["branch%d" % number] = 0

for name, cell in ctx.cells:
    if name.startswith(CONTROL_CELLS):
        ctx.constrainCellToRegion(name, "control")
        counts["control"] += 1
    elif name.startswith(TRACE_CELLS):
        ctx.constrainCellToRegion(name, "trace")
        counts["trace"] += 1
    elif mode == "quadrants":
        for number, prefix in enumerate(QUADRANTS):
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, "branch%d" % number)
                counts["branch%d" % number] += 1

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
