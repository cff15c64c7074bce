#!/usr/bin/env python3
# ============================================================================
# row_hold_buffers.py : the row's hold buffers by the path they pad
# ============================================================================
"""Count the hold buffers of a routed row by the endpoint that each drives.

Each buffer named holdN, or eco_holdN for the one-buffer pads of the
tile's ECO stage, is followed through the buffers after it to the pins
that end its chain, and counted once, under the class of those pins.
Exit 0 with the table printed, 2 when an input is missing or has a line
that cannot be read, when the netlist and DEF disagree on the buffers, or
when the classes do not add up to the count."""

import argparse
import os
import re
import sys

HOLD_NAME = re.compile(r"^(eco_)?hold\d+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
REGISTER_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")

# Tile input pins by port group
TILE_GROUPS = [
    ("tile allocator inputs", ("req_in", "gnt1_in", "gnt2_in", "acc_in", "fin_in", "deficit_in")),
    ("tile ingress inputs", ("ing_desc_valid", "ing_desc_slot", "ing_desc_len", "ing_desc_group",
                             "ing_desc_hash", "ing_flit_valid", "ing_flit_data")),
    ("tile egress credits", ("egr_credit",)),
    ("tile SRAM read data", ("sram_rdata",)),
    ("tile configuration", ("cfg_valid", "cfg_addr", "cfg_data")),
    ("tile congestion", ("cong_remote",)),
    ("tile reset", ("rst_n",)),
    ("scan inputs", ("scan_in",)),
    ("scan enable and test mode", ("scan_en", "test_mode")),
    ("tile_id", ("tile_id",)),
]

ORDER = ["tile allocator inputs", "tile ingress inputs", "tile egress credits", "tile SRAM read data",
         "tile configuration", "tile congestion", "tile reset", "tile_id", "SRAM write data and mask",
         "SRAM addresses", "SRAM enables", "row register D pins", "scan inputs", "scan enable and test mode",
         "clock gate enables", "output ports", "others"]


# Sub-rows: output ports by name, registers by the module that holds them
DETAILED = {
    "output ports": lambda net: base(net),
    "row register D pins": lambda pin: pin.split(".", 1)[0] if "." in pin.split("/", 1)[0] else "(top)",
}


class InputError(Exception):
    pass


def base(pin):
    return pin.split("[", 1)[0]


# ----------------------------------------------------------------------------
# LEF pin directions
# ----------------------------------------------------------------------------

def read_directions(paths):
    """Direction of every pin of every macro, {master: {pin: direction}}."""
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and len(words) >= 2:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = pin = None
    if not directions:
        raise InputError(f"no macro in {' '.join(paths)}")
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+)|(\d+)|([()\[\]{},;.:=]))")


def tokens(text, path):
    """Tokens with their line numbers; anything else is an unparsed line."""
    position = 0
    line = 1
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:]
            if rest.strip():
                line += rest[:len(rest) - len(rest.lstrip())].count("\n")
                raise InputError(f"{path} line {line}: unparsed text {rest.lstrip().splitlines()[0][:60]!r}")
            return found
        line += text[position:match.start(match.lastindex)].count("\n")
        kind = ("escaped", "name", "constant", "number", "symbol")[match.lastindex - 1]
        value = match.group(match.lastindex)
        found.append((kind, value.lstrip("\\") if kind == "escaped" else value, line))
        position = match.end()


class Reader:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.index = 0
        self.path = path

    def fail(self, message):
        line = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        raise InputError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            self.fail(f"expected a name, found {value!r}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found {value!r}")
        return int(value)

    def bit_range(self):
        """[msb:lsb] as the list of indexes, msb first, or None."""
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))


def read_netlist(path):
    """Ports, instances and the pins on each net of a flat netlist."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    reader.take("module")
    top = reader.identifier()
    reader.take("(")
    while reader.peek() != ")":
        reader.identifier()
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")

    vectors = {}
    ports = {}
    instances = {}
    while True:
        word = reader.peek()
        if word == "endmodule":
            reader.take()
            break
        if word in ("input", "output", "inout", "wire"):
            reader.take()
            indexes = reader.bit_range()
            while True:
                name = reader.identifier()
                if indexes is not None:
                    vectors[name] = indexes
                if word != "wire":
                    for bit in ([f"{name}[{i}]" for i in indexes] if indexes is not None else [name]):
                        ports[bit] = word.upper()
                if reader.peek() != ",":
                    break
                reader.take(",")
            reader.take(";")
            continue
        if word == "assign":
            reader.fail("assign statements are not followed")
        master = reader.identifier()
        name = reader.identifier()
        reader.take("(")
        connections = []
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.identifier()
            reader.take("(")
            connections.append((pin, net_bits(reader, vectors)))
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        if name in instances:
            reader.fail(f"instance {name} appears twice")
        instances[name] = (master, connections)
    if reader.peek() is not None:
        reader.fail("text after endmodule")
    return top, ports, vectors, instances


def net_bits(reader, vectors):
    """Bits of a connection, most significant first; None for a constant."""
    if reader.peek() == ")":
        return []
    if reader.peek() == "{":
        reader.take("{")
        bits = []
        while True:
            bits += net_bits(reader, vectors)
            if reader.peek() != ",":
                break
            reader.take(",")
        reader.take("}")
        return bits
    kind, value = reader.take()
    if kind == "constant":
        return [None]
    if kind not in ("name", "escaped"):
        reader.fail(f"expected a net, found {value!r}")
    if reader.peek() == "[":
        reader.take("[")
        index = reader.number()
        reader.take("]")
        return [f"{value}[{index}]"]
    if value in vectors:
        return [f"{value}[{i}]" for i in vectors[value]]
    return [value]


def pin_bits(master, pin, bits, directions, instance):
    """Pin names of a connection, bit by bit, as the LEF names them."""
    pins = directions.get(master)
    if pins is None:
        raise InputError(f"no LEF macro {master} (instance {instance})")
    if len(bits) == 1 and pin in pins:
        return [pin]
    named = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
    missing = [one for one in named if one not in pins]
    if missing:
        raise InputError(f"{master} has no pin {missing[0]} (instance {instance}, {len(bits)} bits)")
    return named


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def read_hold_components(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    found = {}
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return found
            words = line.split()
            if not words or words[0] != "-":
                if words and not words[0].startswith("+") and words[0] != ";":
                    raise InputError(f"{path} line {number}: unparsed component line {line.strip()!r}")
                continue
            if len(words) < 3:
                raise InputError(f"{path} line {number}: unparsed component line {line.strip()!r}")
            name = words[1].replace("\\", "")
            if HOLD_NAME.match(name):
                found[name] = words[2]
    raise InputError(f"{path} has no complete COMPONENTS section")


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def endpoint_class(master, pin):
    name = base(pin)
    if master == "xbar_tile":
        for group, names in TILE_GROUPS:
            if name in names:
                return group
        return "others"
    if master.startswith("fakeregfile"):
        if name in ("wdata_in", "wmask_in"):
            return "SRAM write data and mask"
        if name in ("raddr_in", "waddr_in"):
            return "SRAM addresses"
        if name in ("ren_in", "wen_in"):
            return "SRAM enables"
        return "others"
    if REGISTER_MASTER.match(master):
        return {"D": "row register D pins", "SI": "scan inputs", "SE": "scan enable and test mode"}.get(name, "others")
    if CLOCK_GATE_MASTER.match(master):
        return {"ENA": "clock gate enables", "SE": "scan enable and test mode"}.get(name, "others")
    return "others"


def classify(top_ports, instances, directions):
    loads = {}
    outputs = {}
    for name, (master, connections) in instances.items():
        for pin, bits in connections:
            for pin_name, net in zip(pin_bits(master, pin, bits, directions, name), bits):
                if net is None:
                    continue
                direction = directions[master].get(pin_name)
                if direction is None:
                    raise InputError(f"{master} pin {pin_name} has no direction (instance {name})")
                if direction == "INPUT":
                    loads.setdefault(net, []).append((name, master, pin_name))
                elif direction == "OUTPUT":
                    outputs[(name, pin_name)] = net

    def chain_ends(start):
        """Endpoints past the buffers from the output of start."""
        ends = set()
        seen = set()
        todo = [start]
        while todo:
            name = todo.pop()
            if name in seen:
                continue
            seen.add(name)
            net = output_of[name]
            if top_ports.get(net) == "OUTPUT":
                ends.add(("output ports", net))
            for load, load_master, pin in loads.get(net, []):
                if BUFFER_MASTER.match(load_master):
                    todo.append(load)
                else:
                    ends.add((endpoint_class(load_master, pin), f"{load}/{pin}"))
        return ends

    output_of = {}
    for (name, pin), net in outputs.items():
        if BUFFER_MASTER.match(instances[name][0]):
            if name in output_of:
                raise InputError(f"buffer {name} drives two nets")
            output_of[name] = net

    counts = {}
    endpoints = {}
    details = {}
    mixed = []
    for name, (master, _) in instances.items():
        if not HOLD_NAME.match(name):
            continue
        if name not in output_of:
            raise InputError(f"hold buffer {name} ({master}) is not a buffer with one output")
        ends = chain_ends(name)
        classes = sorted({cls for cls, _ in ends})
        if not classes:
            cls = "others"
        elif len(classes) == 1:
            cls = classes[0]
        else:
            cls = "several classes"
            mixed.append((name, classes))
        counts[cls] = counts.get(cls, 0) + 1
        endpoints.setdefault(cls, set()).update(pin for _, pin in ends)
        if cls in DETAILED:
            detail = " ".join(sorted({DETAILED[cls](pin) for _, pin in ends}))
            details.setdefault(cls, {}).setdefault(detail, 0)
            details[cls][detail] += 1
    return counts, endpoints, details, mixed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed row netlist without fill and taps")
    parser.add_argument("--def", dest="def_file", required=True, help="routed row DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells, SRAM and tile (repeated)")
    parser.add_argument("--max", type=int, help="most hold buffers that the row may hold")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        top, ports, _, instances = read_netlist(args.netlist)
        placed = read_hold_components(args.def_file)
        in_netlist = {name: master for name, (master, _) in instances.items() if HOLD_NAME.match(name)}
        if not in_netlist:
            raise InputError(f"{args.netlist} holds no hold buffer")
        for name in sorted(set(in_netlist) | set(placed)):
            if name not in placed:
                raise InputError(f"hold buffer {name} of the netlist is not in {args.def_file}")
            if name not in in_netlist:
                raise InputError(f"hold buffer {name} of the DEF is not in {args.netlist}")
            if placed[name] != in_netlist[name]:
                raise InputError(f"hold buffer {name} is {in_netlist[name]} in the netlist, {placed[name]} in the DEF")
        counts, endpoints, details, mixed = classify(ports, instances, directions)
    except InputError as error:
        print(f"ERROR: {error}")
        return 2

    total = sum(counts.values())
    print(f"hold buffers of {top}: {args.netlist} and {args.def_file}")
    print()
    print(f"{'class of the padded path':<28} {'buffers':>8} {'endpoints':>10}")
    for cls in ORDER + ["several classes"]:
        if cls in counts:
            print(f"{cls:<28} {counts[cls]:>8} {len(endpoints[cls]):>10}")
            for detail, count in sorted(details.get(cls, {}).items(), key=lambda item: (-item[1], item[0])):
                print(f"  {detail:<26} {count:>8}")
    print(f"{'total':<28} {total:>8}")
    for name, classes in mixed[:10]:
        print(f"  several classes: {name} pads {', '.join(classes)}")
    unknown = sorted(set(counts) - set(ORDER) - {"several classes"})
    if unknown or total != len(in_netlist):
        print(f"ERROR: the classes hold {total} buffers of {len(in_netlist)}, unknown classes {unknown}")
        return 2
    print(f"hold buffers: {total} counted, {len(in_netlist)} in the netlist and the DEF")
    if args.max is not None:
        passed = total <= args.max
        print(f"{'PASS' if passed else 'FAIL'}: {total} hold buffers in {top} (at most {args.max})")
        return 0 if passed else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
