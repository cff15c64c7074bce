#!/usr/bin/env python3
# ============================================================================
# power_case.py : writes the bad case of the power checks
# ============================================================================
"""Writes tests/cases/power_bad: simulation logs and power reports of the
three workloads in the formats that power_report.py reads. The idle run
enables SRAM 5 five times and clocks SRAM 9 once with its enable low, and
the idle standard cells take about 22% of the full-load standard cells. Partial
load stays inside its limit, so that only the idle faults fail.
"""

import argparse
import json
import os

SRAMS = 16
TILES = 8

# Per workload: tile mW each, row cells' own mW, SRAM window reads and
# writes, SRAMs in use
CASE = {
    "full":    {"tile": 10.0, "row_own": 12.8, "reads": 1000, "writes": 1500, "used": range(16)},
    "partial": {"tile": 4.0,  "row_own": 4.8,  "reads": 1000, "writes": 1500, "used": (1, 6, 11, 12)},
    "idle":    {"tile": 2.5,  "row_own": 0.0,  "reads": 0,    "writes": 0,    "used": ()},
}
CYCLES = {"full": 3000, "partial": 2000, "idle": 1000}
WINDOW_START = 500


def power_table(rows):
    lines = ["Group                    Internal    Switching      Leakage        Total",
             "                            Power        Power        Power        Power (Watts)",
             "------------------------------------------------------------------------"]
    lines += rows
    return lines


def report(design, total_w, saif, instances=()):
    internal, switching = 0.6 * total_w, 0.39 * total_w
    leakage = total_w - internal - switching
    lines = [f"design {design}", f"saif {saif}", "Found 22 unannotated drivers.",
             "Found 0 partially unannotated drivers.", "saif        35820", "unannotated 107344"]
    lines += power_table([
        f"Total                {internal:.6e} {switching:.6e} {leakage:.6e} {total_w:.6e} 100.0%",
        "                            60.0%        39.0%         1.0%",
    ])
    if instances:
        lines += ["     Internal    Switching      Leakage        Total",
                  "        Power        Power        Power        Power (Watts)",
                  "----------------------------------------------------"]
        for name, (inside, nets) in instances:
            lines.append(f" {inside:.6e} {nets:.6e} {0.0:.6e} {inside + nets:.6e} {name}")
    return "\n".join(lines) + "\n"


def log(workload, srams, disabled_edges, period_ns):
    cycles = CYCLES[workload]
    start_ns = WINDOW_START * period_ns
    lines = [f"note: run {workload}, seed 1, clk period {period_ns:.3f} ns",
             f"POWER window {workload} cycles {WINDOW_START} to {WINDOW_START + cycles}, {cycles} clk edges, "
             f"{start_ns:.3f} to {start_ns + period_ns * cycles:.3f} ns"]
    reads = sum(sram[0] for sram in srams)
    writes = sum(sram[1] for sram in srams)
    lines += [f"FIGURE sram_read_clocks {reads}", f"FIGURE sram_write_clocks {writes}",
              "FIGURE sram_idle_clocks 0", "BENCH PASS"]
    for index, (read, write) in enumerate(srams):
        lines.append(f"POWER sram {index} window {read} {write} run {read} {write} "
                     f"disabled {disabled_edges.get(index, 0)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases/power_bad")
    parser.add_argument("--period-ns", type=float, default=1.111, help="clk period of the runs (900 MHz grade)")
    args = parser.parse_args()

    os.makedirs(os.path.join(args.out, "sim"), exist_ok=True)
    for workload, case in CASE.items():
        folder = os.path.join(args.out, workload)
        os.makedirs(folder, exist_ok=True)
        srams = [(case["reads"], case["writes"]) if index in case["used"] else (0, 0) for index in range(SRAMS)]
        disabled = {}
        if workload == "idle":
            srams[5] = (3, 2)
            disabled[9] = 1
        with open(os.path.join(args.out, "sim", f"{workload}.log"), "w") as handle:
            handle.write(log(workload, srams, disabled, args.period_ns))

        for index in range(TILES):
            with open(os.path.join(folder, f"tile_{index}.rpt"), "w") as handle:
                handle.write(report("xbar_tile", case["tile"] * 1e-3, f"{workload}/tile_{index}.saif"))
            with open(os.path.join(folder, f"tile_{index}_annotation.json"), "w") as handle:
                json.dump({"annotated_nets": 33836, "driven_nets": 33836}, handle)
                handle.write("\n")

        # Tiles drive 0.5 mW of row nets each and the SRAMs 0.2 mW each at
        # full load, scaled with the tiles' power elsewhere.
        scale = case["tile"] / CASE["full"]["tile"]
        instances = [(f"g_tile[{index}].u_tile", (0.0, 0.5e-3 * scale)) for index in range(TILES)]
        instances += [(f"g_sram[{index}].u_desc_sram.u_macro", (1.0e-3 * scale, 0.2e-3 * scale))
                      for index in range(SRAMS)]
        total = case["row_own"] * 1e-3 + sum(inside + nets for _, (inside, nets) in instances)
        with open(os.path.join(folder, "row.rpt"), "w") as handle:
            handle.write(report("xbar_row", total, f"{workload}/row.saif", instances))
        with open(os.path.join(folder, "row_annotation.json"), "w") as handle:
            json.dump({"annotated_nets": 25000, "driven_nets": 25000}, handle)
            handle.write("\n")

    with open(os.path.join(os.path.dirname(args.out.rstrip("/")), "power_bad_cut.rpt"), "w") as handle:
        text = report("xbar_tile", CASE["partial"]["tile"] * 1e-3, "partial/tile_3.saif")
        handle.write("\n".join(text.splitlines()[:9]) + "\n")
    print(f"power_case: wrote {args.out}")


if __name__ == "__main__":
    main()
