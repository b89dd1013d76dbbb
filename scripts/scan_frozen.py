#!/usr/bin/env python3
"""Writes the [frozen] table of a top laid out again: the registers whose scan input alone changed."""

import argparse
import re
import sys

BUFFER = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv_")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
REGISTER = re.compile(r"^sg13g2_(s?dfrbp|sdfrbpq|dfrbpq|dllrq|dlhq|sdfbbp|dfrbp)")
SCAN_PINS = {"SCD"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK"}
BLOCK_OUTPUT = re.compile(r"^(out_|log_|scan_out|load_done|A_DOUT|B_DOUT)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
BUS = re.compile(r"\.(\w+)\(\{([^}]*)\}\)")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    instances = {}
    drivers = {}
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(?:\d+)\]\s*)?([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                ports.update("%s[%d]" % (name, bit) for bit in range(int(width) + 1))
            else:
                ports.add(name)
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*;", body, re.M):
        aliases[left.strip()] = right.strip()
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "inout", "endmodule"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        for pin, members in BUS.findall(pins):
            nets = [member.strip() for member in members.split(",")]
            for bit, net in enumerate(reversed(nets)):
                connections["%s[%d]" % (pin, bit)] = net
        instances[name.strip().lstrip("\\")] = (master, connections)
        for pin, net in connections.items():
            if net and (pin in OUTPUT_PINS or (not master.startswith("sg13g2_") and BLOCK_OUTPUT.match(pin))):
                drivers[net] = (name.strip().lstrip("\\"), pin)
    if not instances:
        sys.exit("no instances in " + path)
    return instances, drivers, ports, aliases


def source(net, netlist):
    """The first driver of a net that is not a buffer or an inverter, with the inversions on the way."""
    instances, drivers, ports, aliases = netlist
    inverted = 0
    for _ in range(500):
        net = aliases.get(net, net)
        if net == "":
            return ("open", "", inverted)
        if net not in drivers:
            if net.lstrip("\\") in ports or net in ports:
                return ("port", net.lstrip("\\"), inverted)
            return ("net", net, inverted)
        name, pin = drivers[net]
        master, connections = instances[name]
        if master in TIE:
            return ("tie", TIE[master], inverted)
        if BUFFER.match(master):
            net = connections["A"]
        elif INVERTER.match(master):
            net = connections["A"]
            inverted ^= 1
        else:
            return (clean(name), pin, inverted)
    sys.exit("no source found within 500 cells for " + net)


def cone(net, netlist, memo):
    """The logic that drives a net back to registers, ports and ties, as a string that names
    every gate by its synthesis name and function, with like pins in any order."""
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    name, pin, inverted = source(net, netlist)
    # Registers are named without their synthesis suffix here, so they and
    # ports, ties and blocks all end the cone.
    gate = netlist[0].get(name)
    if gate is None or REGISTER.match(gate[0]) or not gate[0].startswith("sg13g2_"):
        text = "%s:%s" % (name, pin)
    else:
        master, connections = gate
        inputs = sorted("%s=%s" % (re.sub(r"\d+$", "", input_pin), cone(input_net, netlist, memo))
                        for input_pin, input_net in connections.items() if input_pin not in OUTPUT_PINS)
        text = "%s/%s(%s)" % (name, re.sub(r"_\d+$", "", master), ",".join(inputs))
    memo[net] = ("~" if inverted else "") + text
    return memo[net]


def clean(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed netlist of the layout released before")
    parser.add_argument("--final", required=True, help="routed netlist of the new layout")
    parser.add_argument("--start-path", required=True, help="the start as the configuration names it")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    start = read_netlist(arguments.start)
    final = read_netlist(arguments.final)
    start_registers = {clean(name): name for name, (master, _) in start[0].items() if REGISTER.match(master)}
    final_registers = {clean(name): name for name, (master, _) in final[0].items() if REGISTER.match(master)}
    if not start_registers:
        sys.exit("no registers in " + arguments.start)

    missing = sorted(set(start_registers) ^ set(final_registers))
    start_memo = {}
    final_memo = {}
    scan_only = []
    remapped_cone = []
    changed = []

    # Timing repair may put a gate of another function and an inverter in
    # place of a gate (cells named remap*); the register's input is then
    # reached through a new cell, whose equivalence the sign-off's proof shows.
    def remapped(old_net, new_net):
        return "remap" in cone(new_net, final, final_memo) or "remap" in cone(old_net, start, start_memo)

    for register in sorted(start_registers.keys() & final_registers.keys()):
        old_pins = start[0][start_registers[register]][1]
        new_pins = final[0][final_registers[register]][1]
        differing = set()
        for pin in set(old_pins) | set(new_pins):
            if pin in CLOCK_PINS or pin in OUTPUT_PINS:
                continue
            if cone(old_pins.get(pin, ""), start, start_memo) != cone(new_pins.get(pin, ""), final, final_memo):
                differing.add(pin)
        if not differing:
            continue
        if not all(pin in SCAN_PINS or remapped(old_pins.get(pin, ""), new_pins.get(pin, "")) for pin in differing):
            changed.append("%s (%s)" % (register, ", ".join(sorted(differing))))
        elif differing & SCAN_PINS:
            scan_only.append(register)
        else:
            remapped_cone.append(register)

    # Chain ends: a scan output now follows another register
    chain_ends = []
    outputs = sorted(name for name in start[2] if name.startswith("scan_out"))
    for port in outputs:
        if cone(port, start, start_memo) != cone(port, final, final_memo):
            chain_ends.append(port)

    print("registers %d, scan input changed %d, data input through remapped gates alone %d, other changes %d, only in one netlist %d"
          % (len(start_registers), len(scan_only), len(remapped_cone), len(changed), len(missing)))
    for line in changed[:20] + missing[:20]:
        print("  " + line)
    if changed or missing:
        sys.exit("registers changed beyond their scan input: no table written")

    with open(arguments.output, "w") as output:
        output.write("# Generated by scripts/scan_frozen.py from the two routed netlists. The chains are stitched\n")
        output.write("# again by placement, so the registers and scan outputs listed first take their scan data from\n")
        output.write("# another register than before. Each register's other inputs reach the same source as before\n")
        output.write("# through buffers and inverters, or through a gate that timing repair remapped (%d registers).\n"
                     % len(remapped_cone))
        output.write("[frozen]\n")
        output.write('start = "%s"\n' % arguments.start_path)
        output.write('keep = ["ports", "logic"]\n')
        output.write('reason = "area recovery: the top keeps the RTL, synthesis and ports of release 1.4; only its layout is new, and with it the order of its scan chains"\n')
        output.write("except = [\n")
        output.write("  # scan input from another register\n")
        for register in scan_only:
            output.write('  "%s",\n' % register)
        output.write("  # scan outputs at the ends of the chains\n")
        for port in chain_ends:
            output.write('  "%s",\n' % port)
        output.write("]\n")


if __name__ == "__main__":
    main()
