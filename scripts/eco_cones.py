#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of changed registers, as Tcl
# ============================================================================
"""Take the fan-in cones of the named registers from a synthesized netlist.

A cone ends at registers, macros, kept cells and ports, whose names the
routed database shares with the netlist. Gate and net names differ, so each
gate and inner net of the cone is written under a new name, and each leaf as
the database object that drives it. The output is Tcl for the ECO stage.
"""

import argparse
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
def read_lef_outputs(paths):
    """Output pins of every macro in the LEF files."""
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, outputs):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} holds assign statements, which this script does not follow")
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    driver = {}
    for master, name, pins in CELL.findall(body):
        if master in ("module", "input", "output", "inout", "wire"):
            continue
        if master not in outputs:
            fail(f"cell {name} of master {master} is in no LEF")
        name = unescape(name)
        connections = {}
        for pin, net in PIN.findall(pins):
            net = unescape(net.strip())
            if not net:
                continue
            if re.fullmatch(r"\d+'b[01]", net):
                fail(f"{name}/{pin} is tied to the constant {net}; the netlist should use tie cells")
            connections[pin] = net
            if pin in outputs[master]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
        cells[name] = (master, connections)
    if not cells:
        fail(f"no cells read from {path}")
    return ports, cells, driver


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def is_leaf_cell(name, master, patterns):
    return any(re.fullmatch(pattern, master) or re.fullmatch(pattern, name) for pattern in patterns)


def cones(roots, ports, cells, driver, outputs, leaf_patterns):
    gates = []
    seen = set()
    leaves = {}
    root_nets = {}
    for register in roots:
        if register not in cells:
            fail(f"register {register} is not in the netlist")
        master, connections = cells[register]
        if "D" not in connections:
            fail(f"register {register} has no D connection")
        root_nets[register] = connections["D"]
        pending = [connections["D"]]
        while pending:
            net = pending.pop()
            if net in leaves or net in seen:
                continue
            if net not in driver:
                if ports.get(net) == "input" or ports.get(net.split("[")[0]) == "input":
                    leaves[net] = ("port", net)
                    continue
                fail(f"net {net} in the cone of {register} has no driver")
            cell, pin = driver[net]
            master, cell_connections = cells[cell]
            if is_leaf_cell(cell, master, leaf_patterns):
                leaves[net] = ("pin", f"{cell}/{pin}")
                continue
            seen.add(net)
            if cell in gates:
                continue
            gates.append(cell)
            for cell_pin, cell_net in cell_connections.items():
                if cell_pin not in outputs[master]:
                    pending.append(cell_net)
    return gates, leaves, root_nets


# ----------------------------------------------------------------------------
# Tcl
# ----------------------------------------------------------------------------
def tcl_word(text):
    return "{" + text + "}"


def write_tcl(path, netlist, prefix, gates, leaves, root_nets, cells, outputs):
    inner = {}
    for gate in gates:
        master, connections = cells[gate]
        for pin, net in connections.items():
            if net not in leaves:
                inner.setdefault(net, f"{prefix}n{len(inner)}")
    with open(path, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from " + netlist + "; do not edit.\n")
        out.write(f"# {len(gates)} gates, {len(inner)} inner nets, {len(leaves)} leaves, "
                  f"{len(root_nets)} registers\n\n")
        out.write("set eco_cells {\n")
        for index, gate in enumerate(gates):
            master, connections = cells[gate]
            pins = []
            for pin, net in sorted(connections.items()):
                if net in leaves:
                    kind, ref = leaves[net]
                    pins.append(f"{{{pin} {kind} {tcl_word(ref)}}}")
                else:
                    pins.append(f"{{{pin} net {inner[net]}}}")
            out.write(f"    {{{prefix}g{index} {master} {tcl_word(gate)} {{{' '.join(pins)}}}}}\n")
        out.write("}\n\nset eco_nets {\n")
        for net, name in inner.items():
            out.write(f"    {{{name} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_roots {\n")
        for register, net in root_nets.items():
            if net in leaves:
                kind, ref = leaves[net]
                out.write(f"    {{{tcl_word(register)} {kind} {tcl_word(ref)}}}\n")
            else:
                out.write(f"    {{{tcl_word(register)} net {inner[net]}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed design")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--registers", nargs="+", required=True, help="regular expressions of the changed registers")
    parser.add_argument("--leaves", nargs="+", required=True,
                        help="regular expressions of masters or cell names at which a cone ends")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    ports, cells, driver = read_netlist(args.netlist, outputs)
    roots = []
    for pattern in args.registers:
        found = sorted(name for name in cells if re.fullmatch(pattern, name))
        if not found:
            fail(f"no register matches {pattern}")
        roots += found
    gates, leaves, root_nets = cones(roots, ports, cells, driver, outputs, args.leaves)
    write_tcl(args.out, args.netlist, args.prefix, gates, leaves, root_nets, cells, outputs)

    masters = defaultdict(int)
    for gate in gates:
        masters[cells[gate][0]] += 1
    kinds = defaultdict(int)
    for kind, ref in leaves.values():
        kinds[kind] += 1
    print(f"cones: {len(roots)} registers, {len(gates)} gates, {len(leaves)} leaves "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    print("cones: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
