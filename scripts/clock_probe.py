# ----------------------------------------------------------------------------
# clock_probe.py : routed clock and enable delays, nextpnr script
# ----------------------------------------------------------------------------

# Run inside nextpnr-ecp5 on a routed design, either as --post-route of the
# run itself or with --run on the JSON that the run wrote:
#   CLOCK_PROBE_OUT=probe.json nextpnr-ecp5 ... --json routed.json --run clock_probe.py
# nextpnr times no clock net and no DCC enable, so their routed delays are
# written out for scripts/clock_bounds.py.

import json
import os
import re

CLOCK_PIN = re.compile(r"^(CLK\w*|WCK|SCLK|ECLK\w*)$")
DCC_PINS = ("CLKI", "CE", "CLKO")


def ns(delay):
    return round(ctx.getDelayNS(delay), 4)


def describe(net):
    driver = net.driver
    routed = len(net.wires) > 0
    sinks = []
    for user in net.users:
        delay = ns(ctx.getNetinfoRouteDelay(net, user)) if routed else None
        sinks.append([user.cell.name, user.port, user.cell.type, delay])
    return {
        "driver": [driver.cell.name, driver.port, driver.cell.type] if driver.cell else None,
        "routed": routed,
        "sinks": sinks,
    }


# ---- nets that carry a clock or touch a DCC -------------------------------

wanted = set()
dccs = []
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        pins = {}
        for pin in DCC_PINS:
            net = cell.ports[pin].net if pin in cell.ports else None
            pins[pin] = net.name if net is not None else None
            if net is not None:
                wanted.add(net.name)
        dccs.append({"cell": name, "bel": str(cell.bel) if cell.bel else None, "pins": pins})

# pybind iterators of nextpnr cannot feed a generator expression, so the
# loops below are written out
for name, net in ctx.nets:
    for user in net.users:
        if CLOCK_PIN.match(user.port):
            wanted.add(name)
            break

nets = {}
for name, net in ctx.nets:
    if name in wanted:
        nets[name] = describe(net)

out = os.environ.get("CLOCK_PROBE_OUT", "clock_probe.json")
with open(out, "w") as handle:
    json.dump({"dccs": dccs, "nets": nets}, handle, indent=1, sort_keys=True)
print("clock_probe: %d DCCs, %d nets written to %s" % (len(dccs), len(nets), out))
