#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_prepare.py : cell models and probe binding for netlist simulation
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "always", "initial", "parameter", "localparam", "genvar", "generate", "endgenerate"}
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(#\(|\\|[A-Za-z_])")
WIRE = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*;")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"')

# nets the probe needs: (port, netlist name, width, RTL hierarchical name)
CORE_NETS = [
    ("clk", "core.clk_core", 1, "core.clk_core"),
    ("rst_n", "core.rst_core_n", 1, "core.rst_core_n"),
    ("present_strobe", "core.present_strobe", 1, "core.present_strobe"),
    ("present_index", "core.present_index", 32, "core.present_index"),
    ("rx_frame_valid", "core.rx_frame_valid", 3, "core.rx_frame_valid"),
    ("rx_group_up", "core.rx_group_up", 3, "core.rx_group_up"),
    ("u_we", "core.u_we", 1, "core.u_we"),
    ("u_waddr", "core.u_waddr", 8, "core.u_waddr"),
    ("r_we", "core.r_we", 1, "core.r_we"),
    ("r_waddr", "core.r_waddr", 7, "core.r_waddr"),
    ("reg_issue", "host.crossing.issue", 1, "host.crossing.issue"),
    ("lms_reset", "core.u_lms_reset_seen.d", 1, "core.u_lms_reset_seen.d"),
    ("sdram_dq_out", "trace.phy.dq_out_q", 32, "trace.phy.dq_out_q"),
    ("sdram_dq_oe", "trace.phy.dq_oe_q", 1, "trace.phy.dq_oe_q"),
]
# (port, name, port bits per branch); the delay width follows DEPTH, so any
# width up to the port's is taken and extended with zeros
BRANCH_NETS = [
    ("st_bypass", "core.g_branch[{b}].u_branch.st_bypass", 1),
    ("st_delay", "core.g_branch[{b}].u_branch.st_delay", 16),
]


def fail(message):
    print(f"netlist-prepare: FAIL: {message}")
    sys.exit(1)


def escaped(name):
    return f"\\{name} " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name


# ============================================================================
# Netlist
# ============================================================================

def scan_netlist(path):
    cells, nets, modules = {}, {}, []
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                modules.append(match.group(1))
                continue
            match = WIRE.match(line)
            if match:
                name = match.group(3).lstrip("\\")
                width = abs(int(match.group(1)) - int(match.group(2))) + 1 if match.group(1) else 1
                nets[name] = width
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1).lstrip("\\")
                cells[cell] = cells.get(cell, 0) + 1
    if modules != ["alavus_top"]:
        fail(f"{path} defines modules {modules}, expected alavus_top alone")
    if not cells:
        fail(f"{path} instantiates no cell")
    return cells, nets


# ============================================================================
# Models
# ============================================================================

def yosys_models(cells_sim):
    """Modules with a body in cells_sim.v and its includes; blackboxes apart."""
    bodies, blackboxes = set(), set()
    folder = os.path.dirname(cells_sim)

    def scan(path):
        attribute = ""
        with open(path) as handle:
            for line in handle:
                include = INCLUDE.match(line)
                if include:
                    scan(os.path.join(folder, include.group(1)))
                    continue
                if line.strip().startswith("(*"):
                    attribute += line
                match = MODULE.match(line)
                if match:
                    name = match.group(1).lstrip("\\")
                    (blackboxes if "blackbox" in attribute and "whitebox" not in attribute
                     else bodies).add(name)
                    attribute = ""
                elif line.strip() and not line.strip().startswith("(*"):
                    attribute = ""

    if not os.path.isfile(cells_sim):
        fail(f"yosys simulation models not found at {cells_sim}")
    scan(cells_sim)
    return bodies, blackboxes


def module_files(folder):
    found = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    found.setdefault(match.group(1).lstrip("\\"), os.path.join(folder, name))
    return found


def choose_models(cells, cells_sim, simcells, own, primitives):
    bodies, blackboxes = yosys_models(cells_sim)
    own_files = module_files(own)
    primitive_files = module_files(primitives)
    chosen, table, duplicates = [], [], []
    for cell in sorted(cells):
        if cell in bodies:
            source = cells_sim
        elif cell.startswith("$_"):
            source = simcells
        elif cell in primitive_files:
            source = primitive_files[cell]
        elif cell in own_files:
            source = own_files[cell]
            if cell in blackboxes:
                duplicates.append(cell)
        else:
            fail(f"no simulation model for cell {cell} ({cells[cell]} instances)")
        table.append((cell, cells[cell], source))
        if source not in chosen:
            chosen.append(source)
    # own models first, so they win over the blackbox declarations in cells_sim.v
    chosen.sort(key=lambda path: 0 if path.startswith(own) else 1)
    return chosen, table, duplicates


# ============================================================================
# Probe binding
# ============================================================================

def branch_part(expression, width):
    return expression if width == 1 else f"{width}'({expression})"


def bind_netlist(nets):
    connections = []
    for port, name, width, _ in CORE_NETS:
        if nets.get(name) != width:
            fail(f"netlist net {name} ({width} bits) not found; the probe cannot be bound")
        connections.append((port, escaped(name)))
    connections.append(("reg_req", escaped("core.reg_req") if nets.get("core.reg_req") == 1
                        else "1'b0"))
    for port, pattern, width in BRANCH_NETS:
        parts = []
        for branch in (3, 2, 1, 0):
            name = pattern.format(b=branch)
            if nets.get(name) is None or nets[name] > width or (width == 1 and nets[name] != 1):
                fail(f"netlist net {name} ({width} bits at most) not found; the probe cannot be bound")
            parts.append(branch_part(escaped(name), width))
        connections.append((port, "{" + ", ".join(parts) + "}"))
    connections += [("ref_present_bits", "3'b000"), ("ref_capture_branch", "2'b00")]
    return "", connections


def bind_rtl():
    connections = [(port, rtl) for port, _, _, rtl in CORE_NETS]
    connections.append(("reg_req", "core.reg_req"))
    for port, pattern, width in BRANCH_NETS:
        parts = [branch_part(pattern.format(b=b), width) for b in (3, 2, 1, 0)]
        connections.append((port, "{" + ", ".join(parts) + "}"))
    connections += [("ref_present_bits", "core.present_bits"),
                    ("ref_capture_branch", "core.u_lms_sched.branch")]
    return "#(.REFERENCE(1'b1)) ", connections


def write_bind(path, parameters, connections):
    width = max(len(port) for port, _ in connections)
    lines = [f"bind alavus_top tb_netlist_probe {parameters}netlist_probe ("]
    for k, (port, expression) in enumerate(connections):
        lines.append(f"  .{port:<{width}} ({expression}){',' if k < len(connections) - 1 else ''}")
    lines.append(");")
    with open(path, "w") as handle:
        handle.write("// generated by scripts/netlist_prepare.py\n" + "\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=("netlist", "rtl"), required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--yosys-ecp5", help="yosys share folder ecp5/")
    parser.add_argument("--simcells", help="yosys simcells.v")
    parser.add_argument("--own", default="tb/netlist")
    parser.add_argument("--primitives", default="tb/primitives")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.mode == "rtl":
        write_bind(os.path.join(args.out, "probe_bind.sv"), *bind_rtl())
        print(f"netlist-prepare: RTL reference binding in {args.out}/probe_bind.sv")
        return

    if not (args.netlist and args.yosys_ecp5 and args.simcells):
        fail("--netlist, --yosys-ecp5 and --simcells are needed in netlist mode")
    cells, nets = scan_netlist(args.netlist)
    cells_sim = os.path.join(args.yosys_ecp5, "cells_sim.v")
    chosen, table, duplicates = choose_models(cells, cells_sim, args.simcells, args.own,
                                              args.primitives)
    write_bind(os.path.join(args.out, "probe_bind.sv"), *bind_netlist(nets))

    with open(os.path.join(args.out, "models.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in chosen))
    # cells_sim.v declares some cells as empty blackboxes; the own model,
    # read first, is the one elaborated
    with open(os.path.join(args.out, "models.vlt"), "w") as handle:
        handle.write("`verilator_config\n")
        for cell in duplicates:
            handle.write(f'lint_off -rule MODDUP -file "{cells_sim}" -match "*{cell}*"\n')

    print(f"netlist-prepare: {sum(cells.values())} cells of {len(cells)} types")
    for cell, count, source in table:
        print(f"  {cell:<16} {count:>7}  {source}")


if __name__ == "__main__":
    main()
