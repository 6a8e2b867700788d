# ----------------------------------------------------------------------------
# io_probe.py : packed I/O cells as nextpnr reads them
# ----------------------------------------------------------------------------

# Run with nextpnr-ecp5 --run after the constraints are read:
#   IO_PROBE_OUT=io.json nextpnr-ecp5 ... --lpf alavus.lpf --log pack.log --run io_probe.py
# It packs the design, which applies the LOCATE and IOBUF lines and derives
# the clock constraints into the log, and writes every I/O cell out.

import json
import os

ctx.pack()

cells = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    attributes = {}
    for key, value in cell.attrs:
        attributes[key] = str(value)
    parameters = {}
    for key, value in cell.params:
        parameters[key] = str(value)
    cells[name] = {"attributes": attributes, "parameters": parameters}

out = os.environ.get("IO_PROBE_OUT", "io_probe.json")
with open(out, "w") as handle:
    json.dump(cells, handle, indent=1, sort_keys=True)
print("io_probe: %d I/O cells written to %s" % (len(cells), out))
