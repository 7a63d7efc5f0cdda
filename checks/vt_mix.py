#!/usr/bin/env python3
# ==============================================================================
# vt_mix.py : cells by threshold voltage in a DEF
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"(?P<base>\w+)_ASAP7_75t_(?P<flavour>R|L|SL)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT"))


class DefError(Exception):
    pass


def components(path):
    """(name, master) of every component of a DEF."""
    words = []
    for line in Path(path).read_text().splitlines():
        if not line.lstrip().startswith("#"):
            words.extend(line.split())
    try:
        start = words.index("COMPONENTS")
        end = words.index("END", start)
    except ValueError:
        raise DefError("no COMPONENTS section")
    if words[end + 1:end + 2] != ["COMPONENTS"] or words[start + 2] != ";" or not words[start + 1].isdigit():
        raise DefError("COMPONENTS section not understood")
    declared = int(words[start + 1])

    found = []
    position = start + 3
    while position < end:
        if words[position] != "-" or position + 2 >= end:
            raise DefError(f"component {len(found) + 1} not understood near {' '.join(words[position:position + 4])}")
        found.append((words[position + 1], words[position + 2]))
        try:
            position = words.index(";", position, end) + 1
        except ValueError:
            raise DefError(f"component {found[-1][0]} has no ';'")
    if len(found) != declared:
        raise DefError(f"{len(found)} components, {declared} declared")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, default=32.0, help="SLVT share of cells, percent")
    arguments = parser.parse_args()

    try:
        found = components(arguments.def_file)
    except (OSError, ValueError, DefError) as error:
        print(f"VT MIX FAIL: cannot read {arguments.def_file}: {error}")
        return 1

    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = 0
    macros = 0
    unknown = {}
    for name, master in found:
        cell = KIT_CELL.fullmatch(master)
        if master in arguments.macros:
            macros += 1
        elif cell and PHYSICAL.match(cell["base"]):
            physical += 1
        elif cell:
            counts[cell["flavour"]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1

    # Taps, fill and decap have no logic and the macros no Vt, so neither
    # enters the share, which is taken over logic cells alone.
    cells = sum(counts.values())
    print(f"{arguments.def_file}: {len(found)} components, {physical} taps and fill, {macros} macros")
    print(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for flavour, label in FLAVOURS:
        share = 100.0 * counts[flavour] / cells if cells else 0.0
        print(f"{label:<6} {counts[flavour]:>8} {share:>7.1f}%")
    print(f"{'total':<6} {cells:>8}")

    failures = []
    if unknown:
        failures.append("masters of no known flavour: " +
                        ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())))
    if cells == 0:
        failures.append("no logic cells")
    else:
        slvt = 100.0 * counts["SL"] / cells
        if slvt > arguments.limit:
            failures.append(f"SLVT on {slvt:.1f}% of cells, above {arguments.limit:g}%")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("VT MIX FAIL")
        return 1
    print(f"VT MIX PASS: SLVT within {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
