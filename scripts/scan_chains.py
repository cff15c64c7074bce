#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : structural trace of the scan chains in netlists
# ============================================================================

import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
""", re.VERBOSE)

CHAIN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell library
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.function = None

    @property
    def is_scan_flop(self):
        return {"SI", "SE", "CLK"} <= self.inputs and bool(self.outputs & {"Q", "QN"})

    @property
    def is_clock_gate(self):
        return self.name.startswith("ICG") and "GCLK" in self.outputs


def read_cells(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            cell = Cell(match.group(1))
            body = match.group(3)
            for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", body, re.MULTILINE):
                target = cell.inputs if direction == "input" else cell.outputs
                target.update(name.strip() for name in names.split(",") if name.strip())
            # ANSI ports of a behavioural macro model
            for direction, name in re.findall(r"(input|output)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", match.group(2)):
                (cell.inputs if direction == "input" else cell.outputs).add(name)
            primitives = re.findall(r"^\s*(buf|not)\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.MULTILINE)
            if cell.inputs == {"A"} and cell.outputs == {"Y"} and len(primitives) == 1:
                cell.function = primitives[0]
            ors = re.findall(r"^\s*or\s*\(\s*Y\s*,([\w\s,]+)\)\s*;", body, re.MULTILINE)
            if cell.outputs == {"Y"} and len(ors) == 1 and not re.search(r"^\s*(and|nand|nor|not|buf|xor)\s*\(", body, re.MULTILINE) \
                    and {name.strip() for name in ors[0].split(",")} == cell.inputs:
                cell.function = "or"
            cells[cell.name] = cell
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}         # name -> (direction, [bit names])
        self.vectors = {}       # name -> [bit names], msb first
        self.instances = []     # (master, name, {pin bit: net})
        self.assigns = []       # (lhs net, rhs net)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise TraceError(f"unparsed text near: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield match.group(kind)
    if position != len(text):
        raise TraceError(f"unparsed text near: {text[position:position + 60]!r}")


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?m)^\s*//.*$", "", text)
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise TraceError("netlist ends early")
        if expected is not None and item != expected:
            raise TraceError(f"expected {expected!r}, found {item!r}")
        self.index += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = self.module()
            found[module.name] = module
        return found

    def range_bits(self, name, msb, lsb):
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, direction):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = self.take()
            bits = self.range_bits(name, msb, lsb) if msb is not None else [name]
            if msb is not None:
                module.vectors[name] = bits
            if direction != "wire":
                module.ports[name] = (direction, bits)
            if self.take() == ";":
                return

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"^\d*'", item):
            width, value = item.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return self.range_bits(item, msb, lsb)
            self.take("]")
            return [f"{item}[{msb}]"]
        return list(module.vectors.get(item, [item]))

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.graphs = {}

    def pin_bits(self, master, pin, width):
        """Pin bit names of a master, msb first, for a connection of width bits."""
        if master in self.modules:
            ports = self.modules[master].ports
            if pin not in ports:
                raise TraceError(f"{master} has no port {pin}")
            bits = ports[pin][1]
            if len(bits) != width:
                raise TraceError(f"{master}.{pin}: {width} bits connected to {len(bits)}")
            return bits
        return [pin] if width == 1 else [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]

    def direction(self, master, pin_bit):
        if master in self.modules:
            name = pin_bit.split("[")[0]
            return self.modules[master].ports[name][0]
        cell = self.cells.get(master)
        if cell is None:
            raise TraceError(f"no model of cell {master}")
        base = pin_bit.split("[")[0]
        if base in cell.outputs:
            return "output"
        if base in cell.inputs:
            return "input"
        raise TraceError(f"cell {master} has no pin {base}")

    def graph(self, module_name):
        if module_name in self.graphs:
            return self.graphs[module_name]
        module = self.modules[module_name]
        loads = collections.defaultdict(list)
        driver = {}
        connections = []
        for index, (master, name, pins) in enumerate(module.instances):
            bits = {}
            for pin, nets in pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    bits[pin_bit] = net
                    if self.direction(master, pin_bit) == "output":
                        if net in driver:
                            raise TraceError(f"{module_name}: net {net} has two drivers")
                        driver[net] = (index, pin_bit)
                    else:
                        loads[net].append((index, pin_bit))
            connections.append(bits)
        aliases = collections.defaultdict(list)
        alias_driver = {}
        for left, right in module.assigns:
            aliases[right].append(left)
            alias_driver[left] = right
        port_of = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                port_of[bit] = direction
        graph = dict(loads=loads, driver=driver, connections=connections,
                     aliases=aliases, alias_driver=alias_driver, port_of=port_of)
        self.graphs[module_name] = graph
        return graph

    # ------------------------------------------------------------------------
    # Forward walk of a chain
    # ------------------------------------------------------------------------
    def next_stops(self, module_name, net):
        """Chain stops reached from net through buffers, inverters and assigns."""
        graph = self.graph(module_name)
        module = self.modules[module_name]
        stops = []
        seen = set()
        queue = collections.deque([(net, 0)])
        while queue:
            current, inverted = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            port = CHAIN_PORT.match(current)
            if port and port.group(1) == "scan_out" and graph["port_of"].get(current) == "output":
                stops.append(("port", int(port.group(2)), inverted))
            for alias in graph["aliases"].get(current, []):
                queue.append((alias, inverted))
            for index, pin_bit in graph["loads"].get(current, []):
                master, name, _ = module.instances[index]
                if master in self.modules:
                    port = CHAIN_PORT.match(pin_bit)
                    if port and port.group(1) == "scan_in":
                        stops.append(("block", (index, int(port.group(2))), inverted))
                    continue
                cell = self.cells[master]
                if cell.is_scan_flop and pin_bit == "SI":
                    stops.append(("flop", index, inverted))
                elif cell.function in ("buf", "not"):
                    output = graph["connections"][index].get("Y")
                    if output is not None:
                        queue.append((output, inverted ^ (cell.function == "not")))
        return stops

    def trace_port(self, module_name, chain, memo):
        """Flops from scan_in[chain] to its scan_out: (out index, [(path, inst index, module)], inversions)."""
        key = (module_name, chain)
        if key in memo:
            return memo[key]
        module = self.modules[module_name]
        graph = self.graph(module_name)
        net = f"scan_in[{chain}]"
        if graph["port_of"].get(net) != "input":
            raise TraceError(f"{module_name} has no input {net}")
        flops = []
        inversions = 0
        visited = set()
        while True:
            stops = self.next_stops(module_name, net)
            if not stops:
                raise TraceError(f"{module_name} chain {chain} stops at net {net} after {len(flops)} flops")
            if len(stops) > 1:
                raise TraceError(f"{module_name} chain {chain} branches at net {net} into {len(stops)} loads")
            kind, where, inverted = stops[0]
            inversions += inverted
            if kind == "port":
                result = (where, flops, inversions)
                memo[key] = result
                return result
            if kind == "flop":
                if where in visited:
                    raise TraceError(f"{module_name} chain {chain} loops at {module.instances[where][1]}")
                visited.add(where)
                master, name, _ = module.instances[where]
                cell = self.cells[master]
                flops.append(((name,), where, module_name))
                output = "QN" if "QN" in cell.outputs else "Q"
                inversions += output == "QN"
                net = graph["connections"][where].get(output)
                if net is None:
                    raise TraceError(f"{module_name} chain {chain}: {name} has no {output} net")
            else:
                index, inner_chain = where
                if (index, inner_chain) in visited:
                    raise TraceError(f"{module_name} chain {chain} loops through {module.instances[index][1]}")
                visited.add((index, inner_chain))
                master, name, _ = module.instances[index]
                out_chain, inner_flops, inner_inversions = self.trace_port(master, inner_chain, memo)
                flops.extend(((name,) + path, inner_index, inner_module)
                             for path, inner_index, inner_module in inner_flops)
                inversions += inner_inversions
                net = graph["connections"][index].get(f"scan_out[{out_chain}]")
                if net is None:
                    raise TraceError(f"{module_name} chain {chain}: {name}.scan_out[{out_chain}] is open")

    # ------------------------------------------------------------------------
    # Backward walks: clock and scan enable
    # ------------------------------------------------------------------------
    def source_port(self, module_name, net, through_gates, memo, through_or=None):
        """Input port behind net through buffers, inverters and, if asked, clock
        gates, or OR gates with an uninverted input from the port through_or."""
        key = (module_name, net, through_gates, through_or)
        if key in memo:
            return memo[key]
        graph = self.graph(module_name)
        module = self.modules[module_name]
        inverted = 0
        result = None
        for _ in range(64):
            if graph["port_of"].get(net) == "input":
                result = (net, inverted)
                break
            if net in graph["alias_driver"]:
                net = graph["alias_driver"][net]
                continue
            if net not in graph["driver"]:
                break
            index, pin_bit = graph["driver"][net]
            master, name, _ = module.instances[index]
            if master in self.modules:
                inner = self.source_port(master, pin_bit, through_gates, memo)
                if inner is None:
                    break
                inner_port, inner_inverted = inner
                inverted += inner_inverted
                net = graph["connections"][index][inner_port]
                continue
            cell = self.cells[master]
            if cell.function in ("buf", "not"):
                inverted += cell.function == "not"
                net = graph["connections"][index]["A"]
            elif through_gates and cell.is_clock_gate:
                net = graph["connections"][index]["CLK"]
            elif through_or and cell.function == "or" and inverted % 2 == 0:
                for pin in sorted(cell.inputs):
                    found = self.source_port(module_name, graph["connections"][index][pin], through_gates, memo,
                                             through_or)
                    if found is not None and found[0] == through_or and found[1] % 2 == 0:
                        result = found
                        break
                break
            else:
                break
        memo[key] = result
        return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def count_scan_cells(design, module_name, memo):
    if module_name in memo:
        return memo[module_name]
    flops = gates = 0
    for master, _, _ in design.modules[module_name].instances:
        if master in design.modules:
            inner_flops, inner_gates = count_scan_cells(design, master, memo)
            flops += inner_flops
            gates += inner_gates
        elif design.cells[master].is_scan_flop:
            flops += 1
        elif design.cells[master].is_clock_gate:
            gates += 1
    memo[module_name] = (flops, gates)
    return flops, gates


def hierarchy_port(design, top, path, module_name, pin_net, through_gates, memo, through_or=None):
    """Follow a pin's net in a leaf module up through the instance path to a top port."""
    found = design.source_port(module_name, pin_net, through_gates, memo, through_or)
    if found is None:
        return None
    port, inverted = found
    for depth in range(len(path) - 1, 0, -1):
        parent = top
        for name in path[:depth - 1]:
            parent = instance_master(design, parent, name)
        index = instance_index(design, parent, path[depth - 1])
        net = design.graph(parent)["connections"][index][port]
        found = design.source_port(parent, net, through_gates, memo, through_or)
        if found is None:
            return None
        port, more = found
        inverted += more
    return port, inverted


def instance_index(design, module_name, name):
    key = ("names", module_name)
    if key not in design.graphs:
        design.graphs[key] = {inst_name: index
                              for index, (_, inst_name, _) in enumerate(design.modules[module_name].instances)}
    return design.graphs[key][name]


def instance_master(design, module_name, name):
    return design.modules[module_name].instances[instance_index(design, module_name, name)][0]


def scan_enable_faults(design, top):
    """Scan flops and clock gates whose SE does not come from scan_en uninverted,
    alone or through an OR gate (the ingress flit gates take the reset there)."""
    faults = []
    memo = {}

    def walk(module_name, path):
        module = design.modules[module_name]
        graph = design.graph(module_name)
        for index, (master, name, _) in enumerate(module.instances):
            if master in design.modules:
                walk(master, path + (name,))
                continue
            cell = design.cells[master]
            if not (cell.is_scan_flop or cell.is_clock_gate):
                continue
            net = graph["connections"][index].get("SE")
            found = None if net is None else hierarchy_port(design, top, path + (name,), module_name, net, False, memo,
                                                            "scan_en")
            if found is None or found[0] != "scan_en" or found[1] % 2:
                faults.append("/".join(path + (name,)))

    walk(top, ())
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, one module or more")
    parser.add_argument("--cells", action="append", required=True, help="cell or macro models")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="chains expected at the top")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="clock port a chain must be on; chains not named take --default-clock")
    parser.add_argument("--default-clock", default="clk")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            if not pathlib.Path(path).is_file():
                raise TraceError(f"missing netlist {path}")
            modules.update(Parser(pathlib.Path(path).read_text()).modules())
        if args.top not in modules:
            raise TraceError(f"no module {args.top} in {args.netlist}")
        design = Design(modules, read_cells(args.cells))

        wanted = {chain: args.default_clock for chain in range(args.chains)}
        for entry in args.clock:
            chain, port = entry.split("=")
            wanted[int(chain)] = port

        memo = {}
        clock_memo = {}
        rows = []
        faults = []
        listing = []
        on_chains = set()
        for chain in range(args.chains):
            out_chain, flops, inversions = design.trace_port(args.top, chain, memo)
            if out_chain != chain:
                faults.append(f"chain {chain} ends at scan_out[{out_chain}]")
            clocks = collections.Counter()
            listing.append(f"chain {chain}")
            for path, index, module_name in flops:
                net = design.graph(module_name)["connections"][index].get("CLK")
                found = None if net is None else hierarchy_port(design, args.top, path, module_name, net, True, clock_memo)
                clock = "none" if found is None else found[0] + ("(inverted)" if found[1] % 2 else "")
                clocks[clock] += 1
                name = "/".join(path)
                if name in on_chains:
                    faults.append(f"{name} is on two chains")
                on_chains.add(name)
                listing.append(f"  {name} {clock}")
            if len(clocks) != 1:
                faults.append(f"chain {chain} mixes clocks {dict(clocks)}")
            clock = next(iter(clocks)) if clocks else "none"
            if flops and clock != wanted[chain]:
                faults.append(f"chain {chain} is on {clock}, not {wanted[chain]}")
            if not flops:
                faults.append(f"chain {chain} holds no flop")
            qn_flops = sum("QN" in design.cells[design.modules[module_name].instances[index][0]].outputs
                           for _, index, module_name in flops)
            rows.append((chain, len(flops), clock, qn_flops, inversions - qn_flops, inversions))

        total_flops, total_gates = count_scan_cells(design, args.top, {})
        if total_flops != len(on_chains):
            faults.append(f"{total_flops} scan flops in the design, {len(on_chains)} on chains")
        enable_faults = scan_enable_faults(design, args.top)
        if enable_faults:
            faults.append(f"{len(enable_faults)} scan flops or clock gates without scan_en on SE, "
                          f"first {enable_faults[:3]}")
    except TraceError as error:
        pathlib.Path(args.include).unlink(missing_ok=True)
        print(f"scan_chains: FAIL: {error}")
        return 1

    lines = [f"{'chain':>5}  {'length':>6}  {'clock':<6}  {'QN flops':>8}  {'inverting links':>15}  output"]
    for chain, length, clock, qn_flops, links, inversions in rows:
        polarity = "inverted" if inversions % 2 else "true"
        lines.append(f"{chain:>5}  {length:>6}  {clock:<6}  {qn_flops:>8}  {links:>15}  {polarity}")
    lines.append(f"{sum(row[1] for row in rows)} flops on {len(rows)} chains, "
                 f"{total_flops} scan flops and {total_gates} clock gates in {args.top}")
    summary = "\n".join(lines)
    print(summary)

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(summary + "\n\n" + "\n".join(listing) + "\n")

    # The testbench takes the trace only from a netlist that passed it
    include = pathlib.Path(args.include)
    if faults:
        include.unlink(missing_ok=True)
        for fault in faults:
            print(f"scan_chains: FAIL: {fault}")
        return 1
    lengths = ", ".join(str(row[1]) for row in rows)
    inverted = ", ".join(f"1'b{row[5] % 2}" for row in rows)
    on_pclk = ", ".join(f"1'b{int(row[2] == 'pclk')}" for row in rows)
    include.write_text(
        "// Generated by scripts/scan_chains.py from " + " ".join(args.netlist) + "\n"
        f"localparam int CHAINS = {len(rows)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n"
        f"localparam bit CHAIN_ON_PCLK [CHAINS] = '{{{on_pclk}}};\n")
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
