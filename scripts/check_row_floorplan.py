#!/usr/bin/env python3
# ============================================================================
# check_row_floorplan.py : floorplan rules of the placed row
# ============================================================================
"""Holds a placed row DEF to the row's floorplan rules.

Exit 0 when every rule passes, 1 when one fails, 2 when the input cannot be
read or a rule cannot be judged.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import (InputError, Report, core_box, layer_level, parse_components,  # noqa: E402
                             parse_pins, parse_special_wires, read_def, read_lefs, read_settings, setting)

TILE = "xbar_tile"
SRAM = "fakeregfile_128x64"
TILE_NAME = re.compile(r"^g_tile\\?\[(\d+)\\?\]\.u_tile$")
SRAM_NAME = re.compile(r"^g_sram\\?\[(\d+)\\?\]\.u_desc_sram\.u_macro$")

# Edge of each port group, from the architecture's edge table
SIDES = (
    (re.compile(r"^ing_"), "north"),
    (re.compile(r"^egr_"), "south"),
    (re.compile(r"^cong_out"), "east"),
    (re.compile(r"^(cong_in|apb_|rst_n$|pclk$|presetn$|scan_|test_mode$)"), "west"),
    (re.compile(r"^clk$"), "north"),
)

# Bits of a port that one tile carries: flit data by slice, the rest by port
FLIT_BUSES = ("ing_flit_data", "egr_data")
PORT_BUSES = {"ing_desc_valid": 1, "ing_desc_ready": 1, "ing_desc_slot": 7, "ing_desc_len": 3,
              "ing_desc_group": 5, "ing_desc_hash": 16, "ing_grant_valid": 1, "ing_grant_slot": 7,
              "egr_valid": 1, "egr_sop": 1, "egr_eop": 1, "egr_credit": 1}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_pin_boxes(path, macro):
    """Pin rectangles of one macro in a LEF, by pin name."""
    boxes, inside, pin = {}, False, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif inside and words[0] == "PIN":
                pin = words[1]
            elif inside and words[0] == "RECT" and pin:
                boxes.setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
            elif inside and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not boxes:
        raise InputError(f"{path} has no pins of {macro}")
    return boxes


def indexed(components, master, pattern):
    found = {}
    for name, component in components.items():
        if component["master"] != master:
            continue
        match = pattern.match(name)
        if not match:
            raise InputError(f"{master} instance {name} does not follow {pattern.pattern}")
        found[int(match.group(1))] = dict(component, name=name)
    return found


def macro_box(component, macros, dbu):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + round(width * dbu), component["y"] + round(height * dbu))


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

def check_tiles(report, settings, design, components, macros):
    faults = []
    dbu = design["dbu"]
    tiles = indexed(components, TILE, TILE_NAME)
    channel_max = setting(settings, "channel_max", float)
    if sorted(tiles) != list(range(8)):
        faults.append(f"tiles {sorted(tiles)}, not 0 to 7")
    boxes = [macro_box(tiles[k], macros, dbu) for k in sorted(tiles)]
    for k in sorted(tiles):
        if tiles[k]["orient"] != "N":
            faults.append(f"tile {k} is {tiles[k]['orient']}, not R0 (N)")
    channels = []
    for k in range(1, len(boxes)):
        channel = (boxes[k][0] - boxes[k - 1][2]) / dbu
        channels.append(channel)
        if channel <= 0:
            faults.append(f"tile {k} does not stand east of tile {k - 1} ({channel:.3f} um)")
        elif channel > channel_max:
            faults.append(f"channel between tiles {k - 1} and {k} is {channel:.3f} um, over {channel_max:g}")
        if boxes[k][1] != boxes[0][1]:
            faults.append(f"tile {k} stands at y {boxes[k][1] / dbu:.3f}, not in the row at {boxes[0][1] / dbu:.3f}")
    shown = f"{min(channels):.3f} to {max(channels):.3f} um" if channels else "none"
    report.rule("tiles", faults, f"{len(tiles)} tiles R0 west to east in index order, channels {shown}")
    return tiles, boxes


def check_srams(report, settings, design, components, macros, tile_boxes, sram_pin_span, sites):
    faults = []
    dbu = design["dbu"]
    srams = indexed(components, SRAM, SRAM_NAME)
    allowed = setting(settings, "macro_orientations", list)
    (_, _, _, core_top), _ = core_box(design, sites)
    tolerance = round(0.1 * dbu)
    if sorted(srams) != list(range(16)):
        faults.append(f"SRAMs {sorted(srams)}, not 0 to 15")
    pins_west, pins_east = sram_pin_span
    for index in sorted(srams):
        sram = srams[index]
        box = macro_box(sram, macros, dbu)
        if index // 2 >= len(tile_boxes):
            faults.append(f"SRAM {index} has no tile {index // 2}")
            continue
        tile = tile_boxes[index // 2]
        if core_top - box[3] > tolerance or box[3] > core_top:
            faults.append(f"SRAM {index} tops out at y {box[3] / dbu:.3f}, not at the north edge {core_top / dbu:.3f}")
        if box[1] < tile[3]:
            faults.append(f"SRAM {index} reaches down into the tile row")
        if box[0] < tile[0] or box[2] > tile[2]:
            faults.append(f"SRAM {index} is not above tile {index // 2}")
        # The pins are on the west edge unmirrored (N) and on the east edge mirrored (FN).
        orient = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(sram["orient"], sram["orient"])
        if orient not in allowed:
            faults.append(f"SRAM {index} is {orient}, not {' or '.join(allowed)}")
            continue
        cluster = (tile[0] + pins_west * dbu + tile[0] + pins_east * dbu) / 2
        facing = "east" if orient == "MY" else "west"
        if (facing == "west" and cluster > box[0]) or (facing == "east" and cluster < box[2]):
            faults.append(f"SRAM {index} faces {facing}, away from tile {index // 2}'s SRAM pins")
    report.rule("srams", faults, f"{len(srams)} SRAMs on the north edge, two above each tile, pins facing its SRAM pins")


def check_pin_sides(report, design, pins, tile_boxes):
    faults = []
    x_min, y_min, x_max, y_max = design["die"]

    def side(name):
        boxes = pins[name]["boxes"]
        if max(box[4] for box in boxes) == y_max:
            return "north"
        if min(box[2] for box in boxes) == y_min:
            return "south"
        if min(box[1] for box in boxes) == x_min:
            return "west"
        if max(box[3] for box in boxes) == x_max:
            return "east"
        return "no edge"

    counted = 0
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        want = next((edge for pattern, edge in SIDES if pattern.match(name)), None)
        if want is None:
            faults.append(f"{name} belongs to no edge")
            continue
        got = side(name)
        if got != want:
            faults.append(f"{name} is on the {got}, not the {want} edge")
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if want in ("north", "south") and match and tile_boxes:
            bus, bit = match.group(1), int(match.group(2))
            if bus in FLIT_BUSES:
                tile = (bit % 256) // 32
            elif bus in PORT_BUSES:
                tile = bit // PORT_BUSES[bus] // 2
            else:
                continue
            box = pins[name]["boxes"][0]
            centre = (box[1] + box[3]) / 2
            if not tile_boxes[tile][0] <= centre <= tile_boxes[tile][2]:
                faults.append(f"{name} is not over tile {tile}'s columns")
            counted += 1
    report.rule("pin_sides", faults,
                f"every port on its edge, {counted} ingress and egress pins over their own tile")


def check_clock_pin(report, settings, design, pins, tile_boxes, tile_clock_box):
    """clk on the north edge, over the channel nearest the tile clock trunk's root."""
    faults = []
    dbu = design["dbu"]
    layer = setting(settings, "clock_pin_layer")
    if "clk" not in pins:
        report.rule("clock_pin", ["the row has no clk pin"], "")
        return
    boxes = pins["clk"]["boxes"]
    centre = (boxes[0][1] + boxes[0][3]) / 2
    if max(box[4] for box in boxes) != design["die"][3]:
        faults.append(f"clk at ({centre / dbu:.3f}, {boxes[0][2] / dbu:.3f}) um is not on the north edge")
    if any(box[0] != layer for box in boxes):
        faults.append(f"clk is on {' '.join(sorted({box[0] for box in boxes}))}, not {layer}")

    # The trunk's root stands midway between the outer tiles' clock pins.
    offset = round((tile_clock_box[0] + tile_clock_box[2]) / 2 * dbu)
    ordered = sorted(tile_boxes)
    root = (ordered[0][0] + ordered[-1][0]) / 2 + offset
    channels = [(west[2], east[0]) for west, east in zip(ordered, ordered[1:]) if east[0] > west[2]]
    if not channels:
        faults.append("the tiles leave no channel for clk")
    else:
        low, high = min(channels, key=lambda channel: abs((channel[0] + channel[1]) / 2 - root))
        if not low <= centre <= high:
            faults.append(f"clk at x {centre / dbu:.3f} um is not over the channel from {low / dbu:.3f} to "
                          f"{high / dbu:.3f} um, the nearest to the clock trunk's root at x {root / dbu:.3f} um")
    report.rule("clock_pin", faults,
                f"clk on {layer} at x {centre / dbu:.3f} um of the north edge, over the channel nearest the "
                f"clock trunk's root at x {root / dbu:.3f} um")


def check_layers(report, settings, pins, wires, nets_layers):
    faults = []
    top = layer_level(setting(settings, "max_route_layer"))
    for name, pin in pins.items():
        for box in pin["boxes"]:
            if pin["use"] == "SIGNAL" and layer_level(box[0]) > top:
                faults.append(f"pin {name} is on {box[0]}, above M{top}")
    for net, layer in nets_layers:
        if layer_level(layer) > top:
            faults.append(f"signal net {net} has a wire on {layer}, above M{top}")
    supply = {"VDD", "VSS"}
    found = set()
    for net, layer, *_ in wires:
        level = layer_level(layer)
        if level > top:
            if net not in supply:
                faults.append(f"{net} has a special wire on {layer}, which only VDD and VSS may use")
            found.add((net, layer))
    for net in sorted(supply):
        for level in range(top + 1, 10):
            if (net, f"M{level}") not in found:
                faults.append(f"{net} has no straps on M{level}")
    report.rule("layers", faults, f"signals on M{top} and below, M{top + 1} to M9 for VDD and VSS straps only")


def routed_layers(design):
    """(net, layer) of the signal nets' routed wires."""
    found = []
    for words in design["sections"]["NETS"]:
        for at, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and at + 1 < len(words) and re.fullmatch(r"M\d+", words[at + 1]):
                found.append((words[1], words[at + 1]))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the row")
    parser.add_argument("--settings", required=True, help="row flow settings (Tcl)")
    parser.add_argument("--tile-lef", required=True, help="LEF of the tile")
    parser.add_argument("--lef", action="append", help="LEF files; default the platform's and the tile's")
    args = parser.parse_args()

    try:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))) + [args.tile_lef]
        if not lefs:
            raise InputError(f"no LEF under {platform}")
        settings = read_settings(args.settings)
        macros, sites = read_lefs(lefs)
        tile_pins = read_pin_boxes(args.tile_lef, TILE)
        sram_xs = [x for name, boxes in tile_pins.items() if name.startswith("sram_")
                   for box in boxes for x in (box[0], box[2])]
        if not sram_xs:
            raise InputError(f"{args.tile_lef} gives the tile no SRAM pins")
        if "clk" not in tile_pins:
            raise InputError(f"{args.tile_lef} gives the tile no clk pin")
        design = read_def(args.def_file)
        components = parse_components(design, macros)
        pins = parse_pins(design)
        wires = parse_special_wires(design)
        nets_layers = routed_layers(design)
    except (OSError, InputError, ValueError, IndexError) as error:
        print(f"ERROR: cannot read the floorplan: {error}")
        return 2

    print(f"check_row_floorplan: {args.def_file}, {len(components)} components, {len(pins)} pins")
    report = Report()
    try:
        tiles, tile_boxes = check_tiles(report, settings, design, components, macros)
        check_srams(report, settings, design, components, macros, tile_boxes, (min(sram_xs), max(sram_xs)), sites)
        check_pin_sides(report, design, pins, tile_boxes if len(tile_boxes) == 8 else [])
        check_clock_pin(report, settings, design, pins, tile_boxes, tile_pins["clk"][0])
        check_layers(report, settings, pins, wires, nets_layers)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR: a rule could not be judged: {error!r}")
        return 2

    if report.failed:
        print(f"check_row_floorplan: {len(report.failed)} rules failed: {' '.join(report.failed)}")
        return 1
    print("check_row_floorplan: every rule passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
