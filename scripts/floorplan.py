# ----------------------------------------------------------------------------
# floorplan.py : nextpnr pre-place regions, core control and quadrants
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-place. The command compare and bypass rule of
# every branch (u_ctrl) feed the LMS scheduler in the tick cycle, so the four
# controls, the stager, the register file and the scheduler share one box at
# the die centre. Each branch datapath is held in its own quadrant around
# the box, so one branch does not spread through another, and each link
# group is held beside its bank. ALAVUS_FLOORPLAN=control leaves the
# datapaths and link groups free.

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

# quadrants leave the outer eleven columns to the link groups
QUADRANTS = {
    "core.g_branch[0].": (12, 1, 62, 47),
    "core.g_branch[1].": (12, 48, 62, 94),
    "core.g_branch[2].": (64, 1, 114, 47),
    "core.g_branch[3].": (64, 48, 114, 94),
}

# Fabric cells of each link group beside its bank: TXA bank 7 and RX bank 6
# on the left, TXB bank 2 and OUT bank 3 on the right. The group's clock
# cells (ECLKSYNCB, CLKDIVF) sit on fixed sites in the edge column, so only
# logic, flip-flops and distributed RAM are held.
LINK_BOXES = {
    "links.rx_group[0].": (1, 1, 28, 47),
    "links.rx_group[2].": (1, 48, 28, 94),
    "links.rx_group[1].": (98, 1, 125, 47),
    "links.out_port.":    (98, 48, 125, 94),
}

FABRIC = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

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
    for number, box in enumerate(LINK_BOXES.values()):
        ctx.createRectangularRegion("link%d" % number, *box)
        counts["link%d" % number] = 0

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
        for number, prefix in enumerate(LINK_BOXES):
            if name.startswith(prefix) and str(cell.type) in FABRIC:
                ctx.constrainCellToRegion(name, "link%d" % number)
                counts["link%d" % number] += 1

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
