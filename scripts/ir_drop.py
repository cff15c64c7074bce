#!/usr/bin/env python3
# ============================================================================
# ir_drop.py : loads for the drop analysis and its verdict
# ============================================================================
"""Prepares the loads and feed points of the static drop analysis, and
judges the drop at every tile position against the limit.

prepare writes loads.tcl, loads.json and the bump feed files from the
full-load power figures. judge reads what the two analysis sessions wrote.
Exit 0 when the inputs are written or every drop is within the limit, 1
when a drop is over it, 2 when an input is missing or cannot be read.
"""

import argparse
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, read_settings, setting  # noqa: E402

TILES = 8
SRAMS = 16
SUPPLIES = ("VDD", "VSS")
TILE_NAME = "g_tile[{}].u_tile"

# The specification's limit: 3% of the supply at 1.25 times full load
LIMIT_SHARE = 0.03
LOAD_SCALE = 1.25

# The analysis prints its total power to three figures.
POWER_TOLERANCE = 0.01

# The cells named beside a rail's worst node of the row: the nearest that
# switch, so neither fill, taps, tie cells nor decaps
NEIGHBOURS = 3
QUIET_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_power(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing: the full-load power figures are needed")
    with open(path) as handle:
        try:
            power = json.load(handle)
        except json.JSONDecodeError as error:
            raise InputError(f"{path} is not JSON: {error}")

    def figures(key, count):
        values = power.get(key)
        if not isinstance(values, list) or len(values) != count:
            raise InputError(f"{path}: {key} is not a list of {count} figures")
        return [figure(key, value) for value in values]

    def figure(key, value):
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            raise InputError(f"{path}: {key} holds {value!r}, not a power in mW")
        return float(value)

    tiles = figures("tiles_mw", TILES)
    srams = figures("srams_mw", SRAMS)
    row_cells = figure("row_cells_mw", power.get("row_cells_mw"))
    total = figure("total_mw", power.get("total_mw"))
    parts = sum(tiles) + sum(srams) + row_cells
    if not min(tiles) > 0 or not row_cells > 0:
        raise InputError(f"{path}: a tile or the row's cells draw no power")
    if abs(parts - total) > 0.001 * total:
        raise InputError(f"{path}: the parts add up to {parts:.3f} mW, not total_mw {total:.3f}")
    corner = power.get("corner")
    if corner is not None:
        match = re.match(r"^(SS|TT|FF)\b.*?([0-9.]+)\s*V\b", str(corner))
        if not match:
            raise InputError(f"{path}: corner {corner!r} names no corner of SS, TT or FF and its supply")
        corner = (match.group(1), float(match.group(2)))
    return {"tiles_mw": tiles, "srams_mw": srams, "row_cells_mw": row_cells, "total_mw": total, "corner": corner}


def supply_of(lib_dir, corner):
    path = os.path.join(lib_dir, f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")
    with open(path) as handle:
        for line in handle:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise InputError(f"{path} has no voltage_map of VDD")


def read_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


# ----------------------------------------------------------------------------
# prepare
# ----------------------------------------------------------------------------

def prepare(args):
    power = read_power(args.power)
    if power["corner"] is None:
        raise InputError(f"{args.power} names no corner, so its currents and the limit are unknown")
    corner, supply = power["corner"]
    if corner != args.corner:
        raise InputError(f"{args.power} is at {corner}, and this run judges at {args.corner}")
    lib_supply = supply_of(args.libs, corner)
    if abs(supply - lib_supply) > 1e-6:
        raise InputError(f"{args.power} states {supply:g} V at {corner}, where the kit's Liberty gives {lib_supply:g} V")
    sources = read_toml(args.bumps).get("power", {}).get("sources", {})
    feed_size = setting(read_settings(args.row_settings), "top_strap_width", float)

    os.makedirs(args.out, exist_ok=True)
    for net in SUPPLIES:
        points = sources.get(net)
        if not points:
            raise InputError(f"{args.bumps} has no feed points of {net}")
        volts = supply if net == "VDD" else 0.0
        with open(os.path.join(args.out, f"bumps_{net}.vsrc"), "w") as handle:
            for point in points:
                if len(point) != 3 or point[0] != "M9":
                    raise InputError(f"{args.bumps}: {net} point {point} is not on M9")
                handle.write(f"{point[1]:.3f}, {point[2]:.3f}, {feed_size:g}, {volts:g}\n")

    watts = {key: [LOAD_SCALE * value / 1000 for value in power[key]] for key in ("tiles_mw", "srams_mw")}
    row_cells_w = LOAD_SCALE * power["row_cells_mw"] / 1000
    with open(os.path.join(args.out, "loads.tcl"), "w") as handle:
        handle.write(f"# Generated by scripts/ir_drop.py from {args.power}, at {LOAD_SCALE:g} times full load.\n")
        handle.write(f"set power_corner {corner}\n")
        handle.write(f"set supply_v     {supply:g}\n")
        handle.write(f"set tile_w       {{{' '.join(f'{w:.6e}' for w in watts['tiles_mw'])}}}\n")
        handle.write(f"set sram_w       {{{' '.join(f'{w:.6e}' for w in watts['srams_mw'])}}}\n")
        handle.write(f"set row_cells_w  {row_cells_w:.6e}\n")
    with open(os.path.join(args.out, "loads.json"), "w") as handle:
        with open(args.power, "rb") as source:
            power_sum = hashlib.sha256(source.read()).hexdigest()[:12]
        json.dump({"power": args.power, "power_sha": power_sum, "power_corner": corner, "supply_v": supply,
                   "load_scale": LOAD_SCALE, "limit_share": LIMIT_SHARE, "tile_w": watts["tiles_mw"],
                   "sram_w": watts["srams_mw"], "row_cells_w": row_cells_w}, handle, indent=1)
    print(f"ir loads: {LOAD_SCALE:g} x {power['total_mw']:.2f} mW from {args.power}, supply {supply:g} V at {corner}, "
          f"limit {1000 * LIMIT_SHARE * supply:.1f} mV ({100 * LIMIT_SHARE:g}% of {supply:g} V)")
    return 0


# ----------------------------------------------------------------------------
# judge
# ----------------------------------------------------------------------------

FLOAT = r"-?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
STAMP = r"\w+=[0-9a-f]{12}@[-0-9T:]+"
ANALYSIS = rf"{FLOAT} {FLOAT} {FLOAT}"
COMMON_FIELDS = {"cells": r"\d+", "supply_v": FLOAT, "inputs": rf"{STAMP}(?: {STAMP})*"}
ROW_FIELDS = dict(COMMON_FIELDS, tiles=r"[^\s,]+(?:,[^\s,]+)*", srams=r"[^\s,]+(?:,[^\s,]+)*",
                  **{f"row_{net}": ANALYSIS for net in SUPPLIES},
                  **{f"feeds_{k}_{net}": r"[1-9]\d*" for k in range(TILES) for net in SUPPLIES})
TILE_FIELDS = dict(COMMON_FIELDS, **{f"tile_{k}_{net}": ANALYSIS for k in range(TILES) for net in SUPPLIES})
FLAT_FIELDS = dict(COMMON_FIELDS, **{f"flat_{net}": ANALYSIS for net in SUPPLIES})


def read_figures(path, fields):
    """Every known figure of a summary, each once; any other line fails."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing: the analysis did not finish")
    values = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "end":
        raise InputError(f"{path} does not end with its closing line")
    for line in lines[:-1]:
        match = re.fullmatch(r"(\w+)\s+(.+?)\s*", line)
        if not match or match.group(1) not in fields or match.group(1) in values \
                or not re.fullmatch(fields[match.group(1)], match.group(2)):
            raise InputError(f"{path}: cannot read {line!r}")
        values[match.group(1)] = match.group(2).split()
    missing = sorted(set(fields) - set(values))
    if missing:
        raise InputError(f"{path} lacks {', '.join(missing)}")
    return values


def analysis_power(values, key, path):
    return float(values[key][0])


def voltages(path, net, places=None):
    """Lowest and highest voltage of each instance's pins on the net, and
    with places, where each of the two stands in um."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    found = {}
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise InputError(f"{path} does not have the voltage file's columns")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                raise InputError(f"{path} line {number} has {len(row)} fields")
            if row[1].strip() != net:
                continue
            try:
                volts = float(row[-1])
                where = (float(row[3]), float(row[4]))
            except ValueError:
                raise InputError(f"{path} line {number}: {row[3:]!r} is not a place and a voltage")
            name = row[0].strip().replace("\\", "")
            low, high = found.get(name, (volts, volts))
            found[name] = (min(low, volts), max(high, volts))
            if places is not None:
                low_place, high_place = places.get(name, (where, where))
                places[name] = (where if volts <= low else low_place, where if volts >= high else high_place)
    if not found:
        raise InputError(f"{path} has no pins of {net}")
    return found


def read_cells(path, powers_path):
    """Master, centre and power of every switching cell of the row."""
    powers = {}
    if not os.path.isfile(powers_path):
        raise InputError(f"{powers_path} is missing")
    with open(powers_path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"\{?(\S+?)\}?\s+(" + FLOAT + r")\s*", line, re.IGNORECASE)
            if not match:
                raise InputError(f"{powers_path} line {number}: cannot read {line.strip()!r}")
            powers[match.group(1).replace("\\", "")] = float(match.group(2))
    cells = {}
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                name, master, x, y = words[0], words[1], float(words[2]), float(words[3])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
            if len(words) != 4:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
            if QUIET_MASTER.match(master):
                continue
            if name not in powers:
                raise InputError(f"{path}: {name} has no power in {powers_path}")
            cells[name] = (master, x, y, powers[name])
    if not cells:
        raise InputError(f"{path} names no switching cell")
    return cells


def neighbours(cells, where, count=NEIGHBOURS):
    x, y = where
    return sorted(((math.hypot(cx - x, cy - y), name) for name, (_, cx, cy, _) in cells.items()))[:count]


def drop_of(net, supply, low_high):
    low, high = low_high
    return supply - low if net == "VDD" else high


def check_power(label, drawn, expected):
    if abs(drawn - expected) > POWER_TOLERANCE * expected:
        raise InputError(f"the {label} analysis drew {1000 * drawn:.3f} mW, not the {1000 * expected:.3f} mW given")


def judge(args):
    with open(os.path.join(args.dir, "loads.json")) as handle:
        loads = json.load(handle)
    supply = loads["supply_v"]
    limit = loads["limit_share"] * supply
    row_file = os.path.join(args.dir, "row_summary.rpt")
    tile_file = os.path.join(args.dir, "tile_summary.rpt")
    flat_file = os.path.join(args.dir, "flat_summary.rpt")
    row = read_figures(row_file, ROW_FIELDS)
    tile = read_figures(tile_file, TILE_FIELDS)
    flat = read_figures(flat_file, FLAT_FIELDS)
    for path, values in ((row_file, row), (tile_file, tile), (flat_file, flat)):
        if abs(float(values["supply_v"][0]) - supply) > 1e-6:
            raise InputError(f"{path} was fed at {values['supply_v'][0]} V, not the loads' {supply:g} V")
    names = row["tiles"][0].split(",")
    srams = row["srams"][0].split(",")
    if names != [TILE_NAME.format(k) for k in range(TILES)] or len(srams) != SRAMS:
        raise InputError(f"{row_file} names the tiles {names} and {len(srams)} SRAMs")

    expected_row = sum(loads["tile_w"]) + sum(loads["sram_w"]) + loads["row_cells_w"]
    switching = read_cells(os.path.join(args.dir, "row_cells.txt"), os.path.join(args.dir, "row_powers.txt"))
    results = {}
    worst_top = {}
    nearby = {}
    for net in SUPPLIES:
        check_power(f"row {net}", analysis_power(row, f"row_{net}", row_file), expected_row)
        check_power(f"merged {net}", analysis_power(flat, f"flat_{net}", flat_file), expected_row)
        merged = voltages(os.path.join(args.dir, f"flat_{net}.csv"), net)
        by_tile = {}
        for name, volts in merged.items():
            match = re.match(r"tile(\d)_", name)
            key = int(match.group(1)) if match else ("SRAMs" if name in srams else "top cells")
            by_tile[key] = max(by_tile.get(key, 0.0), drop_of(net, supply, volts))
        missing = [key for key in list(range(TILES)) + ["SRAMs", "top cells"] if key not in by_tile]
        if missing:
            raise InputError(f"flat_{net}.csv has no cells of {missing}")
        places = {}
        top = voltages(os.path.join(args.dir, f"row_{net}.csv"), net, places)
        for k, name in enumerate(names):
            if name not in top:
                raise InputError(f"row_{net}.csv has no {net} pin of {name}")
            check_power(f"tile {k} {net}", analysis_power(tile, f"tile_{k}_{net}", tile_file), loads["tile_w"][k])
            inside = voltages(os.path.join(args.dir, f"tile_{k}_{net}.csv"), net)
            tile_drop = max(drop_of(net, supply if net == "VDD" else 0.0, v) for v in inside.values())
            results[(k, net)] = (drop_of(net, supply, top[name]), tile_drop, by_tile[k])
        others = {name: v for name, v in top.items() if name not in names}
        for label, members in (("SRAMs", [n for n in others if n in srams]),
                               ("top cells", [n for n in others if n not in srams])):
            if not members:
                raise InputError(f"row_{net}.csv has no {label}")
            worst = max(members, key=lambda n: drop_of(net, supply, others[n]))
            worst_top[(label, net)] = (drop_of(net, supply, others[worst]), worst, by_tile[label])
            if label == "top cells":
                where = places[worst][0 if net == "VDD" else 1]
                for distance, name in neighbours(switching, where):
                    if name not in top:
                        raise InputError(f"row_{net}.csv has no {net} pin of {name}")
                    nearby.setdefault(net, []).append((name, distance, drop_of(net, supply, top[name])))
                nearby[(net, "at")] = where

    print(f"ir drop: {loads['load_scale']:g} x full load from {loads['power']}, supply {supply:g} V at "
          f"{loads['power_corner']}, limit {1000 * limit:.1f} mV per rail "
          f"({100 * loads['limit_share']:g}% of {supply:g} V)")
    stamps = " ".join(row["inputs"] + tile["inputs"] + flat["inputs"])
    print(f"inputs (checksum@time): power={loads['power_sha']} {stamps}")
    times = dict(re.findall(r"(\w+)=[0-9a-f]+@(\S+)", stamps))
    if "tile_def" not in times or "row_def" not in times:
        raise InputError("the summaries do not name their layouts")
    if times["tile_def"] > times["row_def"]:
        print("note: the tile is newer than the row, which was built on an earlier tile")
    print()
    print(f"{'tile':<5} {'power mW':>9} " + " ".join(
        f"{net + ' ' + part:>10}" for net in SUPPLIES for part in ("top", "tile", "sum", "merged"))
        + f" {'worst %':>8}")
    faults = []
    for k in range(TILES):
        cells = []
        worst = 0.0
        for net in SUPPLIES:
            top_drop, tile_drop, merged_drop = results[(k, net)]
            total = top_drop + tile_drop
            worst = max(worst, total, merged_drop)
            cells += [top_drop, tile_drop, total, merged_drop]
            if total > limit:
                faults.append(f"tile {k} {net}: {1000 * top_drop:.2f} mV in the row and {1000 * tile_drop:.2f} mV "
                              f"inside, {1000 * total:.2f} mV against {1000 * limit:.1f}")
            if merged_drop > limit:
                faults.append(f"tile {k} {net}: {1000 * merged_drop:.2f} mV in the merged grid against "
                              f"{1000 * limit:.1f}")
        print(f"{k:<5} {1000 * loads['tile_w'][k]:>9.3f} " + " ".join(f"{1000 * c:>10.2f}" for c in cells)
              + f" {100 * worst / supply:>8.2f}")
    print("(drops in mV; merged: the row with the tiles' grids and cells in it)")
    print()
    for (label, net), (drop, name, merged_drop) in worst_top.items():
        print(f"{label} {net}: worst {1000 * drop:.2f} mV at {name}, {1000 * merged_drop:.2f} mV merged")
        if label == "top cells":
            x, y = nearby[(net, "at")]
            print(f"  worst node at ({x:.3f}, {y:.3f}) um; nearest switching cells (um from it, load, own drop):")
            for neighbour, distance, own in nearby[net]:
                master, _, _, watts = switching[neighbour]
                print(f"    {neighbour:<40} {master:<22} {distance:>6.2f} um {1e6 * watts:>8.2f} uW "
                      f"{1000 * own:>6.2f} mV")
        if max(drop, merged_drop) > limit:
            faults.append(f"{label} {net}: {1000 * max(drop, merged_drop):.2f} mV, worst at {name}, "
                          f"against {1000 * limit:.1f}")

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"ir drop: {len(faults)} rails over the limit")
        return 1
    print("ir drop: every tile position and the top within the limit on both rails")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="write loads and feed points")
    step.add_argument("--power", required=True, help="full-load power figures (JSON)")
    step.add_argument("--bumps", required=True, help="bump feed points (TOML)")
    step.add_argument("--corner", required=True, choices=("SS", "TT", "FF"), help="corner that the power figures must be at")
    step.add_argument("--row-settings", required=True, help="row flow settings, for the M9 strap width")
    step.add_argument("--libs", required=True, help="folder of the kit's Liberty files")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="judge the analyses")
    step.add_argument("--dir", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, InputError, ValueError, KeyError, IndexError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
