#!/usr/bin/env python3
# ============================================================================
# ir_flat_def.py : row and tile supply grids merged into one DEF
# ============================================================================
"""Writes a DEF of the routed row in which each tile instance is replaced by
the tile's own cells and supply wiring, moved to its place, for a drop
analysis of the whole row at once. Signal nets are left out.

Exit 0 when the DEF is written, 2 when an input cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError  # noqa: E402

TILE = "xbar_tile"
TILE_NAME = re.compile(r"^g_tile\\?\[(\d+)\\?\]\.u_tile$")
UNPOWERED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUPPLIES = ("VDD", "VSS")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)((?:\s+-?\d+)?)\s*\)")
HEADER = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


def sections(path):
    """Header lines and the statements of each section, ';' ended."""
    header, found = [], {}
    name, statement = None, []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] in HEADER:
                    header.append(line.rstrip("\n"))
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES",
                                  "BLOCKAGES"):
                    name = words[0]
                    found[name] = []
                continue
            if words[:2] == ["END", name]:
                if statement:
                    raise InputError(f"{path}: section {name} ends inside a statement")
                name = None
                continue
            if name in ("NETS", "NONDEFAULTRULES", "BLOCKAGES"):
                continue
            statement.append(line.rstrip("\n"))
            if line.rstrip().endswith(";"):
                found[name].append(statement)
                statement = []
    if name is not None:
        raise InputError(f"{path}: section {name} has no END")
    for needed in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if needed not in found:
            raise InputError(f"{path} has no {needed} section")
    return header, found


def moved(text, dx, dy):
    def shift(match):
        x, y, extension = match.groups()
        x = x if x == "*" else str(int(x) + dx)
        y = y if y == "*" else str(int(y) + dy)
        return f"( {x} {y}{extension} )"
    return POINT.sub(shift, text)


def supply_wiring(statements, path):
    """Wiring lines of each supply net, from its first ROUTED on."""
    wiring = {}
    for statement in statements:
        words = statement[0].split()
        if len(words) < 2 or words[0] != "-" or words[1] not in SUPPLIES:
            continue
        text = "\n".join(statement)
        at = text.find("+ ROUTED")
        if at < 0:
            raise InputError(f"{path}: {words[1]} has no routed wiring")
        wiring[words[1]] = text[at:].rstrip().rstrip(";").rstrip()
    missing = [net for net in SUPPLIES if net not in wiring]
    if missing:
        raise InputError(f"{path} has no wiring of {', '.join(missing)}")
    return wiring


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--row-def", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        header, row = sections(args.row_def)
        _, tile = sections(args.tile_def)

        via_names = {}
        for statement in tile["VIAS"]:
            name = statement[0].split()[1]
            via_names[name] = f"tile_{name}"
        rename = re.compile(r"(?<=\) )(" + "|".join(re.escape(name) for name in via_names) + r")\b") \
            if via_names else None
        tile_wiring = supply_wiring(tile["SPECIALNETS"], args.tile_def)
        if rename:
            tile_wiring = {net: rename.sub(lambda m: via_names[m.group(1)], text) for net, text in tile_wiring.items()}

        tile_cells = []
        for statement in tile["COMPONENTS"]:
            words = " ".join(statement).split()
            if not UNPOWERED.match(words[2]):
                tile_cells.append(" ".join(statement))

        places = {}
        components = []
        for statement in row["COMPONENTS"]:
            text = " ".join(statement)
            words = text.split()
            if words[2] != TILE:
                components.append(text)
                continue
            match = TILE_NAME.match(words[1])
            if not match:
                raise InputError(f"tile instance {words[1]} does not follow {TILE_NAME.pattern}")
            at = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
            if words[at + 5].rstrip(";") != "N":
                raise InputError(f"tile {words[1]} stands in {words[at + 5]}, not N")
            places[int(match.group(1))] = (int(words[at + 2]), int(words[at + 3]))
        if sorted(places) != list(range(8)):
            raise InputError(f"the row places tiles {sorted(places)}")

        for k, (dx, dy) in sorted(places.items()):
            for text in tile_cells:
                words = text.split(None, 2)
                components.append(moved(f"- tile{k}_{words[1].lstrip(chr(92))} {words[2]}", dx, dy))

        row_wiring = supply_wiring(row["SPECIALNETS"], args.row_def)
        with open(args.out, "w") as handle:
            handle.write("\n".join("DESIGN xbar_row_flat ;" if line.startswith("DESIGN") else line
                                    for line in header) + "\n")
            vias = [statement for statement in row["VIAS"]] + \
                [[statement[0].replace(statement[0].split()[1], via_names[statement[0].split()[1]], 1)]
                 + statement[1:] for statement in tile["VIAS"]]
            handle.write(f"VIAS {len(vias)} ;\n" + "\n".join("\n".join(s) for s in vias) + "\nEND VIAS\n")
            handle.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
            pins = [s for s in row.get("PINS", []) if s[0].split()[1] in SUPPLIES]
            handle.write(f"PINS {len(pins)} ;\n" + "\n".join("\n".join(s) for s in pins) + "\nEND PINS\n")
            handle.write(f"SPECIALNETS {len(SUPPLIES)} ;\n")
            for net in SUPPLIES:
                use = "POWER" if net == "VDD" else "GROUND"
                pin = f" ( PIN {net} )" if pins else ""
                handle.write(f"    - {net}{pin} ( * {net} ) + USE {use}\n      {row_wiring[net]}\n")
                for k, (dx, dy) in sorted(places.items()):
                    handle.write("      " + moved(tile_wiring[net].replace("+ ROUTED", "NEW", 1), dx, dy) + "\n")
                handle.write("    ;\n")
            handle.write("END SPECIALNETS\nEND DESIGN\n")
    except (OSError, InputError, ValueError, IndexError, StopIteration) as error:
        print(f"ERROR: cannot merge the grids: {error}")
        return 2
    print(f"ir_flat_def: {len(components)} components, {len(places)} tiles of {len(tile_cells)} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
