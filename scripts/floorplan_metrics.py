#!/usr/bin/env python3
# ============================================================================
# floorplan_metrics.py : tile utilization, channels and SLVT share
# ============================================================================
"""Measures the routed tile and row against the floorplan limits.

Exit 0 when every limit holds, 1 when one fails, 2 when an input cannot be
read or a figure cannot be formed.
"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, Report, core_box, read_lefs, read_settings, setting  # noqa: E402

TILE = "xbar_tile"
TILE_NAME = re.compile(r"^g_tile\\?\[(\d+)\\?\]\.u_tile$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
SLVT = re.compile(r"_ASAP7_75t_SL$")
CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[\w$.\[\]]+)\s*\(")

TILE_COPIES = 8

# The specification's ceiling on SLVT instances, at each level and overall
SLVT_SHARE_MAX = 0.25


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_placement(path):
    """Units, die, rows and placed components of a DEF, up to END COMPONENTS."""
    design = {"rows": [], "components": {}}
    words = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                head = line.split()
                if not head:
                    continue
                if head[0] == "UNITS":
                    design["dbu"] = int(head[3])
                elif head[0] == "DIEAREA":
                    numbers = [int(word) for word in head if re.fullmatch(r"-?\d+", word)]
                    design["die"] = tuple(numbers[:4])
                elif head[0] == "ROW":
                    design["rows"].append(head)
                elif head[0] == "COMPONENTS":
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            words.extend(line.split())
            if words and words[-1].endswith(";"):
                add_component(design["components"], words)
                words = []
        else:
            raise InputError(f"{path} has no complete COMPONENTS section")
    for key in ("dbu", "die"):
        if key not in design:
            raise InputError(f"{path} has no {key.upper()}")
    if not design["components"]:
        raise InputError(f"{path} places no components")
    return design


def add_component(components, words):
    if words[0] != "-":
        raise InputError(f"component statement does not start with '-': {' '.join(words[:4])}")
    name, master = words[1], words[2]
    status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
    if status is None:
        raise InputError(f"component {name} is not placed")
    at = words.index(status)
    components[name] = {"master": master, "x": int(words[at + 2]), "y": int(words[at + 3]),
                        "orient": words[at + 5].rstrip(";")}


def read_netlist_cells(path, module):
    """Master of each instance in one module of a structural netlist."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = CELL.match(line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
                cells[match.group(2)] = match.group(1)
    if not inside and not cells:
        raise InputError(f"{path} has no module {module}")
    return cells


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

def kind_of(master, macros):
    if master not in macros:
        raise InputError(f"master {master} is in no LEF")
    if FILL.match(master):
        return "fill"
    if TAP.match(master):
        return "tap"
    if macros[master]["class"] == "BLOCK":
        return "macro"
    return "logic"


def level_counts(design, macros):
    counts = {"logic": 0, "tap": 0, "fill": 0, "macro": 0, "slvt": 0, "area": 0.0}
    for component in design["components"].values():
        kind = kind_of(component["master"], macros)
        counts[kind] += 1
        if kind == "logic" and SLVT.search(component["master"]):
            counts["slvt"] += 1
        if kind in ("logic", "tap"):
            width, height = macros[component["master"]]["size"]
            counts["area"] += width * height
    return counts


def compare_netlist(design, macros, netlist, module):
    """The DEF's cells without fill and taps must be the netlist's."""
    cells = read_netlist_cells(netlist, module)
    placed = {name.replace("\\", ""): c["master"] for name, c in design["components"].items()
              if kind_of(c["master"], macros) in ("logic", "macro")}
    written = {name.lstrip("\\").replace("\\", ""): master for name, master in cells.items()}
    missing = sorted(set(placed) - set(written))
    extra = sorted(set(written) - set(placed))
    changed = sorted(name for name in set(placed) & set(written) if placed[name] != written[name])
    if missing or extra or changed:
        shown = (missing or extra or changed)[0]
        raise InputError(f"{netlist} and the DEF disagree: {len(missing)} instances missing from the netlist, "
                         f"{len(extra)} not in the DEF, {len(changed)} of another master, such as {shown}")
    return len(written)


def tile_boxes(design, size):
    dbu = design["dbu"]
    boxes = {}
    for name, component in design["components"].items():
        if component["master"] != TILE:
            continue
        match = TILE_NAME.match(name)
        if not match:
            raise InputError(f"tile instance {name} does not follow {TILE_NAME.pattern}")
        width, height = size
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[int(match.group(1))] = (component["x"] / dbu, component["y"] / dbu,
                                      component["x"] / dbu + width, component["y"] / dbu + height)
    if not boxes:
        raise InputError("the row DEF places no tiles")
    return boxes


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-def", required=True, help="routed tile DEF")
    parser.add_argument("--tile-netlist", required=True, help="routed tile netlist")
    parser.add_argument("--row-def", required=True, help="routed row DEF")
    parser.add_argument("--tile-lef", required=True, help="abstract of the tile that the row placed")
    parser.add_argument("--tile-settings", required=True, help="tile flow settings (Tcl)")
    parser.add_argument("--row-settings", required=True, help="row flow settings (Tcl)")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files; default the platform's")
    args = parser.parse_args()

    try:
        platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
        lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not lefs:
            raise InputError(f"no LEF under {platform}")
        macros, sites = read_lefs(lefs + [args.tile_lef])
        if TILE not in macros or macros[TILE]["size"] is None:
            raise InputError(f"{args.tile_lef} has no {TILE} with a size")
        utilization_max = setting(read_settings(args.tile_settings), "max_utilization", float)
        channel_max = setting(read_settings(args.row_settings), "channel_max", float)

        tile = read_placement(args.tile_def)
        tile_cells = level_counts(tile, macros)
        tile_written = compare_netlist(tile, macros, args.tile_netlist, TILE)
        _, core = core_box(tile, sites)
        core_um2 = core / tile["dbu"] / tile["dbu"]
        die = tile["die"]
        die_size = ((die[2] - die[0]) / tile["dbu"], (die[3] - die[1]) / tile["dbu"])
        if any(abs(a - b) > 1e-3 for a, b in zip(die_size, macros[TILE]["size"])):
            raise InputError(f"the tile DEF's die {die_size[0]:g} x {die_size[1]:g} um is not the abstract's "
                             f"{macros[TILE]['size'][0]:g} x {macros[TILE]['size'][1]:g} um")

        row = read_placement(args.row_def)
        row_cells = level_counts(row, macros)
        boxes = tile_boxes(row, macros[TILE]["size"])
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"ERROR: cannot measure the floorplan: {error}")
        return 2

    print(f"floorplan_metrics: tile {args.tile_def} ({tile_written} cells in {args.tile_netlist}), "
          f"row {args.row_def} ({len(boxes)} tiles)")
    report = Report()

    # Tile utilization
    utilization = tile_cells["area"] / core_um2
    faults = [f"{100 * utilization:.1f}% of the core, over {100 * utilization_max:g}%"] \
        if utilization > utilization_max else []
    report.rule("utilization", faults,
                f"{tile_cells['area']:.1f} um2 of cells and taps over {core_um2:.1f} um2 of core, "
                f"{100 * utilization:.1f}% (limit {100 * utilization_max:g}%)")

    # Channels
    order = sorted(boxes, key=lambda k: boxes[k][0])
    faults, channels = [], []
    for west, east in zip(order, order[1:]):
        channel = boxes[east][0] - boxes[west][2]
        channels.append((west, east, channel))
        if channel <= 0:
            faults.append(f"tiles {west} and {east} overlap by {-channel:.3f} um")
        elif channel > channel_max:
            faults.append(f"channel between tiles {west} and {east} is {channel:.3f} um, over {channel_max:g}")
    if sorted(boxes) != list(range(TILE_COPIES)):
        faults.append(f"tiles {sorted(boxes)}, not 0 to {TILE_COPIES - 1}")
    widths = [channel for _, _, channel in channels]
    shown = f"{min(widths):.3f} to {max(widths):.3f} um" if widths else "none"
    report.rule("channels", faults, f"{len(channels)} channels of {shown} (limit {channel_max:g} um)")

    # SLVT share at each level and over the row
    copies = len(boxes)
    whole_slvt = copies * tile_cells["slvt"] + row_cells["slvt"]
    whole_logic = copies * tile_cells["logic"] + row_cells["logic"]
    for name, slvt, logic in (("slvt_tile", tile_cells["slvt"], tile_cells["logic"]),
                              ("slvt_top", row_cells["slvt"], row_cells["logic"]),
                              ("slvt_row", whole_slvt, whole_logic)):
        if not logic:
            report.rule(name, ["no instances to count"], "")
            continue
        share = slvt / logic
        faults = [f"{slvt} of {logic} instances, {100 * share:.1f}%, over {100 * SLVT_SHARE_MAX:g}%"] \
            if share > SLVT_SHARE_MAX else []
        report.rule(name, faults, f"{slvt} of {logic} instances, {100 * share:.1f}% "
                                  f"(limit {100 * SLVT_SHARE_MAX:g}%)")

    print()
    print(f"{'figure':<26} {'value':>12}")
    for label, value in (("tile instances", tile_cells["logic"]), ("tile taps", tile_cells["tap"]),
                         ("tile fill and decap", tile_cells["fill"]),
                         ("tile cell area um2", f"{tile_cells['area']:.1f}"), ("tile core um2", f"{core_um2:.1f}"),
                         ("tile utilization %", f"{100 * utilization:.1f}"),
                         ("top instances", row_cells["logic"]), ("top macros", row_cells["macro"]),
                         ("row instances, 8 tiles", whole_logic), ("row SLVT instances", whole_slvt)):
        print(f"{label:<26} {value:>12}")
    for west, east, channel in channels:
        print(f"{f'channel {west} to {east} um':<26} {channel:>12.3f}")

    if report.failed:
        print(f"floorplan_metrics: {len(report.failed)} limits failed: {' '.join(report.failed)}")
        return 1
    print("floorplan_metrics: every limit holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
