# ----------------------------------------------------------------------------
# floorplan.py : nextpnr pre-place regions, core control and quadrants
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-place. The command compare and bypass rule of
# every branch (u_ctrl) feed the LMS scheduler in the tick cycle, so the four
# controls, the stager, the register file and the scheduler share one box at
# the die centre. Each branch datapath is held in its own quadrant around
# the box, so one branch does not spread through another. Inside the
# control box each branch control has a quarter of its own.
#
# The LMS engine and the estimator read all four branches. Their
# multipliers and RAMs are held on the central stretch of DSP row 34 and
# EBR row 46, and the branches' own on the outer stretches of those rows,
# because otherwise the shared units take whatever sites the branches leave
# and spread across the whole die.
# ALAVUS_FLOORPLAN=control leaves the datapaths free.

import os
import re

# columns x0..x1, rows y0..y1 (126 by 95 tiles)
# The boxes are held at about 1.6 times the area their cells fill at the
# placer's density, because the centre carries the traffic between the
# branches and the shared units and routed at 90 % wire use when the boxes
# were tight.
CONTROL_BOX = (42, 28, 83, 65)

CONTROL_CELLS = (
    "core.g_branch[0].u_branch.u_ctrl.",
    "core.g_branch[1].u_branch.u_ctrl.",
    "core.g_branch[2].u_branch.u_ctrl.",
    "core.g_branch[3].u_branch.u_ctrl.",
    "core.u_lms_sched.",
    "core.u_stager.",
    "core.u_regs.",
    "core.datapath_",
    "core.sample_index",
)

# Synthesis names much of a branch control's logic after the branch, so
# its flops and carry chains are also found by their source file, as
# scripts/replicate_edit.py finds them. Left in the branch quadrant, the
# command compare chains read the branch copy of the sample index at the
# quadrant's edge and sent the control path across the box.
CONTROL_SOURCE = "rtl/core/pim_br_ctrl.sv"
CONTROL_TYPES = ("TRELLIS_FF", "TRELLIS_COMB")

# Each branch control has its own box, the quarter of the control box on
# the side of its branch quadrant, with its cells found as above and its
# copies of broadcast flip-flops (scripts/replicate_edit.py, named
# replica$c<n>$). Left to share the whole box, one control's command
# compare, delay select and bypass compare spread from one side of the box
# to the other, and the control path crossed the box inside one control
# before it reached the LMS scheduler (runs/pnr/2026-12-23-release2-hub).
# The scheduler, stager, register file and sample index stay free in the
# whole control box. nextpnr's static placer spreads cells without their
# regions, and its legaliser fails when the boxes disagree with that
# spread: boxes of 13 and 14 tiles square, with or without a hub box for
# the scheduler, found no legal placement on any seed, and the quarters
# none on seeds 3 and 5 (runs/pnr/2026-12-23-control-boxes).
CONTROL_BOXES = (
    (42, 28, 62, 46),   # branch 0, top left
    (42, 47, 62, 65),   # branch 1, bottom left
    (63, 28, 83, 46),   # branch 2, top right
    (63, 47, 83, 65),   # branch 3, bottom right
)
OWN_CONTROL = re.compile(r"^(?:core\.g_branch\[|replica\$c)(\d)")

# shared units around the control box, their DSP and EBR sites in the middle;
# the estimator, LMS and stager need 22 EBR, and the centre stretch of EBR
# row 46 has 20 sites, so the stretch of row 22 is taken as well
SHARED_BOX  = (32, 20, 94, 74)
SHARED_HARD = (40, 22, 86, 46)

SHARED_CELLS = (
    "core.u_lms.",
    "core.u_est_ctrl.",
)

# SDRAM side of trace capture along the top edge, between banks 0 and 1
TRACE_BOX = (30, 1, 95, 12)

TRACE_CELLS = (
    "trace.unit.writer.",
    "trace.unit.ctrl.",
)

# branch logic, and the sites of its multipliers and RAMs
QUADRANTS = {
    "core.g_branch[0].": ((1, 1, 62, 47),    (1, 1, 39, 47)),
    "core.g_branch[1].": ((1, 48, 62, 94),   (1, 48, 62, 94)),
    "core.g_branch[2].": ((64, 1, 125, 47),  (87, 1, 125, 47)),
    "core.g_branch[3].": ((64, 48, 125, 94), (64, 48, 125, 94)),
}

HARD_TYPES = ("MULT18X18D", "DP16KD")

# Each link group spreads from its bank to the core side of its FIFO. Its
# reset synchronizer and RESET_STATUS flop are held at the middle of the
# group's logic, because left free they follow the host's reset request to
# the top of the die and the reset route to the bank sets the group's Fmax.
RESET_BOXES = {
    "links.rx_group[0].port.group.": (9, 22, 14, 27),
    "links.rx_group[1].port.group.": (111, 29, 116, 34),
    "links.rx_group[2].port.group.": (18, 79, 23, 84),
    "links.out_port.group.":         (70, 63, 75, 68),
}


mode = os.environ.get("ALAVUS_FLOORPLAN", "quadrants")
if mode not in ("control", "quadrants"):
    raise SystemExit("floorplan: unknown mode %s" % mode)

counts = {"control": 0, "trace": 0, "shared": 0, "shared_hard": 0}
ctx.createRectangularRegion("control", *CONTROL_BOX)
ctx.createRectangularRegion("trace", *TRACE_BOX)
ctx.createRectangularRegion("shared", *SHARED_BOX)
ctx.createRectangularRegion("shared_hard", *SHARED_HARD)

for number, box in enumerate(CONTROL_BOXES):
    ctx.createRectangularRegion("control%d" % number, *box)
    counts["control%d" % number] = 0

if mode == "quadrants":
    for number, (box, hard) in enumerate(QUADRANTS.values()):
        ctx.createRectangularRegion("branch%d" % number, *box)
        ctx.createRectangularRegion("branch%d_hard" % number, *hard)
        counts["branch%d" % number] = 0
        counts["branch%d_hard" % number] = 0


def constrain(name, region):
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1


def source(cell):
    try:
        return str(cell.attrs["src"]).split("|")[0]
    except KeyError:
        return ""


def loads(cell, port):
    net = cell.ports[port].net
    users = net.users if net else []
    return [users[index].cell for index in range(len(users))]


# stage and output flops of the synchronizer, the LSR inverter that the
# output drives when the group's flops need an active-high reset, and the
# status flop on that reset
reset_cells = {}
for number, (prefix, box) in enumerate(RESET_BOXES.items()):
    region = "link_reset%d" % number
    ctx.createRectangularRegion(region, *box)
    counts[region] = 0
    chain = [ctx.cells[prefix + "link_reset_sync.stage_TRELLIS_FF_Q"]]
    outputs = [c for c in loads(chain[0], "Q") if c.type == "TRELLIS_FF"]
    if len(outputs) != 1:
        raise SystemExit("floorplan: %s reset synchronizer has %d output flops" % (prefix, len(outputs)))
    chain += outputs
    reset_loads = loads(outputs[0], "Q")
    if len(reset_loads) == 1 and reset_loads[0].type == "TRELLIS_COMB":
        chain += reset_loads
        reset_loads = loads(reset_loads[0], "F")
    status = [c for c in reset_loads if c.name.startswith(prefix + "link_in_reset")]
    if len(status) != 1:
        raise SystemExit("floorplan: %s has %d status flops" % (prefix, len(status)))
    for cell in chain + status:
        reset_cells[cell.name] = region


for name, cell in ctx.cells:
    hard = cell.type in HARD_TYPES
    if name in reset_cells:
        constrain(name, reset_cells[name])
        continue
    control_source = cell.type in CONTROL_TYPES and source(cell).startswith(CONTROL_SOURCE)
    own = OWN_CONTROL.match(name)
    own_control = control_source or name.startswith(CONTROL_CELLS[:4]) or name.startswith("replica$c")
    if own and own_control and not hard:
        constrain(name, "control%s" % own.group(1))
    elif (name.startswith(CONTROL_CELLS) or control_source) and not hard:
        constrain(name, "control")
    elif name.startswith(TRACE_CELLS):
        constrain(name, "trace")
    elif name.startswith(SHARED_CELLS + ("core.u_stager.",)) and hard:
        constrain(name, "shared_hard")
    elif name.startswith(SHARED_CELLS):
        constrain(name, "shared")
    elif mode == "quadrants":
        for number, prefix in enumerate(QUADRANTS):
            if name.startswith(prefix):
                constrain(name, "branch%d%s" % (number, "_hard" if hard else ""))

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
