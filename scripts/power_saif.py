#!/usr/bin/env python3
# ============================================================================
# power_saif.py : net activity onto the driver pins of a netlist
# ============================================================================
"""Writes a SAIF for the power tool from one scope of a simulation SAIF.

The simulator writes the activity of nets but leaves out the pins of library
cells, and the power tool annotates pins only. Each net's activity is put on
its driver pin, which the power tool passes on to the net's loads.

Exit 0 with the file written, 2 when an input cannot be read or under
--min-share of the driven nets find their activity.
"""

import argparse
import gzip
import json
import re
import sys


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# SAIF
# ----------------------------------------------------------------------------
SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    """Duration, timescale and the nets of one instance path."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    tokens = SAIF_TOKEN.findall(text)
    want = scope.split("/")
    path_now = []
    nets = {}
    header = {}
    position = 0
    depth_kinds = []
    found_scope = False
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            keyword = tokens[position + 1]
            if keyword in ("DURATION", "TIMESCALE"):
                end = tokens.index(")", position)
                header[keyword] = " ".join(tokens[position + 2:end])
                position = end + 1
                continue
            if keyword == "INSTANCE":
                path_now.append(unescape(tokens[position + 2]))
                depth_kinds.append("INSTANCE")
                if path_now == want:
                    found_scope = True
                position += 3
                continue
            if path_now == want and depth_kinds and depth_kinds[-1] == "NET":
                # one net: (name (T0 a) (T1 b) (TX c) (TC d) ...)
                name = unescape(keyword)
                values = {}
                cursor = position + 2
                while tokens[cursor] == "(":
                    values[tokens[cursor + 1]] = tokens[cursor + 2]
                    cursor += 4
                if tokens[cursor] != ")":
                    raise InputError(f"unparsed net {name} in {path}")
                nets[name] = values
                position = cursor + 1
                continue
            depth_kinds.append(keyword)
            position += 2
            continue
        if token == ")":
            if depth_kinds:
                if depth_kinds.pop() == "INSTANCE":
                    path_now.pop()
            position += 1
            continue
        position += 1

    if "DURATION" not in header or "TIMESCALE" not in header:
        raise InputError(f"{path} has no DURATION or TIMESCALE")
    if not found_scope:
        raise InputError(f"{path} has no instance {scope}")
    if not nets:
        raise InputError(f"{path} holds no nets under {scope}")
    return header, nets


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
def read_outputs(paths):
    """Output pin and bus names of every cell."""
    outputs = {}
    group = re.compile(r'^\s*(cell|pin|bus)\s*\(\s*"?([^")]+)"?\s*\)')
    direction = re.compile(r"^\s*direction\s*:\s*(\w+)")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    match = group.match(line)
                    if match:
                        if match.group(1) == "cell":
                            cell = match.group(2)
                            outputs.setdefault(cell, set())
                        else:
                            pin = re.sub(r"\[\d+\]$", "", match.group(2))
                        continue
                    match = direction.match(line)
                    if match and cell and pin and match.group(1) == "output":
                        outputs[cell].add(pin)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
    if not outputs:
        raise InputError("no cells in the Liberty files")
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bhdo][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_module(path, top):
    """Ports, bus ranges and cell instances of one module."""
    try:
        with open(path) as handle:
            tokens = verilog_tokens(handle.read())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    try:
        start = next(i for i in range(len(tokens) - 1) if tokens[i] == "module" and plain(tokens[i + 1]) == top)
    except StopIteration:
        raise InputError(f"{path} has no module {top}")
    end = tokens.index("endmodule", start)
    tokens = tokens[start:end]

    ranges = {}
    ports = set()
    instances = []
    assigns = []
    position = tokens.index(";") + 1
    while position < len(tokens):
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = (high, low)
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = plain(tokens[position])
                    if bits:
                        ranges[name] = bits
                    if word != "wire":
                        ports.add(name)
                position += 1
            position += 1
        elif word == "assign":
            semicolon = tokens.index(";", position)
            equal = tokens.index("=", position)
            assigns.append((tokens[position + 1:equal], tokens[equal + 1:semicolon]))
            position = semicolon + 1
        else:
            # cell instance: TYPE NAME ( .PIN(expr), ... );
            cell = plain(word)
            name = plain(tokens[position + 1])
            if tokens[position + 2] != "(":
                raise InputError(f"unparsed statement at {cell} {name} in {path}")
            semicolon = tokens.index(";", position)
            body = tokens[position + 3:semicolon - 1]
            pins = {}
            cursor = 0
            while cursor < len(body):
                if body[cursor] == ".":
                    pin = body[cursor + 1]
                    depth = 0
                    expression = []
                    cursor += 2
                    while True:
                        token = body[cursor]
                        if token == "(":
                            depth += 1
                            if depth == 1:
                                cursor += 1
                                continue
                        elif token == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        expression.append(token)
                        cursor += 1
                    pins[pin] = expression
                cursor += 1
            instances.append((cell, name, pins))
            position = semicolon + 1
    return ports, ranges, instances, assigns


def expand(expression, ranges):
    """Bits of a connection, most significant first; None for a constant."""
    bits = []
    tokens = [t for t in expression if t not in ("{", "}")]
    cursor = 0
    while cursor < len(tokens):
        token = tokens[cursor]
        if token == ",":
            cursor += 1
            continue
        if re.match(r"^\d+'[bhdo]", token):
            width = int(token.split("'")[0])
            bits.extend([None] * width)
            cursor += 1
            continue
        name = plain(token)
        if cursor + 1 < len(tokens) and tokens[cursor + 1] == "[":
            if tokens[cursor + 3] == ":":
                high, low = int(tokens[cursor + 2]), int(tokens[cursor + 4])
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
                cursor += 6
            else:
                bits.append(f"{name}[{tokens[cursor + 2]}]")
                cursor += 4
        elif name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{i}]" for i in range(high, low + step, step))
            cursor += 1
        else:
            bits.append(name)
            cursor += 1
    return bits


# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
def list_instance(args):
    """Name of the instance of one cell whose generate index is given."""
    try:
        _, _, instances, _ = read_module(args.list, args.top)
    except InputError as error:
        print(f"power_saif: {error}", file=sys.stderr)
        return 2
    names = [name for cell, name, _ in instances if cell == args.cell]
    chosen = [name for name in names if re.search(rf"\[{args.index}\][^\[]*$", name)]
    if len(chosen) != 1:
        print(f"power_saif: {len(chosen)} instances of {args.cell} with index {args.index} "
              f"among {len(names)}", file=sys.stderr)
        return 2
    print(chosen[0])
    return 0


def main():
    if "--list" in sys.argv:
        parser = argparse.ArgumentParser()
        parser.add_argument("--list", required=True, help="netlist whose instances are listed")
        parser.add_argument("--top", required=True)
        parser.add_argument("--cell", required=True)
        parser.add_argument("--index", type=int, required=True)
        return list_instance(parser.parse_args())

    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path in the SAIF, '/' between levels")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True, help="JSON of the annotation counts")
    parser.add_argument("--min-share", type=float, default=0.95,
                        help="least share of driven nets that must find activity")
    args = parser.parse_args()

    try:
        header, nets = read_saif(args.saif, args.scope)
        outputs = read_outputs(args.liberty)
        ports, ranges, instances, assigns = read_module(args.netlist, args.top)
    except InputError as error:
        print(f"power_saif: {error}", file=sys.stderr)
        return 2

    # Driver pin of each net
    drivers = {}
    unknown_cells = set()
    for cell, name, pins in instances:
        if cell not in outputs:
            unknown_cells.add(cell)
            continue
        for pin, expression in pins.items():
            if pin not in outputs[cell]:
                continue
            bits = expand(expression, ranges)
            if len(bits) == 1:
                targets = [(pin, bits[0])]
            else:
                targets = [(f"{pin}[{len(bits) - 1 - i}]", bit) for i, bit in enumerate(bits)]
            for pin_bit, net in targets:
                if net is not None:
                    drivers[net] = (name, pin_bit)
    if unknown_cells:
        print(f"power_saif: no Liberty for {', '.join(sorted(unknown_cells)[:5])}", file=sys.stderr)
        return 2

    # Port bits
    port_bits = set()
    for port in ports:
        if port in ranges:
            high, low = ranges[port]
            step = -1 if high >= low else 1
            port_bits.update(f"{port}[{i}]" for i in range(high, low + step, step))
        else:
            port_bits.add(port)

    by_instance = {}
    annotated = 0
    for net, (instance, pin) in drivers.items():
        if net in nets:
            by_instance.setdefault(instance, []).append((pin, nets[net]))
            annotated += 1
    missing = sorted(net for net in drivers if net not in nets)
    ports_found = sorted(bit for bit in port_bits if bit in nets)

    share = annotated / len(drivers) if drivers else 0.0
    summary = {
        "saif": args.saif, "scope": args.scope, "netlist": args.netlist, "top": args.top,
        "duration": header["DURATION"], "timescale": header["TIMESCALE"],
        "driven_nets": len(drivers), "annotated_nets": annotated, "share": round(share, 6),
        "ports": len(port_bits), "annotated_ports": len(ports_found),
        "missing_examples": missing[:10],
    }
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=2)
        handle.write("\n")

    def entry(name, values):
        fields = " ".join(f"({key} {values[key]})" for key in ("T0", "T1", "TX", "TC") if key in values)
        return f"({escape(name)} {fields})\n"

    with open(args.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        handle.write('(PROGRAM_NAME "power_saif.py")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE {header['TIMESCALE']})\n(DURATION {header['DURATION']})\n")
        handle.write(f"(INSTANCE {escape(args.top)}\n(NET\n")
        for bit in ports_found:
            handle.write(entry(bit, nets[bit]))
        handle.write(")\n")
        for instance in sorted(by_instance):
            handle.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, values in by_instance[instance]:
                handle.write(entry(pin, values))
            handle.write(")\n)\n")
        handle.write(")\n)\n")

    print(f"power_saif: {args.top} in {args.scope}: {annotated} of {len(drivers)} driven nets "
          f"({100 * share:.2f}%), {len(ports_found)} of {len(port_bits)} port bits")
    if share < args.min_share:
        print(f"power_saif: under {100 * args.min_share:.0f}% of the driven nets have activity, "
              f"for example {', '.join(missing[:5])}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
