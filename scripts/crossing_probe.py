# ----------------------------------------------------------------------------
# crossing_probe.py : routed netlist graph for the crossing check
# ----------------------------------------------------------------------------

# Run inside nextpnr-ecp5 on the JSON that a routed run wrote:
#   CROSSING_PROBE_OUT=graph.json nextpnr-ecp5 ... --json routed.json --run crossing_probe.py
# Every cell and every routed arc is written out, and scripts/crossing_check.py
# does the rest outside nextpnr.

import json
import os

KEEP_ALL_PARAMS = ("TRELLIS_FF", "DP16KD", "MULT18X18D", "ALU54B", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "DCCA")


def ns(delay):
    return round(ctx.getDelayNS(delay), 4)


# ---- cells ------------------------------------------------------------------

cells = {}
for name, cell in ctx.cells:
    params = {}
    for key, value in cell.params:
        if cell.type in KEEP_ALL_PARAMS and not key.startswith("INITVAL"):
            params[key] = str(value).strip()
        elif key == "MODE":
            params[key] = str(value).strip()
    place = None
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        place = [loc.x, loc.y, loc.z]
    source = None
    if cell.type != "TRELLIS_COMB":
        for key, value in cell.attrs:
            if key == "src":
                source = str(value).split("|")[0]
    cells[name] = [cell.type, params, place, source]

# ---- nets and their routed arcs --------------------------------------------

nets = []
unrouted = []
for name, net in ctx.nets:
    driver = net.driver
    if driver.cell is None:
        continue
    routed = len(net.wires) > 0
    users = []
    for user in net.users:
        users.append([user.cell.name, user.port, ns(ctx.getNetinfoRouteDelay(net, user)) if routed else None])
    if not users:
        continue
    if not routed:
        unrouted.append(name)
    nets.append([name, driver.cell.name, driver.port, users])

out = os.environ.get("CROSSING_PROBE_OUT", "crossing_graph.json")
with open(out, "w") as handle:
    json.dump({"cells": cells, "nets": nets, "unrouted": unrouted}, handle, separators=(",", ":"))
print("crossing_probe: %d cells, %d nets (%d unrouted) written to %s" % (len(cells), len(nets), len(unrouted), out))
