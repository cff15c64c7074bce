#!/usr/bin/env python3
# ============================================================================
# power_report.py : SRAM enable counts and power of the workloads
# ============================================================================
"""SRAM enable counts of the workload runs and the power of the routed row.

Each SRAM counts the grade's full-load figure (--sram-full-mw: 2.5 mW at
900 MHz, 2.78 mW at 1.0 GHz). In any workload an SRAM counts that figure
times its enables per cycle (reads and writes) over its own enables per
cycle in the full workload, so it counts nothing while it is not enabled.
Every run must have been simulated at the grade's clock period (--period-ns).

Exit 0 on PASS, 1 on FAIL, 2 when an input is missing or cannot be parsed.
"""

import argparse
import json
import os
import re
import sys

SRAMS = 16
TILES = 8
PERIOD_TOLERANCE = 1e-3
IDLE_SHARE_MAX = 0.15
IDLE_SHARE_AIM = 0.12
PARTIAL_SHARE_MAX = 0.40
WORKLOADS = ("full", "partial", "idle")
CORNERS = {"SS": "SS, 0.63 V, 100 C", "TT": "TT, 0.7 V, 25 C"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# Simulation logs
# ----------------------------------------------------------------------------
WINDOW = re.compile(r"^POWER window (\w+) cycles (\d+) to (\d+), (\d+) clk edges, ([\d.]+) to ([\d.]+) ns$")
SRAM = re.compile(r"^POWER sram (\d+) window (\d+) (\d+) run (\d+) (\d+) disabled (\d+)$")
FIGURE = re.compile(r"^FIGURE (sram_read_clocks|sram_write_clocks|sram_idle_clocks|sram_unclocked_enables) (\d+)$")


def read_log(path, workload, period_ns):
    """Window, per-SRAM counts and the bench's own totals of one run."""
    lines = read_text(path).splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if verdicts != ["BENCH PASS"]:
        raise InputError(f"{path}: bench verdict is {verdicts or 'missing'}, not one BENCH PASS")

    window = None
    srams = {}
    figures = {}
    for line in lines:
        if line.startswith("POWER window"):
            match = WINDOW.match(line)
            if not match or match.group(1) != workload:
                raise InputError(f"{path}: unparsed window line '{line}'")
            window = {"first_cycle": int(match.group(2)), "last_cycle": int(match.group(3)),
                      "cycles": int(match.group(4)),
                      "start_ns": float(match.group(5)), "stop_ns": float(match.group(6))}
        elif line.startswith("POWER sram"):
            match = SRAM.match(line)
            if not match:
                raise InputError(f"{path}: unparsed SRAM line '{line}'")
            index = int(match.group(1))
            if index in srams or not 0 <= index < SRAMS:
                raise InputError(f"{path}: SRAM {index} twice or out of range")
            srams[index] = dict(zip(("window_reads", "window_writes", "run_reads", "run_writes", "disabled"),
                                    (int(value) for value in match.groups()[1:])))
        elif line.startswith("FIGURE sram_"):
            match = FIGURE.match(line)
            if not match:
                raise InputError(f"{path}: unparsed figure line '{line}'")
            figures[match.group(1)] = int(match.group(2))

    if window is None:
        raise InputError(f"{path}: no window of {workload}")
    if window["cycles"] <= 0:
        raise InputError(f"{path}: window of {window['cycles']} cycles")
    cycle_ns = (window["stop_ns"] - window["start_ns"]) / window["cycles"]
    if abs(cycle_ns - period_ns) > PERIOD_TOLERANCE * period_ns:
        raise InputError(f"{path}: the window runs at {cycle_ns:.3f} ns a cycle, not the grade's {period_ns:.3f} ns")
    if sorted(srams) != list(range(SRAMS)):
        raise InputError(f"{path}: counts of {len(srams)} SRAMs, not {SRAMS}")
    missing = {"sram_read_clocks", "sram_write_clocks", "sram_idle_clocks"} - set(figures)
    if missing:
        raise InputError(f"{path}: no {', '.join(sorted(missing))} from the bench")
    return window, [srams[index] for index in range(SRAMS)], figures


def judge_enables(logs, workloads, period_ns):
    """Counts of every workload and the failures among them."""
    counts = {}
    failures = []
    for workload in workloads:
        window, srams, figures = read_log(os.path.join(logs, f"{workload}.log"), workload, period_ns)
        reads = sum(sram["run_reads"] for sram in srams)
        writes = sum(sram["run_writes"] for sram in srams)
        disabled = sum(sram["disabled"] for sram in srams)
        if reads != figures["sram_read_clocks"] or writes != figures["sram_write_clocks"]:
            failures.append(f"{workload}: per-SRAM counts {reads} reads and {writes} writes, bench totals "
                            f"{figures['sram_read_clocks']} and {figures['sram_write_clocks']}")
        if figures.get("sram_unclocked_enables", 0):
            failures.append(f"{workload}: SRAM enables without a clock edge: {figures['sram_unclocked_enables']} (bench)")
        if disabled or figures["sram_idle_clocks"]:
            failures.append(f"{workload}: SRAMs clocked with the enable low {disabled} times "
                            f"(bench: {figures['sram_idle_clocks']})")
        if workload == "idle" and (reads or writes):
            failures.append(f"idle: {reads} read and {writes} write enables over the run")
        counts[workload] = {
            "window": window,
            "sram_enables": [sram["window_reads"] + sram["window_writes"] for sram in srams],
            "sram_window_reads": [sram["window_reads"] for sram in srams],
            "sram_window_writes": [sram["window_writes"] for sram in srams],
            "sram_run_reads": [sram["run_reads"] for sram in srams],
            "sram_run_writes": [sram["run_writes"] for sram in srams],
            "bench_read_clocks": figures["sram_read_clocks"],
            "bench_write_clocks": figures["sram_write_clocks"],
        }
    return counts, failures


# ----------------------------------------------------------------------------
# Power reports
# ----------------------------------------------------------------------------
NUMBER = r"[-+]?\d+(?:\.\d+)?(?:e[-+]?\d+)?"
TOTAL = re.compile(rf"^Total\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\d.]+%$")
INSTANCE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+(\S+)$")
ANNOTATION = re.compile(r"^(saif|vcd|unannotated)\s+(\d+)$")
PARASITICS = re.compile(r"^Found (\d+) unannotated drivers\.$")
BARE_SHARE_MAX = 0.02


def read_power(path, design, corner):
    """Total in W and the lines of named instances of one report."""
    lines = read_text(path).splitlines()
    if not lines or lines[0] != f"design {design}":
        raise InputError(f"{path}: not a report of {design}")
    if len(lines) < 2 or lines[1] != f"corner {corner}":
        raise InputError(f"{path}: not a report at {corner}")
    totals = [TOTAL.match(line) for line in lines if line.startswith("Total")]
    if len(totals) != 1 or totals[0] is None:
        raise InputError(f"{path}: no single parsed Total line")
    total = [float(value) for value in totals[0].groups()]
    if abs(sum(total[:3]) - total[3]) > 1e-6 * max(total[3], 1e-12) + 1e-12:
        raise InputError(f"{path}: Total line does not add up")

    annotation = {}
    for line in lines:
        match = ANNOTATION.match(line)
        if match:
            annotation[match.group(1)] = int(match.group(2))
    if annotation.get("saif", 0) == 0:
        raise InputError(f"{path}: no pins annotated from the SAIF")

    # Unconnected outputs have no parasitics; a SPEF that misses the
    # netlist leaves far more drivers bare.
    bare = [PARASITICS.match(line) for line in lines if PARASITICS.match(line)]
    if len(bare) != 1:
        raise InputError(f"{path}: no count of drivers without parasitics")
    bare_drivers = int(bare[0].group(1))
    if bare_drivers > BARE_SHARE_MAX * annotation["saif"]:
        raise InputError(f"{path}: {bare_drivers} drivers without parasitics, over "
                         f"{100 * BARE_SHARE_MAX:.0f}% of the {annotation['saif']} annotated pins")

    instances = {}
    header = next((i for i, line in enumerate(lines) if re.match(r"^\s+Internal\s+Switching\s+Leakage\s+Total$", line)), None)
    if header is not None:
        for line in lines[header + 3:]:
            match = INSTANCE.match(line)
            if not match:
                raise InputError(f"{path}: unparsed instance line '{line}'")
            instances[match.group(5)] = [float(value) for value in match.groups()[:4]]
    return {"internal": total[0], "switching": total[1], "leakage": total[2], "total": total[3],
            "annotated_pins": annotation["saif"], "bare_drivers": bare_drivers, "instances": instances}


def macro_index(name, kind):
    match = re.search(rf"g_{kind}\[(\d+)\]", name.replace("\\", ""))
    return int(match.group(1)) if match else None


def workload_power(folder, workload, counts, full_counts, corner, sram_full_mw):
    """Record of one workload, in mW."""
    tiles = []
    tile_pins = 0
    tile_bare = 0
    for index in range(TILES):
        report = read_power(os.path.join(folder, workload, f"tile_{index}.rpt"), "xbar_tile", corner)
        tiles.append(report["total"] * 1e3)
        tile_pins += report["annotated_pins"]
        tile_bare += report["bare_drivers"]

    row = read_power(os.path.join(folder, workload, "row.rpt"), "xbar_row", corner)
    tile_lines = {}
    sram_lines = {}
    for name, values in row["instances"].items():
        for kind, found in (("tile", tile_lines), ("sram", sram_lines)):
            index = macro_index(name, kind)
            if index is not None:
                if index in found:
                    raise InputError(f"{workload}/row.rpt: two instances of {kind} {index}")
                found[index] = values
    if sorted(tile_lines) != list(range(TILES)) or sorted(sram_lines) != list(range(SRAMS)):
        raise InputError(f"{workload}/row.rpt: {len(tile_lines)} tile and {len(sram_lines)} SRAM lines, "
                         f"not {TILES} and {SRAMS}")

    # The row's cells keep the switching of the row nets that the tiles and
    # SRAMs drive; the macros' own internal and leakage figures are dropped.
    macros = list(tile_lines.values()) + list(sram_lines.values())
    macro_nets = sum(values[1] for values in macros)
    row_cells = row["total"] - sum(values[3] for values in macros) + macro_nets

    cycles = counts["window"]["cycles"]
    full_cycles = full_counts["window"]["cycles"]
    srams = []
    for index in range(SRAMS):
        full_rate = full_counts["sram_enables"][index] / full_cycles
        if full_rate <= 0:
            raise InputError(f"full: SRAM {index} has no enables, so no SRAM can be scaled")
        srams.append(sram_full_mw * (counts["sram_enables"][index] / cycles) / full_rate)

    std_cell = sum(tiles) + row_cells * 1e3
    annotation = {}
    for index in range(TILES):
        annotation[f"tile_{index}"] = read_json(os.path.join(folder, workload, f"tile_{index}_annotation.json"))
    annotation["row"] = read_json(os.path.join(folder, workload, "row_annotation.json"))

    return {
        "workload": workload,
        "tiles_mw": [round(value, 4) for value in tiles],
        "row_cells_mw": round(row_cells * 1e3, 4),
        "row_macro_nets_mw": round(macro_nets * 1e3, 4),
        "srams_mw": [round(value, 4) for value in srams],
        "std_cell_mw": round(std_cell, 4),
        "total_mw": round(std_cell + sum(srams), 4),
        "sram_enables": counts["sram_enables"],
        "cycles": cycles,
        "window_cycles": [counts["window"]["first_cycle"], counts["window"]["last_cycle"]],
        "window_ns": [counts["window"]["start_ns"], counts["window"]["stop_ns"]],
        "annotated_pins": {"tiles": tile_pins, "row": row["annotated_pins"]},
        "drivers_without_parasitics": {"tiles": tile_bare, "row": row["bare_drivers"]},
        "annotated_nets": {name: [value["annotated_nets"], value["driven_nets"]] for name, value in annotation.items()},
        "corner": CORNERS[corner],
    }


def read_json(path):
    try:
        value = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}")
    for key in ("annotated_nets", "driven_nets"):
        if not isinstance(value.get(key), int):
            raise InputError(f"{path}: no {key}")
    return value


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def step_enables(args):
    counts, failures = judge_enables(args.logs, args.workloads, args.period_ns)
    with open(args.out, "w") as handle:
        json.dump(counts, handle, indent=2)
        handle.write("\n")
    lines = []
    for workload, record in counts.items():
        window = record["window"]
        lines.append(f"{workload:8s} window cycles {window['first_cycle']} to {window['last_cycle']} "
                     f"({window['cycles']}), enables in window {sum(record['sram_enables'])}, "
                     f"run reads {sum(record['sram_run_reads'])} writes {sum(record['sram_run_writes'])}")
        lines.append(f"{'':8s} per SRAM {' '.join(str(value) for value in record['sram_enables'])}")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("sram enables: FAIL" if failures else "sram enables: PASS")
    return lines, bool(failures)


def step_power(args):
    counts, failures = judge_enables(args.logs, WORKLOADS, args.period_ns)
    records = {workload: workload_power(args.dir, workload, counts[workload], counts["full"], args.corner,
                                        args.sram_full_mw)
               for workload in WORKLOADS}
    for workload, record in records.items():
        record.update(period_ns=args.period_ns, sram_full_mw=args.sram_full_mw)
        with open(os.path.join(args.dir, f"power_{workload}.json"), "w") as handle:
            json.dump(record, handle, indent=2)
            handle.write("\n")

    full = records["full"]
    idle_share = records["idle"]["std_cell_mw"] / full["std_cell_mw"]
    partial_share = records["partial"]["total_mw"] / full["total_mw"]
    idle_enables = sum(records["idle"]["sram_enables"])

    lines = [f"corner {CORNERS[args.corner]}, clk period {args.period_ns:.3f} ns, SRAM {args.sram_full_mw:g} mW at full load",
             f"{'workload':8s} {'tiles':>9s} {'row':>8s} {'std cell':>9s} {'SRAMs':>8s} {'total':>9s}  cycles  (mW)"]
    for workload, record in records.items():
        lines.append(f"{workload:8s} {sum(record['tiles_mw']):9.3f} {record['row_cells_mw']:8.3f} "
                     f"{record['std_cell_mw']:9.3f} {sum(record['srams_mw']):8.3f} {record['total_mw']:9.3f}  "
                     f"{record['cycles']}")
    checks = [
        (idle_share <= IDLE_SHARE_MAX,
         f"idle std cell {records['idle']['std_cell_mw']:.3f} mW is {100 * idle_share:.2f}% of full std cell "
         f"{full['std_cell_mw']:.3f} mW (limit {100 * IDLE_SHARE_MAX:.0f}%)"),
        (partial_share <= PARTIAL_SHARE_MAX,
         f"partial total {records['partial']['total_mw']:.3f} mW is {100 * partial_share:.2f}% of full total "
         f"{full['total_mw']:.3f} mW (limit {100 * PARTIAL_SHARE_MAX:.0f}%)"),
        (idle_enables == 0, f"idle SRAM enables in the window: {idle_enables}"),
    ]
    # The design's aim, a step inside the limit, is judged beside it.
    if args.aim:
        checks.append((idle_share <= IDLE_SHARE_AIM,
                       f"idle std cell is {100 * idle_share:.2f}% of full std cell "
                       f"(aim {100 * IDLE_SHARE_AIM:.0f}%)"))
    for passed, text in checks:
        lines.append(f"{'PASS' if passed else 'FAIL'}: {text}")
    lines += [f"FAIL: {failure}" for failure in failures]
    failed = bool(failures) or not all(passed for passed, _ in checks)
    lines.append(f"power at {args.corner}: {'FAIL' if failed else 'PASS'}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    enables = steps.add_parser("enables")
    enables.add_argument("--logs", required=True, help="folder of <workload>.log")
    enables.add_argument("--workloads", nargs="+", default=list(WORKLOADS))
    enables.add_argument("--out", required=True)
    enables.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    power = steps.add_parser("power")
    power.add_argument("--logs", required=True, help="folder of <workload>.log")
    power.add_argument("--dir", required=True, help="folder of <workload>/ reports, gets the JSON files")
    power.add_argument("--corner", required=True, choices=sorted(CORNERS))
    power.add_argument("--summary", required=True)
    power.add_argument("--aim", action="store_true", help="also judge the idle share against the design's aim")
    power.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    power.add_argument("--sram-full-mw", type=float, required=True, help="an SRAM's power at full load")
    args = parser.parse_args()

    try:
        lines, failed = step_enables(args) if args.step == "enables" else step_power(args)
    except InputError as error:
        print(f"power_report: {error}", file=sys.stderr)
        print(f"{args.step}: FAIL (input)")
        return 2

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.step == "power":
        with open(args.summary, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
