#!/usr/bin/env python3
# ============================================================================
# row_sram_lef.py : SRAM abstract with its supply bars clear of the pins
# ============================================================================
"""Writes a run-time copy of the SRAM LEF whose M4 supply bars start and end
clear of the signal pins.

The kit's fakeregfile_128x64 draws its VDD and VSS bars on M4 from 48 nm
inside the pin edge, 24 nm from the pins, so that every wire end on a pin
in line with a bar breaks M4 end-of-line and wide-metal spacing. The copy
moves each bar's ends behind the M4 obstruction, and changes nothing else.
Exit 0 when the copy is written, 2 when the LEF is not as expected.
"""

import argparse
import re
import sys

SUPPLIES = ("VDD", "VSS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="the kit's SRAM LEF")
    parser.add_argument("--out", required=True, help="copy to write")
    parser.add_argument("--bar-start", type=float, default=0.120, help="new x of each bar's near end, um")
    parser.add_argument("--bar-end", type=float, default=8.240, help="new x of each bar's far end, um")
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"ERROR: {error}")
        return 2

    out, pin, moved = [], None, 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin in SUPPLIES and words[:1] == ["RECT"]:
            match = re.fullmatch(r"(\s*RECT )([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)( ;.*)", line)
            if not match or float(match.group(2)) >= args.bar_start or float(match.group(4)) <= args.bar_end:
                print(f"ERROR: {pin} shape is not a bar across the macro: {line.strip()}")
                return 2
            line = f"{match.group(1)}{args.bar_start:.3f} {match.group(3)} {args.bar_end:.3f} {match.group(5)}{match.group(6)}"
            moved += 1
        out.append(line)
    if not moved:
        print(f"ERROR: {args.lef} has no {' or '.join(SUPPLIES)} bars")
        return 2

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/row_sram_lef.py from {args.lef}: supply bars {args.bar_start:.3f} to "
                     f"{args.bar_end:.3f} um.\n")
        handle.write("\n".join(out) + "\n")
    print(f"sram lef: {moved} supply bars moved to {args.bar_start:.3f} .. {args.bar_end:.3f} um in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
