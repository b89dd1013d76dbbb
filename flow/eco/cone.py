"""Functional ECO edits: the changed registers' fan-in cones of a patched netlist.

Reads the patched slice's synthesized netlist and register records of both
syntheses, takes every register under the changed scopes, and writes the Tcl
edit list that flow/eco/apply.tcl sources on the routed database. A cone ends
at register outputs and input ports, which the database already has. Gates and
nets inside a cone are new (their names differ from synthesis to synthesis).
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dllrq", "sg13g2_dlhq")
SCAN_TWIN = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def expand(expr):
    # A bus connection lists its bits from the highest down
    expr = expr.strip()
    if expr.startswith("{"):
        return [plain(bit) for bit in reversed(expr.strip("{}").split(","))]
    return [plain(expr)]


def parse_blocks(path, masters, output_prefixes):
    # Output pins of hardened blocks, by net
    text = open(path).read()
    drivers = {}
    if not masters:
        return drivers
    pattern = re.compile(r"^\s*(" + "|".join(masters) + r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(text):
        for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            if not pin.startswith(tuple(output_prefixes)):
                continue
            bits = expand(expr)
            for index, net in enumerate(bits):
                drivers[net] = (plain(name), pin if len(bits) == 1 else f"{pin}[{index}]")
    return drivers


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = {}
    for direction, rng, names in re.findall(r"^\s*(input|output|inout)\s+(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if rng:
                high, low = (int(v) for v in rng.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        connections = {}
        for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", pins):
            expr = expr.strip()
            if expr and not expr.startswith("{"):
                connections[pin] = plain(expr)
        cells[plain(name)] = (master, connections)
    return ports, cells


def read_registers(path):
    registers = {}
    for line in open(path):
        if line.startswith("#") or line.startswith("source\t") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        registers[fields[0]] = fields[2]
    return registers


def tcl(word):
    return "{" + word + "}"


def db_name(name):
    # The database keeps the brackets of an escaped name escaped
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--scope", action="append", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", action="append", default=[], help="hardened block module, its outputs are cone leaves")
    parser.add_argument("--block-output", action="append", default=[], help="prefix of a block output pin")
    parser.add_argument("--known", action="append", default=[],
                        help="NET=REGISTER:PIN, a kept net of the patch equal to that pin's net in the start")
    args = parser.parse_args()

    ports, cells = parse_netlist(args.netlist)
    block_drivers = parse_blocks(args.netlist, args.block, args.block_output)
    registers = read_registers(args.registers)
    old_registers = read_registers(args.old_registers)
    instance_source = {instance: source for source, instance in registers.items()}

    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                if net in drivers:
                    sys.exit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def is_flop(master):
        return master.startswith(FLOP_PREFIXES)

    def in_scope(source):
        return any(source.startswith(scope) for scope in args.scope)

    targets = sorted(source for source in registers if in_scope(source))
    removed = sorted(source for source in old_registers if in_scope(source) and source not in registers)
    added = [source for source in targets if source not in old_registers]
    kept = [source for source in targets if source in old_registers]

    # CONES
    cone = set()
    leaves = {}
    for entry in args.known:
        net, target = entry.split("=")
        source, pin = target.rsplit(":", 1)
        if net not in drivers or source not in old_registers:
            sys.exit(f"known net {net} or register {source} is not in the netlists")
        leaves[net] = ("reg", old_registers[source], pin)
    stack = []
    for source in targets:
        master, connections = cells[registers[source]]
        for pin, net in connections.items():
            if pin not in ("CLK", "RESET_B") and pin not in OUTPUT_PINS:
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in leaves:
            continue
        seen.add(net)
        if ports.get(net) == "input":
            leaves[net] = ("port", net)
            continue
        if net in block_drivers:
            leaves[net] = ("pin",) + block_drivers[net]
            continue
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        master, connections = cells[name]
        if master.startswith("RM_"):
            sys.exit(f"cone reaches SRAM output {name}/{pin}")
        if is_flop(master):
            source = instance_source.get(name)
            if source is None:
                sys.exit(f"flop {name} has no register record")
            if not in_scope(source) or source in old_registers:
                if source not in old_registers:
                    sys.exit(f"register {source} outside the scope is new")
                leaves[net] = ("reg", old_registers[source], pin)
            continue
        cone.add(name)
        for other_pin, other_net in connections.items():
            if other_pin not in OUTPUT_PINS:
                stack.append(other_net)

    # Nets made new: every output of a cone gate or of a new register
    new_nets = {}

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)
        return new_nets[net]

    def reference(net):
        if net in leaves:
            leaf = leaves[net]
            if leaf[0] == "port":
                return f"port {tcl(leaf[1])}"
            if leaf[0] == "pin":
                return f"pin {tcl(leaf[1])} {tcl(leaf[2])}"
            return f"reg {tcl(db_name(leaf[1]))} {leaf[2]}"
        return f"new {tcl(new_net(net))}"

    lines = ["# Generated by flow/eco/cone.py from the patched netlist; do not edit.", ""]
    lines.append("# NEW GATES")
    for name in sorted(cone):
        master, connections = cells[name]
        lines.append(f"eco_cell {tcl(args.prefix + name)} {master}")
    lines.append("")
    lines.append("# NEW REGISTERS")
    for source in added:
        master, connections = cells[registers[source]]
        if master not in SCAN_TWIN:
            sys.exit(f"register {source} is a {master}, which has no scan twin")
        lines.append(f"eco_flop {tcl(db_name(registers[source]))} {SCAN_TWIN[master]}")
    lines.append("")
    lines.append("# CONNECTIONS")
    for name in sorted(cone):
        master, connections = cells[name]
        for pin, net in sorted(connections.items()):
            if pin in OUTPUT_PINS:
                lines.append(f"eco_connect {tcl(args.prefix + name)} {pin} new {tcl(new_net(net))}")
            else:
                lines.append(f"eco_connect {tcl(args.prefix + name)} {pin} {reference(net)}")
    for source in added:
        master, connections = cells[registers[source]]
        for pin, net in sorted(connections.items()):
            if pin in ("CLK", "RESET_B"):
                continue
            if pin in OUTPUT_PINS:
                lines.append(f"eco_connect {tcl(db_name(registers[source]))} {pin} new {tcl(new_net(net))}")
            else:
                lines.append(f"eco_connect {tcl(db_name(registers[source]))} {pin} {reference(net)}")
    lines.append("")
    lines.append("# CHANGED REGISTERS")
    for source in kept:
        master, connections = cells[registers[source]]
        lines.append(f"eco_reconnect {tcl(db_name(old_registers[source]))} D {reference(connections['D'])}")
    lines.append("")
    lines.append("# REMOVED REGISTERS")
    for source in removed:
        lines.append(f"eco_remove_flop {tcl(db_name(old_registers[source]))}")
    lines.append("")
    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines))

    # REPORT
    masters = defaultdict(int)
    for name in cone:
        masters[cells[name][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"scopes {' '.join(args.scope)}\n")
        report.write(f"registers_changed {len(kept)}\n")
        report.write(f"registers_added {len(added)}\n")
        report.write(f"registers_removed {len(removed)}\n")
        report.write(f"cone_gates {len(cone)}\n")
        report.write(f"leaves_registers {sum(1 for leaf in leaves.values() if leaf[0] == 'reg')}\n")
        report.write(f"leaves_ports {sum(1 for leaf in leaves.values() if leaf[0] == 'port')}\n")
        if args.block:
            report.write(f"leaves_pins {sum(1 for leaf in leaves.values() if leaf[0] == 'pin')}\n")
        for master in sorted(masters):
            report.write(f"gate {master} {masters[master]}\n")
        for source in removed:
            report.write(f"removed {source}\n")
        for source in added:
            report.write(f"added {source}\n")
    print(open(args.report).read().split("gate ")[0].strip())


if __name__ == "__main__":
    main()
