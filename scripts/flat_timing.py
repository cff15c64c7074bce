#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : verdict on the flat timing sessions of the row
# ============================================================================
"""Reads the summary of each flat timing session and judges the row.

Exit 0 when setup and hold slack are not negative anywhere and every net is
annotated, 1 when a figure fails, 2 when a summary is missing or a line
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
    "clk_period_ps": r"(\d+)",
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
    "compared": r"(\d+)",
}
for k in range(TILES):
    FIELDS[f"spef_{k}"] = rf"({PATH})"
    FIELDS[f"endpoints_tile_{k}"] = rf"({SLACK}) ({SLACK}) (\d+)"
FIELDS["endpoints_top"] = rf"({SLACK}) ({SLACK}) (\d+)"
for bus in BUSES:
    for direction in DIRECTIONS:
        FIELDS[f"{bus}_{direction}"] = rf"({NUMBER}) ({NUMBER}|n/a) ({PATH}) ({PATH})"


COMPARED = 20
TEST_PERIOD_PS = 10000


class ReportError(Exception):
    pass


def read_comparison(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing: the session compared nothing with sign-off")
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != 6 or fields[0] not in ("max", "min")
                    or not re.fullmatch(NUMBER, fields[2]) or not re.fullmatch(rf"{NUMBER}|none", fields[3])):
                raise ReportError(f"{path} line {number} does not parse: {line.strip()!r}")
            rows.append(fields)
    for side in ("max", "min"):
        count = sum(row[0] == side and row[1] != "reset" for row in rows)
        if count != COMPARED:
            raise ReportError(f"{path} holds {count} {side} paths, not {COMPARED}")
    return rows


def judge_comparison(rows, label):
    # The gaps to sign-off are a record for the run notes, never a verdict:
    # sign-off's own figures are not checked here.
    faults = []
    for side, role, signoff, flat, end, start in rows:
        if flat == "none":
            faults.append(f"{label}: no flat {role} path from {start} to {end}")
    return faults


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
    parser.add_argument("--period-ps", type=int, required=True, help="the grade's clk period in func mode")
    parser.add_argument("--compare", action="store_true",
                        help="judge each session's paths against sign-off's (MODE_CORNER/compare.tsv)")
    args = parser.parse_args()

    sessions = {}
    comparisons = {}
    try:
        for mode in args.modes:
            for corner in args.corners:
                values = read_summary(os.path.join(args.dir, f"{mode}_{corner}", "summary.rpt"))
                if values["mode"][0] != mode or values["corner"][0] != corner:
                    raise ReportError(f"{mode}_{corner}/summary.rpt is of {values['mode'][0]} at {values['corner'][0]}")
                # Shift and capture run at 100 MHz in every grade.
                period = args.period_ps if mode == "func" else TEST_PERIOD_PS
                if int(values["clk_period_ps"][0]) != period:
                    raise ReportError(f"{mode}_{corner}/summary.rpt times clk period {values['clk_period_ps'][0]} ps, "
                                      f"not {period} ps")
                sessions[(mode, corner)] = values
                if args.compare:
                    comparisons[(mode, corner)] = read_comparison(
                        os.path.join(args.dir, f"{mode}_{corner}", "compare.tsv"))
    except (OSError, ReportError) as error:
        print(f"ERROR: {error}")
        return 2

    # The row's parasitics may differ by corner, every other input may not.
    def shared(values):
        return re.sub(r"row_spef=\S+", "", values["inputs"][0])

    first = next(iter(sessions.values()))
    changed = sorted(f"{mode} {corner}" for (mode, corner), values in sessions.items()
                     if shared(values) != shared(first)
                     or values["inputs"] != sessions[(args.modes[0], corner)]["inputs"])
    if changed:
        print(f"ERROR: the inputs changed between sessions ({', '.join(changed)} read other files)")
        return 2
    print(f"flat timing: {first['row_netlist'][0]} with {first['tile_netlist'][0]} in every tile, "
          f"parasitics {', '.join(sorted({values['row_spef'][0] for values in sessions.values()}))} and " +
          ", ".join(sorted({first[f'spef_{k}'][0] for k in range(TILES)})))
    print(f"clk period {args.period_ps} ps in func mode, {TEST_PERIOD_PS} ps in shift and capture")
    for corner in args.corners:
        print(f"inputs at {corner} (checksum@time): {sessions[(args.modes[0], corner)]['inputs'][0].strip()}")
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
              f"{values['link_offset_ps'][1]} ps from the mean of the row's {values['registers'][0]} own registers "
              f"({values['mean_arrival_ps'][0]} ps), port budgets from {values['reference_ps'][1]} at "
              f"{values['reference_ps'][0]} ps; "
              + ", ".join(f"{bus} {d.replace('_', '-')} {number(values[f'{bus}_{d}'][0]):.1f}"
                          for bus in BUSES if bus not in SHOWN_BUSES for d in DIRECTIONS))

    if args.compare:
        print()
        print("sign-off's 20 worst setup and 20 worst hold paths timed flat (ps, flat minus sign-off, "
              "for the record)")
        # Resets are bounded by set_max_delay -ignore_clock_latency. A tile's
        # timing model holds the tile's clock latency in its setup arcs,
        # which sign-off then credits, so only the flat slack of a reset
        # into a tile is judged, by the WNS above.
        print(f"{'mode':<8} {'corner':<6} {'setup gap':>15} {'hold gap':>15}   "
              f"{'worst reset into a tile, flat / sign-off'}")
        for (mode, corner), rows in comparisons.items():
            cells = []
            for side in ("max", "min"):
                gaps = [float(flat) - float(signoff) for s, role, signoff, flat, _, _ in rows
                        if s == side and role != "reset" and flat != "none"]
                cells.append(f"{min(gaps):+.1f} to {max(gaps):+.1f}" if gaps else "none")
            resets = [row for row in rows if row[1] == "reset" and row[0] == "max" and row[3] != "none"]
            reset = min(resets, key=lambda row: float(row[3]), default=None)
            reset_text = (f"{float(reset[3]):.1f} / {float(reset[2]):.1f} ps ({reset[4]})" if reset else "none")
            print(f"{mode:<8} {corner:<6} {cells[0]:>15} {cells[1]:>15}   {reset_text}")
            faults.extend(judge_comparison(rows, f"{mode} {corner}"))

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
