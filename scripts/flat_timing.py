#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : verdict on the flat timing sessions of the row
# ============================================================================
"""Reads the summary of each flat timing session and judges the row.

Exit 0 when setup and hold slack are not negative anywhere and every net
is annotated, 1 when a figure fails, 2 when a summary is missing or a line
of one cannot be read.
"""

import argparse
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
SLACK = rf"(?:{NUMBER}|n/a)"
PATH = r"\S+"
TILES = 8
BUSES = ("request", "grant", "accept", "final", "deficit")
SHOWN_BUSES = ("request", "grant", "accept")
DIRECTIONS = ("0_7", "7_0")

FIELDS = {
    "mode": r"(func|shift|capture)",
    "corner": r"(SS|FF)",
    "sdc": rf"({PATH})",
    "row_netlist": rf"({PATH})",
    "tile_netlist": rf"({PATH})",
    "row_spef": rf"({PATH})",
    "inputs": r"((?:\w+=[0-9a-f]{12}@[-0-9T:]+ ?)+)",
    "spef_warnings": r"(\d+)",
    "unannotated": r"(\d+)",
    "dangling": r"(\d+)",
    "partial": r"(\d+)",
    "setup_wns_ps": rf"({NUMBER})",
    "setup_tns_ps": rf"({NUMBER})",
    "hold_wns_ps": rf"({NUMBER})",
    "hold_tns_ps": rf"({NUMBER})",
    "port_registers": r"(\d+)",
    "port_paths": r"(\d+)",
    "port_arrival_ps": rf"({NUMBER}) ({NUMBER})",
    "port_spread_ps": rf"({NUMBER})",
    "port_skew_ps": rf"({NUMBER}) ({NUMBER})",
    "link_registers": r"(\d+)",
    "link_offset_ps": rf"({NUMBER}) ({NUMBER})",
    "registers": r"(\d+)",
    "mean_arrival_ps": rf"({NUMBER})",
    "reference_ps": rf"({NUMBER}) ({PATH})",
}
for k in range(TILES):
    FIELDS[f"spef_{k}"] = rf"({PATH})"
    FIELDS[f"endpoints_tile_{k}"] = rf"({SLACK}) ({SLACK}) (\d+)"
FIELDS["endpoints_top"] = rf"({SLACK}) ({SLACK}) (\d+)"
for bus in BUSES:
    for direction in DIRECTIONS:
        FIELDS[f"{bus}_{direction}"] = rf"({NUMBER}) ({NUMBER}|n/a) ({PATH}) ({PATH})"


class ReportError(Exception):
    pass


def read_summary(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing: the session did not finish")
    values = {}
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} does not end with its closing line")
    for number, line in enumerate(lines[:-1], 1):
        match = re.fullmatch(r"(\w+)\s+(.*)", line)
        if not match or match.group(1) not in FIELDS:
            raise ReportError(f"{path} line {number} is not a known figure: {line!r}")
        key, text = match.groups()
        if key in values:
            raise ReportError(f"{path} gives {key} twice")
        found = re.fullmatch(FIELDS[key], text.strip())
        if not found:
            raise ReportError(f"{path} line {number} does not parse as {key}: {text!r}")
        values[key] = found.groups()
    missing = sorted(set(FIELDS) - set(values))
    if missing:
        raise ReportError(f"{path} lacks {', '.join(missing)}")
    return values


def number(text):
    return float(text)


def judge(values, label):
    faults = []
    if int(values["unannotated"][0]) or int(values["partial"][0]):
        faults.append(f"{label}: {values['unannotated'][0]} drivers without parasitics and "
                      f"{values['partial'][0]} with them in part")
    for side in ("setup", "hold"):
        wns = number(values[f"{side}_wns_ps"][0])
        if wns < 0:
            faults.append(f"{label}: {side} WNS {wns:.1f} ps, TNS {number(values[f'{side}_tns_ps'][0]):.1f} ps")
    for bus in BUSES:
        for direction in DIRECTIONS:
            slack, _, start, end = values[f"{bus}_{direction}"]
            if number(slack) < 0:
                faults.append(f"{label}: allocator {bus} path tile {direction.replace('_', ' to ')} "
                              f"{number(slack):.1f} ps, {start} to {end}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder that holds MODE_CORNER/summary.rpt")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    sessions = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                values = read_summary(os.path.join(args.dir, f"{mode}_{corner}", "summary.rpt"))
                if values["mode"][0] != mode or values["corner"][0] != corner:
                    raise ReportError(f"{mode}_{corner}/summary.rpt is of {values['mode'][0]} at {values['corner'][0]}")
                sessions[(mode, corner)] = values
    except (OSError, ReportError) as error:
        print(f"ERROR: {error}")
        return 2

    first = next(iter(sessions.values()))
    changed = sorted(f"{mode} {corner}" for (mode, corner), values in sessions.items()
                     if values["inputs"] != first["inputs"])
    if changed:
        print(f"ERROR: the inputs changed between sessions ({', '.join(changed)} read other files)")
        return 2
    print(f"flat timing: {first['row_netlist'][0]} with {first['tile_netlist'][0]} in every tile, "
          f"parasitics {first['row_spef'][0]} and " +
          ", ".join(sorted({first[f'spef_{k}'][0] for k in range(TILES)})))
    print(f"inputs (checksum@time): {first['inputs'][0].strip()}")
    times = dict(re.findall(r"(\w+)=[0-9a-f]+@(\S+)", first["inputs"][0]))
    if max(times.get("tile_netlist", ""), times.get("tile_spef", "")) > times.get("row_netlist", ""):
        print("note: the tile is newer than the row, which was built on an earlier tile")
    print()
    header = (f"{'mode':<8} {'corner':<6} {'setup WNS':>9} {'TNS':>11} {'hold WNS':>9} {'TNS':>11} "
              + " ".join(f"{bus + ' ' + d.replace('_', '-'):>12}" for bus in SHOWN_BUSES for d in DIRECTIONS)
              + f" {'port spread':>11} {'path skew':>15}")
    print(header)
    faults = []
    for (mode, corner), values in sessions.items():
        label = f"{mode} {corner}"
        alloc = " ".join(f"{number(values[f'{bus}_{d}'][0]):>12.1f}" for bus in SHOWN_BUSES for d in DIRECTIONS)
        skew_low, skew_high = (number(v) for v in values["port_skew_ps"])
        print(f"{mode:<8} {corner:<6} {number(values['setup_wns_ps'][0]):>9.1f} "
              f"{number(values['setup_tns_ps'][0]):>11.1f} {number(values['hold_wns_ps'][0]):>9.1f} "
              f"{number(values['hold_tns_ps'][0]):>11.1f} {alloc} {number(values['port_spread_ps'][0]):>11.1f} "
              f"{skew_low:>7.1f} {skew_high:>7.1f}")
        faults.extend(judge(values, label))

    print()
    print("worst endpoint slack by level, setup / hold (ps)")
    owners = [f"tile_{k}" for k in range(TILES)] + ["top"]
    print(f"{'mode':<8} {'corner':<6} " + " ".join(f"{owner:>13}" for owner in owners))
    for (mode, corner), values in sessions.items():
        cells = " ".join(f"{values['endpoints_' + owner][0] + ' / ' + values['endpoints_' + owner][1]:>13}"
                         for owner in owners)
        print(f"{mode:<8} {corner:<6} {cells}")

    print()
    for (mode, corner), values in sessions.items():
        print(f"{mode} {corner}: {values['unannotated'][0]} unannotated drivers, {values['partial'][0]} in part, "
              f"{values['dangling'][0]} outputs without loads, {values['spef_warnings'][0]} parasitics warnings; "
              f"{values['port_registers'][0]} port registers on {values['port_paths'][0]} paths, "
              f"clock at {values['port_arrival_ps'][0]} to {values['port_arrival_ps'][1]} ps; "
              f"{values['link_registers'][0]} link port registers at {values['link_offset_ps'][0]} to "
              f"{values['link_offset_ps'][1]} ps from the mean of {values['registers'][0]} registers "
              f"({values['mean_arrival_ps'][0]} ps), port budgets from {values['reference_ps'][1]} at "
              f"{values['reference_ps'][0]} ps; "
              + ", ".join(f"{bus} {d.replace('_', '-')} {number(values[f'{bus}_{d}'][0]):.1f}"
                          for bus in BUSES if bus not in SHOWN_BUSES for d in DIRECTIONS))

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"flat timing: {len(faults)} faults")
        return 1
    print("flat timing: setup and hold met in every mode at every corner, every net annotated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
