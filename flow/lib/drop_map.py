#!/usr/bin/env python3
# ==============================================================================
# drop_map.py : worst static drop per tile, table and picture
# ==============================================================================
import argparse
import csv
import os
import re
import subprocess
import sys

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="folder with VDD.voltage.csv and VSS.voltage.csv")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("LEFT", "BOTTOM"))
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
parser.add_argument("--tile", type=float, default=20.0)
parser.add_argument("--table", required=True)
parser.add_argument("--picture", required=True)
args = parser.parse_args()


def fail(message):
    print(f"DROP MAP FAIL: {message}")
    sys.exit(1)


# die box and macros from the DEF header and components
units = None
die = None
macros = []
masters = {}
component = re.compile(r"^\s*-\s+(\S+)\s+(fakeram\S*|fakeregfile\S*)\s.*\+\s*(?:FIXED|FIRM|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
try:
    with open(args.def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            else:
                match = component.match(line)
                if match:
                    macros.append(match.groups())
except OSError as error:
    fail(str(error))
if units is None or die is None or not macros:
    fail(f"no units, die area or macros in {args.def_file}")

# macro sizes from the kit's LEF, by master
platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
for master in {macro[1] for macro in macros}:
    try:
        text = open(os.path.join(platform, "lef", master + ".lef")).read()
    except OSError as error:
        fail(str(error))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"no SIZE in the LEF of {master}")
    masters[master] = (float(size.group(1)), float(size.group(2)))

boxes = []
for name, master, x, y, orient in macros:
    width, height = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    boxes.append((name, float(x) / units, float(y) / units, width, height))
die_width = (die[2] - die[0]) / units
die_height = (die[3] - die[1]) / units

# ------------------------------------------------------------------------------
# Worst node per tile
# ------------------------------------------------------------------------------
limit_volts = args.supply * args.limit / 100
rails = {}
for net in ("VDD", "VSS"):
    path = os.path.join(args.ir, f"{net}.voltage.csv")
    tiles = {}
    try:
        with open(path) as file:
            reader = csv.reader(file)
            header = next(reader)
            if header[3:6] != ["X location", "Y location", "Voltage"]:
                fail(f"unexpected columns in {path}: {header}")
            for row in reader:
                if len(row) != 6:
                    fail(f"unparsed line in {path}: {row}")
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
                drop = args.supply - volts if net == "VDD" else volts
                key = (int(x // args.tile), int(y // args.tile))
                if key not in tiles or drop > tiles[key][0]:
                    tiles[key] = (drop, row[0], x, y)
    except (OSError, StopIteration, ValueError) as error:
        fail(f"{path}: {error}")
    if not tiles:
        fail(f"no nodes in {path}")
    rails[net] = tiles

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
columns = int(die_width // args.tile) + 1
rows = int(die_height // args.tile) + 1
with open(args.table, "w") as table:
    table.write(f"worst static drop per {args.tile:g} um tile (mV), limit {limit_volts * 1000:.1f} mV\n")
    for net, tiles in rails.items():
        drop, instance, x, y = max(tiles.values())
        table.write(f"\n{net}  worst {drop * 1000:.1f} mV ({100 * drop / args.supply:.2f}%) "
                    f"at {instance} ({x:.1f}, {y:.1f})\n")
        table.write("   y \\ x " + "".join(f"{column * args.tile:6.0f}" for column in range(columns)) + "\n")
        for row in reversed(range(rows)):
            cells = "".join(f"{tiles[(column, row)][0] * 1000:6.1f}" if (column, row) in tiles else "     ."
                            for column in range(columns))
            table.write(f"{row * args.tile:8.0f} {cells}\n")
print(open(args.table).read(), end="")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# Tiles go from green at no drop to red at the limit, and magenta above it.
scale = 2.0
gap = 24.0
panel = die_width * scale


def colour(drop):
    if drop > limit_volts:
        return "#d000d0"
    share = max(0.0, min(1.0, drop / limit_volts))
    return f"#{int(255 * min(1, 2 * share)):02x}{int(255 * min(1, 2 - 2 * share)):02x}40"


def flip(y):
    return (die_height - y) * scale + gap


# The picture is drawn with filled rectangles only, since the converter's
# own renderer drops strokes.
def line(x1, y1, x2, y2, fill="black", weight=2.0):
    left, right = min(x1, x2), max(x1, x2)
    top, bottom = min(y1, y2), max(y1, y2)
    return (f'<rect x="{left - weight / 2:.1f}" y="{top - weight / 2:.1f}" width="{right - left + weight:.1f}" '
            f'height="{bottom - top + weight:.1f}" fill="{fill}"/>')


notch_left, notch_bottom = args.notch
shapes = []
for index, (net, tiles) in enumerate(rails.items()):
    left = index * (panel + gap) + gap / 2
    for (column, row), (drop, _, _, _) in tiles.items():
        x = column * args.tile
        y = row * args.tile
        width = min(args.tile, die_width - x)
        height = min(args.tile, die_height - y)
        shapes.append(f'<rect x="{left + x * scale:.1f}" y="{flip(y + height):.1f}" width="{width * scale:.1f}" '
                      f'height="{height * scale:.1f}" fill="{colour(drop)}"/>')
    shapes.append(f'<rect x="{left + notch_left * scale:.1f}" y="{flip(die_height):.1f}" '
                  f'width="{(die_width - notch_left) * scale + 1:.1f}" height="{(die_height - notch_bottom) * scale:.1f}" '
                  f'fill="white"/>')
    outline = [(0, 0), (die_width, 0), (die_width, notch_bottom), (notch_left, notch_bottom),
               (notch_left, die_height), (0, die_height), (0, 0)]
    for (x1, y1), (x2, y2) in zip(outline, outline[1:]):
        shapes.append(line(left + x1 * scale, flip(y1), left + x2 * scale, flip(y2)))
    for _, x, y, width, height in boxes:
        corners = [(x, y), (x + width, y), (x + width, y + height), (x, y + height), (x, y)]
        for (x1, y1), (x2, y2) in zip(corners, corners[1:]):
            shapes.append(line(left + x1 * scale, flip(y1), left + x2 * scale, flip(y2), "#202080", 1.5))
    drop, _, x, y = max(tiles.values())
    shapes.append(line(left + x * scale, flip(y), left + x * scale, flip(y), "black", 7.0))
    shapes.append(f'<text x="{left:.1f}" y="{gap - 6:.1f}" font-family="DejaVu Sans" font-size="14">'
                  f'{net}: worst {drop * 1000:.1f} mV ({100 * drop / args.supply:.2f}%)</text>')
width = 2 * (panel + gap)
height = die_height * scale + 2 * gap
svg = args.picture.rsplit(".", 1)[0] + ".svg"
with open(svg, "w") as file:
    file.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">'
               f'<rect width="100%" height="100%" fill="white"/>{"".join(shapes)}</svg>\n')
if subprocess.run(["convert", svg, "+dither", "-colors", "32", args.picture]).returncode != 0:
    fail(f"no picture from {svg}")
print(f"drop map: {args.picture}")
