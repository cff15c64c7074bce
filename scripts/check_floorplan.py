#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan rules of a placed block
# ============================================================================
"""Holds a placed DEF to the floorplan and scan rules of the flow settings.

Exit 0 when every rule passes, 1 when one fails, 2 when the input cannot be
read or a rule cannot be judged.
"""

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

ALLOCATOR_BUSES = ("req_", "gnt1_", "gnt2_", "acc_", "fin_", "deficit_")
EGRESS_OUTPUTS = ("egr_data", "egr_valid", "egr_sop", "egr_eop")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")


class InputError(Exception):
    pass


def read_settings(path):
    """Scalars and brace lists of 'set name value' lines."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match and not match.group(2).startswith(("[", "$")):
                values[match.group(1)] = match.group(2).strip("{}").split() \
                    if match.group(2).startswith("{") else match.group(2)
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise InputError(f"setting {name} is missing")
    return kind(settings[name])


def read_lefs(paths):
    """Size, class and pin directions of each macro, and site sizes."""
    macros, sites = {}, {}
    for path in paths:
        kind = name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    kind, name = "macro", words[1]
                    macros[name] = {"size": None, "class": None, "pins": {}}
                elif words[0] == "SITE" and kind is None:
                    kind, name = "site", words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "macro":
                    if words[0] == "SIZE":
                        macros[name]["size"] = (float(words[1]), float(words[3]))
                    elif words[0] == "CLASS" and macros[name]["class"] is None:
                        macros[name]["class"] = words[1]
                    elif words[0] == "PIN":
                        pin = words[1]
                        macros[name]["pins"][pin] = None
                    elif words[0] == "DIRECTION" and pin:
                        macros[name]["pins"][pin] = words[1]
                elif kind == "site" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
    return macros, sites


def statements(lines):
    """DEF statements of a section, each a list of words, ';' ended."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";") and not word.startswith("("):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        raise InputError("statement without ';' at the end of a section")


def read_def(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    design = {"sections": {}, "rows": []}
    index = 0
    while index < len(text):
        words = text[index].split()
        if not words:
            index += 1
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(numbers[:4])
        elif words[0] == "ROW":
            design["rows"].append(words)
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            end = index + 1
            while end < len(text) and text[end].split()[:2] != ["END", words[0]]:
                end += 1
            if end == len(text):
                raise InputError(f"section {words[0]} has no END")
            design["sections"][words[0]] = list(statements(text[index + 1:end]))
            index = end
        index += 1
    for key in ("dbu", "die"):
        if key not in design:
            raise InputError(f"DEF has no {key.upper()}")
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        if section not in design["sections"]:
            raise InputError(f"DEF has no {section} section")
    design["sections"].setdefault("BLOCKAGES", [])
    return design


def parse_components(design, macros):
    components = {}
    for words in design["sections"]["COMPONENTS"]:
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in macros:
            raise InputError(f"component {name} has master {master}, which no LEF defines")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            raise InputError(f"component {name} is not placed")
        at = words.index(status)
        components[name] = {"master": master, "x": int(words[at + 2]), "y": int(words[at + 3]),
                            "orient": words[at + 5]}
    return components


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def parse_pins(design):
    pins = {}
    for words in design["sections"]["PINS"]:
        if words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, place = [], None
        for at, word in enumerate(words):
            if word == "LAYER":
                x0, y0, x1, y1 = (int(words[at + offset]) for offset in (3, 4, 7, 8))
                shapes.append((words[at + 1], x0, y0, x1, y1))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        if place is None or not shapes:
            raise InputError(f"pin {name} is not placed")
        x, y, orient = place
        if orient not in ORIENT:
            raise InputError(f"pin {name} has orientation {orient}, which this check does not read")
        boxes = []
        for layer, x0, y0, x1, y1 in shapes:
            ax, ay = ORIENT[orient](x0, y0)
            bx, by = ORIENT[orient](x1, y1)
            boxes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
        pins[name] = {"use": use, "boxes": boxes}
    return pins


def parse_nets(design):
    """Each net's connections: ('PIN', port) or (instance, pin)."""
    nets = {}
    for words in design["sections"]["NETS"]:
        if words[0] != "-":
            continue
        connections = []
        at = 2
        while at + 3 < len(words) and words[at] == "(" and words[at + 3] == ")":
            connections.append((words[at + 1], words[at + 2]))
            at += 4
        nets[words[1]] = connections
    return nets


def parse_special_wires(design):
    """(net, layer, x0, y0, x1, y1) of every special wire segment."""
    wires = []
    for words in design["sections"]["SPECIALNETS"]:
        if words[0] != "-":
            continue
        net = words[1]
        at = 0
        while at < len(words):
            if words[at] in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and at + 2 < len(words):
                layer, width = words[at + 1], int(words[at + 2])
                points, cursor = [], at + 3
                while cursor < len(words) and words[cursor] != "NEW" and words[cursor] != ";":
                    if words[cursor] == "(":
                        x, y = words[cursor + 1], words[cursor + 2]
                        last = points[-1] if points else (None, None)
                        points.append((int(last[0]) if x == "*" else int(x),
                                       int(last[1]) if y == "*" else int(y)))
                        cursor += 4
                    elif words[cursor] == "+" and cursor + 1 < len(words) and words[cursor + 1] == "SHAPE":
                        cursor += 3
                    elif words[cursor] == "+":
                        break
                    else:
                        cursor += 1
                half = width // 2
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    wires.append((net, layer, min(x0, x1) - (half if x0 == x1 else 0),
                                  min(y0, y1) - (half if y0 == y1 else 0),
                                  max(x0, x1) + (half if x0 == x1 else 0),
                                  max(y0, y1) + (half if y0 == y1 else 0)))
                at = cursor
            else:
                at += 1
    return wires


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise InputError(f"layer {name} is not a metal layer")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failed = []

    def rule(self, name, faults, passed):
        if faults:
            self.failed.append(name)
            shown = "; ".join(faults[:6]) + ("" if len(faults) <= 6 else f"; and {len(faults) - 6} more")
            print(f"FAIL {name}: {shown}")
        else:
            print(f"PASS {name}: {passed}")


def bus_index(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def core_box(design, sites):
    if not design["rows"]:
        raise InputError("DEF has no ROW")
    boxes = []
    for words in design["rows"]:
        site = words[2]
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        x, y = int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x = int(words[11]) if "STEP" in words else 0
        width = round(sites[site][0] * design["dbu"]) if count_x == 1 else step_x * count_x
        height = round(sites[site][1] * design["dbu"]) * count_y
        boxes.append((x, y, x + width, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes)), \
        sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


def check_utilization(report, settings, design, components, macros, sites):
    limit = setting(settings, "max_utilization", float)
    _, core_area = core_box(design, sites)
    dbu = design["dbu"]
    area = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1]
               for c in components.values())
    share = area / (core_area / dbu / dbu)
    faults = [f"cells, taps and macros fill {100 * share:.1f}% of the core, over {100 * limit:.0f}%"] \
        if share > limit else []
    report.rule("utilization", faults, f"{100 * share:.1f}% of the core, limit {100 * limit:.0f}%")


def check_keepouts(report, settings, design, components, macros, sites, pins, wires):
    faults = []
    (cx0, cy0, cx1, cy1), _ = core_box(design, sites)
    dbu = design["dbu"]
    depth = round(setting(settings, "edge_keepout_depth", float) * dbu)
    fill_limit = setting(settings, "edge_keepout_fill", float)
    blockages = []
    for words in design["sections"]["BLOCKAGES"]:
        if words[0] != "-" or words[1] != "PLACEMENT" or "RECT" not in words:
            continue
        at = words.index("RECT")
        blockages.append(tuple(int(words[at + offset]) for offset in (2, 3, 6, 7)))
    fills = []
    for edge, (y0, y1) in (("south", (cy0, cy0 + depth)), ("north", (cy1 - depth, cy1))):
        if not any(r[0] <= cx0 and r[2] >= cx1 and r[1] <= y0 and r[3] >= y1 for r in blockages):
            faults.append(f"no placement keep-out {depth / dbu:.2f} um deep along the {edge} edge")
            continue
        cells = sum(macros[c["master"]]["size"][0] * macros[c["master"]]["size"][1] * dbu * dbu
                    for c in components.values() if y0 <= c["y"] < y1)
        fill = 100 * cells / ((cx1 - cx0) * (y1 - y0))
        fills.append(f"{edge} {fill:.0f}%")
        if fill > fill_limit:
            faults.append(f"cells fill {fill:.0f}% of the {edge} keep-out, over {fill_limit:.0f}%")
    straps = [wire for wire in wires if wire[1] == "M5" and wire[5] - wire[3] > wire[4] - wire[2]]
    if not straps:
        faults.append("no M5 straps in SPECIALNETS")
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        for layer, x0, y0, x1, y1 in pin["boxes"]:
            if any(x0 < sx1 and sx0 < x1 for _, _, sx0, _, sx1, _ in straps):
                faults.append(f"pin {name} lies under an M5 strap")
    report.rule("keepouts", faults,
                f"edge keep-outs of {depth / dbu:.2f} um filled {', '.join(fills)} (limit {fill_limit:.0f}%), "
                f"no pin under any of {len(straps)} M5 straps")


def check_pin_sides(report, settings, design, pins):
    faults = []
    _, y_min, _, y_max = design["die"]
    flit_bits = setting(settings, "flit_bits", int)
    flit_ports = setting(settings, "flit_ports", int)

    def side(name):
        ys = [box[2] for box in pins[name]["boxes"]] + [box[4] for box in pins[name]["boxes"]]
        if max(ys) == y_max:
            return "north"
        if min(ys) == y_min:
            return "south"
        return "neither edge"

    def centre(name):
        layer, x0, _, x1, _ = pins[name]["boxes"][0]
        return (x0 + x1) / 2

    south = [name for name in pins if pins[name]["use"] == "SIGNAL"
             and bus_index(name)[0].startswith(ALLOCATOR_BUSES + EGRESS_OUTPUTS)]
    for name in south:
        if side(name) != "south":
            faults.append(f"{name} is on the {side(name)}, not the south edge")
    for bus, edge in (("ing_flit_data", "north"), ("egr_data", "south")):
        order = [f"{bus}[{port * flit_bits + bit}]" for bit in range(flit_bits) for port in range(flit_ports)]
        missing = [name for name in order if name not in pins]
        if missing:
            faults.append(f"{len(missing)} {bus} pins are missing, such as {missing[0]}")
            continue
        for name in order:
            if edge == "north" and side(name) != edge:
                faults.append(f"{name} is on the {side(name)}, not the {edge} edge")
        placed = sorted(order, key=centre)
        if placed != order:
            first = next(at for at, (want, got) in enumerate(zip(order, placed)) if want != got)
            faults.append(f"{bus} is not bit-major from west to east: place {first} holds {placed[first]}, "
                          f"not {order[first]}")
    report.rule("pin_sides", faults,
                f"flit inputs north and outputs south in bit-major order, {len(south)} allocator and egress pins south")


def check_layers(report, settings, pins, wires):
    faults = []
    pin_layers = setting(settings, "pin_layers", list)
    supply_layer = setting(settings, "supply_pin_layer")
    top = layer_level(setting(settings, "max_route_layer"))
    for name, pin in pins.items():
        allowed = pin_layers if pin["use"] == "SIGNAL" else [supply_layer]
        for box in pin["boxes"]:
            if box[0] not in allowed:
                faults.append(f"pin {name} is on {box[0]}, not {' or '.join(allowed)}")
    for net, layer, *_ in wires:
        if layer_level(layer) > top:
            faults.append(f"{net} has a wire on {layer}, above {settings['max_route_layer']}")
            break
    report.rule("layers", faults,
                f"signal pins on {' and '.join(pin_layers)}, supply pins on {supply_layer}, nothing above M{top}")


def check_scan(report, settings, components, macros, pins, nets):
    faults = []
    chains = setting(settings, "scan_chains", int)
    loads, driver_of = {}, {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            direction = macros[components[instance]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                driver_of[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net

    def buffer_input(instance):
        master = components[instance]["master"]
        inputs = [pin for pin, direction in macros[master]["pins"].items() if direction == "INPUT"]
        return inputs[0] if BUFFER_MASTER.match(master) and len(inputs) == 1 else None

    def next_stops(net, seen=0):
        """SI pins and scan output ports behind a net, through buffers only."""
        stops = []
        if seen > 64:
            return stops
        for instance, pin in nets.get(net, []):
            if instance == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
        for instance, pin in loads.get(net, []):
            if pin == "SI":
                stops.append((instance, pin))
            elif buffer_input(instance) == pin:
                outputs = [p for p, d in macros[components[instance]["master"]]["pins"].items() if d == "OUTPUT"]
                behind = net_of.get((instance, outputs[0]))
                if behind:
                    stops.extend(next_stops(behind, seen + 1))
        return stops

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for inst, pin in nets[net] if inst == "PIN"]
            if ports:
                return ports[0]
            if net not in driver_of:
                return None
            driver, _ = driver_of[net]
            master = components[driver]["master"]
            through = "CLK" if master.startswith("ICG") else buffer_input(driver)
            if through is None:
                return f"{driver} ({master})"
            net = net_of.get((driver, through))
        return None

    scan_flops = {name for name, c in components.items() if "SI" in macros[c["master"]]["pins"]}
    plain_flops = [name for name, c in components.items()
                   if "SI" not in macros[c["master"]]["pins"] and re.match(r"^(DFF|DHL|DLL)", c["master"])]
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
    chained, lengths, roots_of = set(), [], []
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = net_of.get(("PIN", port))
        if net is None:
            faults.append(f"{port} drives nothing")
            continue
        members, roots = [], set()
        stops = next_stops(net)
        while True:
            if len(stops) != 1:
                faults.append(f"chain {chain} forks or breaks after {len(members)} flops ({len(stops)} next stops)")
                break
            instance, pin = stops[0]
            if instance == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends on {pin}")
                break
            if instance in chained or instance in members:
                faults.append(f"chain {chain} reaches {instance} a second time")
                break
            members.append(instance)
            roots.add(clock_root(instance))
            qn = net_of.get((instance, "QN"))
            stops = next_stops(qn) if qn else []
        chained.update(members)
        lengths.append(len(members))
        roots_of.append(roots)
        if len(roots) > 1 or None in roots:
            faults.append(f"chain {chain} is clocked from {sorted(str(root) for root in roots)}")
    extra = [name for name in pins if re.fullmatch(r"scan_in\[\d+\]", name) and bus_index(name)[1] >= chains]
    if extra:
        faults.append(f"{len(extra)} chain inputs beyond the {chains} chains, such as {extra[0]}")
    left = scan_flops - chained
    if left:
        faults.append(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chains are unbalanced: {lengths}")
    clocks = sorted({str(root) for roots in roots_of for root in roots})
    report.rule("scan", faults, f"{chains} chains of {lengths} flops, each clocked from {', '.join(clocks)}")


def check_macros(report, settings, components, macros):
    allowed = settings.get("macro_orientations", ["N", "FS"])
    blocks = {name: c for name, c in components.items() if macros[c["master"]]["class"] == "BLOCK"}
    faults = [f"{name} is {c['orient']}, not {' or '.join(allowed)}"
              for name, c in blocks.items() if c["orient"] not in allowed]
    report.rule("macros", faults, f"{len(blocks)} macros, each {' or '.join(allowed)}" if blocks else "no macros")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, help="flow settings (Tcl)")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's")
    args = parser.parse_args()

    try:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            raise InputError(f"no LEF under {platform}")
        settings = read_settings(args.settings)
        macros, sites = read_lefs(lefs)
        design = read_def(args.def_file)
        components = parse_components(design, macros)
        pins = parse_pins(design)
        nets = parse_nets(design)
        wires = parse_special_wires(design)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"ERROR: cannot read the floorplan: {error}")
        return 2

    print(f"check_floorplan: {args.def_file}, {len(components)} components, {len(pins)} pins")
    report = Report()
    try:
        check_utilization(report, settings, design, components, macros, sites)
        check_keepouts(report, settings, design, components, macros, sites, pins, wires)
        check_pin_sides(report, settings, design, pins)
        check_layers(report, settings, pins, wires)
        check_scan(report, settings, components, macros, pins, nets)
        check_macros(report, settings, components, macros)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR: a rule could not be judged: {error!r}")
        return 2

    if report.failed:
        print(f"check_floorplan: {len(report.failed)} rules failed: {' '.join(report.failed)}")
        return 1
    print("check_floorplan: every rule passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
