# ----------------------------------------------------------------------------
# far_apart.py : Gray bit and its synchronizer at opposite corners
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 with --pre-place on the crossing test design, so the
# route of gray[0] to its first synchronizer flop crosses the die. The LUT
# that feeds a flop is packed with it, so both get the region.

REGIONS = {"west": (2, 2, 6, 8), "east": (118, 86, 124, 93)}
PLACES = {"gray[0]": "west", "gray_sync.stage[0]": "east"}

for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

placed = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or "Q" not in cell.ports or cell.ports["Q"].net is None:
        continue
    net = cell.ports["Q"].net.name
    if net not in PLACES:
        continue
    ctx.constrainCellToRegion(name, PLACES[net])
    for pin in ("DI", "M", "CE"):
        data = cell.ports[pin].net if pin in cell.ports else None
        if data is not None and data.driver.cell is not None and data.driver.cell.type == "TRELLIS_COMB":
            ctx.constrainCellToRegion(data.driver.cell.name, PLACES[net])
    placed.append(net)

if sorted(placed) != sorted(PLACES):
    raise RuntimeError("far_apart: flops driving %s not found" % ", ".join(sorted(set(PLACES) - set(placed))))
print("far_apart: %s placed" % ", ".join(sorted(placed)))
