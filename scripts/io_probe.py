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
    # The output enable's driver: a LUT with no input connected is a
    # constant, which leaves a bidirectional pin that never drives or
    # always does.
    enable = None
    for port, info in cell.ports:
        if port != "T" or info.net is None or info.net.driver.cell is None:
            continue
        driver = info.net.driver.cell
        inputs = 0
        for driver_port, driver_info in driver.ports:
            if driver_port in ("A", "B", "C", "D") and driver_info.net is not None:
                inputs += 1
        init = None
        for key, value in driver.params:
            if key == "INITVAL":
                init = str(value)
        enable = {"driver": driver.name, "type": driver.type, "inputs": inputs, "init": init}
    cells[name] = {"attributes": attributes, "parameters": parameters, "enable": enable}

out = os.environ.get("IO_PROBE_OUT", "io_probe.json")
with open(out, "w") as handle:
    json.dump(cells, handle, indent=1, sort_keys=True)
print("io_probe: %d I/O cells written to %s" % (len(cells), out))
