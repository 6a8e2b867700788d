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
# The branch datapaths are free by default. With the bring-up logic the
# design fills 85 % of the LUT sites, and with every datapath held in its
# quadrant the static placer's strict legaliser hung on seven of nine
# seeds; ALAVUS_FLOORPLAN=quadrants holds them as in release 2.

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
# none on seeds 3 and 5 (runs/pnr/2026-12-23-control-boxes) until each
# control was anchored in its quarter (below).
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

# Each link group's reset synchronizer and RESET_STATUS flop are held at
# the middle of the group's logic, because left free they follow the host's
# reset request to the top of the die and the reset route to the bank sets
# the group's Fmax. ALAVUS_RESETS selects the set of boxes. "groups", the
# default, holds TXA's and TXB's chains where release 2 held them and
# RX's and OUT's at the middle of their release 3 placement (RX around
# column 12, row 25, OUT around column 120, row 42). "release2" is the
# set of release 2, whose RX and OUT boxes (rows 79 to 84, and the die
# centre) lay 55 and 70 tiles from those groups at 86 % fill, and
# "pins" holds every chain beside its bank, between its pins and the core.
# Placed on seeds 1 and 5, "groups" took OUT's estimate from 73.35 and
# 81.50 MHz to 137.97 and 183.49 MHz, RX's on seed 1 from 100.87 to
# 126.21 MHz and on seed 5 from 98.41 to 88.14 MHz; "pins" gave OUT
# 123.21 MHz on seed 1 (runs/pnr/2026-12-25-release3-resets).
RESET_SETS = {
    "groups": {
        "links.rx_group[0].port.group.": (9, 22, 14, 27),
        "links.rx_group[1].port.group.": (111, 29, 116, 34),
        "links.rx_group[2].port.group.": (10, 22, 15, 27),
        "links.out_port.group.":         (116, 40, 121, 45),
    },
    "release2": {
        "links.rx_group[0].port.group.": (9, 22, 14, 27),
        "links.rx_group[1].port.group.": (111, 29, 116, 34),
        "links.rx_group[2].port.group.": (18, 79, 23, 84),
        "links.out_port.group.":         (70, 63, 75, 68),
    },
    "pins": {
        "links.rx_group[0].port.group.": (6, 36, 11, 41),
        "links.rx_group[1].port.group.": (114, 36, 119, 41),
        "links.rx_group[2].port.group.": (6, 50, 11, 55),
        "links.out_port.group.":         (114, 57, 119, 62),
    },
}

reset_mode = os.environ.get("ALAVUS_RESETS", "groups")
if reset_mode not in RESET_SETS:
    raise SystemExit("floorplan: unknown reset set %s" % reset_mode)
RESET_BOXES = dict(RESET_SETS[reset_mode])

# Trials of release 3, selected by ALAVUS_LINKS. At 86 % fill the receive
# groups spread to the top of the die, up to 78 tiles from their pins, and
# each group's reset reaches its flops across that spread
# (runs/pnr/2026-12-24-release3-seeds). "boxes" holds every logic cell of a
# group in a box at its bank, with 96 of its flops anchored and its reset
# chain at the box centre. "anchors" anchors the same flops and the reset
# chain beside the bank, without boxes. Both left the strict legaliser
# ripping up on seeds 1 and 5, which legalise without them, so neither is
# the default.
LINK_BOXES = {
    "links.rx_group[0].port.": (1, 8, 26, 45),       # TXA, left
    "links.rx_group[2].port.": (1, 46, 26, 88),      # RX, left
    "links.rx_group[1].port.": (100, 8, 125, 45),    # TXB, right
    "links.out_port.":         (100, 46, 125, 88),   # OUT, right
}
LINK_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
LINK_ANCHORS = 96

# anchor point and reset box of each group, per trial
LINK_TRIALS = {
    "boxes": {
        "links.rx_group[0].port.": ((13, 26), (11, 24, 16, 29)),
        "links.rx_group[2].port.": ((13, 67), (11, 64, 16, 69)),
        "links.rx_group[1].port.": ((112, 26), (110, 24, 115, 29)),
        "links.out_port.":         ((112, 67), (110, 64, 115, 69)),
    },
    "anchors": {
        "links.rx_group[0].port.": ((13, 38), (11, 36, 16, 41)),
        "links.rx_group[2].port.": ((13, 53), (11, 51, 16, 56)),
        "links.rx_group[1].port.": ((113, 38), (111, 36, 116, 41)),
        "links.out_port.":         ((113, 60), (111, 58, 116, 63)),
    },
}

link_mode = os.environ.get("ALAVUS_LINKS", "none")
if link_mode not in LINK_TRIALS and link_mode != "none":
    raise SystemExit("floorplan: unknown link trial %s" % link_mode)
if link_mode != "none":
    RESET_BOXES = {prefix + "group.": trial[1] for prefix, trial in LINK_TRIALS[link_mode].items()}


# Trial of release 3, selected by ALAVUS_KEEPOUT=control. router2's
# overuse on a release 3 placement stayed in the shared and control boxes,
# where branch datapath, link and trace cells fill the space that the
# boxes leave for routing (runs/pnr/2026-12-25-release3-keepout). The trial
# holds every logic cell that no box claims outside the control box.
keepout = os.environ.get("ALAVUS_KEEPOUT", "none")
if keepout not in ("none", "control"):
    raise SystemExit("floorplan: unknown keep-out %s" % keepout)
KEEPOUT_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")

mode = os.environ.get("ALAVUS_FLOORPLAN", "control")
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


if keepout == "control":
    ctx.createRectangularRegion("keepout", 0, 0, 0, 0)
    counts["keepout"] = 0
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        inside = CONTROL_BOX[0] <= loc.x <= CONTROL_BOX[2] and CONTROL_BOX[1] <= loc.y <= CONTROL_BOX[3]
        if not inside and ctx.getBelType(bel) in KEEPOUT_TYPES:
            ctx.addBelToRegion("keepout", bel)


def constrain(name, region):
    ctx.constrainCellToRegion(name, region)
    counts[region] += 1


def source(cell):
    try:
        return str(cell.attrs["src"]).split("|")[0]
    except KeyError:
        return ""


def driver(cell, port):
    try:
        net = cell.ports[port].net
    except KeyError:
        return None
    return net.driver.cell if net else None


# Stage and output flops of the group's reset synchronizer, the LSR
# inverter between the output and the group's flops where they need an
# active-high reset, and the RESET_STATUS flop on that reset. The chain is
# traced back from the status flop, because synthesis can merge the
# synchronizer with an equal one of the group's link test block and name
# the pair after the test block.
def reset_chain(prefix):
    status = []
    for name, cell in ctx.cells:
        if name.startswith(prefix + "link_in_reset") and cell.type == "TRELLIS_FF":
            status.append(cell)
    if len(status) != 1:
        raise SystemExit("floorplan: %s has %d status flops" % (prefix, len(status)))
    chain = [status[0]]
    output = driver(status[0], "LSR")
    if output is not None and output.type == "TRELLIS_COMB":
        chain.append(output)
        flops = []
        for port in ("A", "B", "C", "D"):
            source_cell = driver(output, port)
            if source_cell is not None and source_cell.type == "TRELLIS_FF":
                flops.append(source_cell)
        output = flops[0] if len(flops) == 1 else None
    if output is None or output.type != "TRELLIS_FF":
        raise SystemExit("floorplan: %s reset synchronizer output flop not found" % prefix)
    stage = driver(output, "DI") or driver(output, "M")
    if stage is None or stage.type != "TRELLIS_FF":
        raise SystemExit("floorplan: %s reset synchronizer stage flop not found" % prefix)
    return chain + [output, stage]


reset_cells = {}
for number, (prefix, box) in enumerate(RESET_BOXES.items()):
    region = "link_reset%d" % number
    ctx.createRectangularRegion(region, *box)
    counts[region] = 0
    for cell in reset_chain(prefix):
        reset_cells[cell.name] = region


link_regions = {}
for number, (prefix, box) in enumerate(LINK_BOXES.items() if link_mode != "none" else ()):
    link_regions[prefix] = "link%d" % number
    ctx.createRectangularRegion("link%d" % number, *box)
    if link_mode == "boxes":
        counts["link%d" % number] = 0

for name, cell in ctx.cells:
    hard = cell.type in HARD_TYPES
    if name in reset_cells:
        constrain(name, reset_cells[name])
        continue
    link = [prefix for prefix in LINK_BOXES if name.startswith(prefix)]
    if link and cell.type in LINK_TYPES and link_mode == "boxes":
        constrain(name, link_regions[link[0]])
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
    elif keepout == "control" and cell.type in KEEPOUT_TYPES:
        constrain(name, "keepout")

# Anchors. Each branch control's copies of the broadcast flops
# (replica$c<n>$) start on flip-flop sites around the centre of its
# quarter, bound weakly: the static placer holds bound cells still while
# it spreads, so their loads, and through them the rest of the control,
# are drawn into the quarter before legalisation, and the annealer may
# still move them. One copy per slice, on the FF0 site, so the copies
# never force a control set on one another. Without anchors the quarters
# found no legal placement on seeds 3 and 5; anchored at the quarter
# centres every seed legalised, and anchored 6 tiles from the box centre
# ("inner") three of four seeds were still in the legaliser after 29
# minutes (runs/pnr/2026-12-23-control-anchors). ALAVUS_ANCHORS selects a
# set for trials, "none" leaves the copies free.
ANCHOR_SETS = {
    "centre":  ((52, 37), (52, 56), (73, 37), (73, 56)),
    "inner":   ((56, 41), (56, 52), (69, 41), (69, 52)),
}
anchor_set = os.environ.get("ALAVUS_ANCHORS", "centre")
if anchor_set not in ANCHOR_SETS and anchor_set != "none":
    raise SystemExit("floorplan: unknown anchor set %s" % anchor_set)
ANCHOR_SLICE_FF0 = (1, 17)      # SLICEA.FF0 and SLICEC.FF0


def lut_fed(cell):
    # A flop whose DI is driven by a LUT may be packed with that LUT, and
    # nextpnr's placers move the pair as one: binding the flop alone left
    # its first site claimed when the pair was placed elsewhere, and the
    # annealer stopped on an assertion. Such copies stay free.
    for port, info in cell.ports:
        if port == "DI" and info.net is not None:
            return True
    return False


sites = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    loc = ctx.getBelLocation(bel)
    if loc.z in ANCHOR_SLICE_FF0:
        sites.setdefault((loc.x, loc.y), []).append((loc.z, bel))


def anchor(names, box, centre, label):
    x0, y0, x1, y1 = box
    cx, cy = centre
    tiles = sorted((t for t in sites if x0 <= t[0] <= x1 and y0 <= t[1] <= y1),
                   key=lambda t: (abs(t[0] - cx) + abs(t[1] - cy), t))
    free = [bel for t in tiles for _, bel in sorted(sites[t], key=lambda s: s[0])]
    bound = 0
    for name in names:
        cell = ctx.cells[name]
        while free:
            bel = free.pop(0)
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_WEAK)
            if ctx.isBelLocationValid(bel, False):
                bound += 1
                break
            ctx.unbindBel(bel)
    if bound != len(names):
        raise SystemExit("floorplan: %s anchored %d of %d flops" % (label, bound, len(names)))
    print("floorplan: %d anchors in %s around (%d, %d)" % (bound, label, cx, cy))


if anchor_set != "none":
    for number, centre in enumerate(ANCHOR_SETS[anchor_set]):
        anchors = []
        for name, cell in ctx.cells:    # nextpnr's iterators serve plain loops only
            if name.startswith("replica$c%d$" % number) and cell.type == "TRELLIS_FF" \
                    and not lut_fed(cell):
                anchors.append(name)
        # interleave the copies of different registers over the tiles
        anchors.sort(key=lambda name: (int(re.search(r"(\d*)$", name).group(1) or 0), name))
        anchor(anchors, CONTROL_BOXES[number], centre, "control%d" % number)

# link anchors of a trial, spread evenly over the group's flops by name
for prefix, box in (LINK_BOXES.items() if link_mode != "none" else ()):
    flops = []
    for name, cell in ctx.cells:
        if name.startswith(prefix) and cell.type == "TRELLIS_FF" and name not in reset_cells \
                and not lut_fed(cell):
            flops.append(name)
    flops.sort()
    step = max(1, len(flops) // LINK_ANCHORS)
    anchor(flops[::step][:LINK_ANCHORS], box, LINK_TRIALS[link_mode][prefix][0], link_regions[prefix])

for region, count in sorted(counts.items()):
    print("floorplan: %d cells in %s" % (count, region))
if not all(counts.values()):
    raise SystemExit("floorplan: a region matched no cells")
