# ----------------------------------------------------------------------------
# floorplan.py : nextpnr pre-place regions for the core control
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-place. The command compare and bypass rule of
# every branch (u_ctrl) feed the LMS scheduler in the tick cycle, so the four
# controls, the stager, the register file and the scheduler share one box at
# the die centre. The branch datapaths stay free around it. With
# ALAVUS_FLOORPLAN=quadrants each datapath is also held in its own quadrant.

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

# each link group beside its bank: TXA bank 7 and RX bank 6 on the left,
# TXB bank 2 and OUT bank 3 on the right
LINK_BOXES = {
    "links.rx_group[0].": (1, 1, 22, 46),
    "links.rx_group[2].": (1, 48, 22, 94),
    "links.rx_group[1].": (104, 1, 125, 46),
    "links.out_port.":    (104, 48, 125, 94),
}

QUADRANTS = {
    "core.g_branch[0].": (1, 1, 62, 47),
    "core.g_branch[1].": (1, 48, 62, 94),
    "core.g_branch[2].": (64, 1, 125, 47),
    "core.g_branch[3].": (64, 48, 125, 94),
}

mode = os.environ.get("ALAVUS_FLOORPLAN", "control")
if mode not in ("control", "quadrants", "links"):
    raise SystemExit("floorplan: unknown mode %s" % mode)

counts = {"control": 0}
ctx.createRectangularRegion("control", *CONTROL_BOX)

if mode == "quadrants":
    for number, box in enumerate(QUADRANTS.values()):
        ctx.createRectangularRegion("branch%d" % number, *box)
        counts["branch%d" % number] = 0

if mode == "links":
    for number, box in enumerate(LINK_BOXES.values()):
        ctx.createRectangularRegion("link%d" % number, *box)
        counts["link%d" % number] = 0

for name, cell in ctx.cells:
    if name.startswith(CONTROL_CELLS):
        ctx.constrainCellToRegion(name, "control")
        counts["control"] += 1
    elif mode == "quadrants":
        for number, prefix in enumerate(QUADRANTS):
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, "branch%d" % number)
                counts["branch%d" % number] += 1
    elif mode == "links":
        for number, prefix in enumerate(LINK_BOXES):
            if name.startswith(prefix):
                ctx.constrainCellToRegion(name, "link%d" % number)
                counts["link%d" % number] += 1

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
