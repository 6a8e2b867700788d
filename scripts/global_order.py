# ----------------------------------------------------------------------------
# global_order.py : nextpnr pre-route order of the global clock buffers
# ----------------------------------------------------------------------------

# Run by nextpnr-ecp5 --pre-route. nextpnr 0.11.1 gives the sixteen global
# networks to the DCCs in the order it holds them, the lowest free network
# first. Only networks 0 to 7 reach LSR, CE, LUT and EBR clock pins, so a
# DCC whose net has such a load is skipped without a message once those
# eight are taken, and its net is left unrouted. The design has ten DCCs,
# five of them with such loads (clk_core, clk_usb, clk_sdram_shift, the
# LMS clock and the core reset), and the buffers nextpnr inserts come first.
# The DCC cells are therefore given new roles before routing, so that the
# first cells in nextpnr's order carry the nets with fabric loads. Each net
# keeps its DCC site and its connections, only the cell that carries them
# changes. The run stops if any DCC would still be left without a network.

CLOCK_PINS = {
    ("TRELLIS_FF", "CLK"),
    ("TRELLIS_COMB", "WCK"),
    ("IOLOGIC", "CLK"),
    ("SIOLOGIC", "CLK"),
}
DCC_PORTS = ("CLKI", "CE", "CLKO")
FABRIC_NETWORKS = 8
NETWORKS = 16


def port_net(cell, port):
    for name, info in cell.ports:
        if name == port:
            return info.net
    return None


# nextpnr's Python maps iterate only in plain for loops, not in comprehensions
def drives_fabric(cell):
    net = port_net(cell, "CLKO")
    if net is None:
        raise SystemExit("global_order: DCC %s drives no net" % cell.name)
    for user in net.users:
        if (user.cell.type, user.port) not in CLOCK_PINS:
            return True
    return False


def has_port(cell, port):
    for name, info in cell.ports:
        if name == port:
            return True
    return False


def allocation(cells):
    free = set(range(NETWORKS))
    fabric_free = set(range(FABRIC_NETWORKS))
    result = []
    for cell in cells:
        if drives_fabric(cell):
            if not fabric_free:
                result.append((cell, None))
                continue
            network = min(fabric_free)
        else:
            network = min(free)
        free.discard(network)
        fabric_free.discard(network)
        result.append((cell, network))
    return result


def report(cells, heading):
    print("global_order: %s" % heading)
    for cell, network in allocation(cells):
        net = port_net(cell, "CLKO")
        print("global_order:   %-45s %-45s %s" % (cell.name, net.name,
                                                  "SKIPPED" if network is None else network))


dccs = []
for name, cell in ctx.cells:
    if cell.type == "DCCA":
        dccs.append(cell)
report(dccs, "order as nextpnr holds it")

if any(network is None for cell, network in allocation(dccs)):

    # roles in the wanted order, fabric loads first
    roles = []
    for cell in sorted(dccs, key=lambda cell: not drives_fabric(cell)):
        nets = {port: port_net(cell, port) for port in DCC_PORTS}
        roles.append((cell.bel, {port: net.name for port, net in nets.items() if net is not None}))

    for cell in dccs:
        bel = cell.bel
        ctx.unbindBel(bel)
        for port in DCC_PORTS:
            if port_net(cell, port) is not None:
                ctx.disconnectPort(cell.name, port)

    for cell, (bel, nets) in zip(dccs, roles):
        if "CE" in nets and not has_port(cell, "CE"):
            cell.addInput("CE")
        ctx.bindBel(bel, cell, STRENGTH_LOCKED)
        for port, net in nets.items():
            ctx.connectPort(net, cell.name, port)

    report(dccs, "order after the new roles")

left = [cell.name for cell, network in allocation(dccs) if network is None]
if left:
    raise SystemExit("global_order: no global network for %s" % ", ".join(left))
