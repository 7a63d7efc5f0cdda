#!/usr/bin/env python3
# ==============================================================================
# mark_cells.py : marks an ECO's inserted cells on a layout picture
# ==============================================================================
import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("picture", help="PNG of exactly the area given")
parser.add_argument("changes", help="change report of the ECO stage")
parser.add_argument("output")
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--change", default="inserted", help="kind of change to mark, as the report names it")
parser.add_argument("--wires", help="added wire segments, layer and x0 y0 x1 y1 in um a line")
parser.add_argument("--radius", type=float, default=7.0, help="ring radius in pixels")
arguments = parser.parse_args()

# Size of the picture
size = subprocess.run(["identify", "-format", "%w %h", arguments.picture],
                      capture_output=True, text=True, check=True).stdout.split()
pixels_x, pixels_y = int(size[0]), int(size[1])
x0, y0, x1, y1 = arguments.area

# Changed cells from the report: instance, change, cell, x, y
places = []
with open(arguments.changes) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 5 and fields[1] == arguments.change:
            places.append((float(fields[3]), float(fields[4])))
if not places:
    sys.exit(f"mark_cells: no {arguments.change} cell in {arguments.changes}")

def pixel(x, y):
    return (x - x0) / (x1 - x0) * pixels_x, (y1 - y) / (y1 - y0) * pixels_y


# A ring on each cell, white over black so that it shows on any layer
draws = []
for x, y in places:
    column, row = pixel(x, y)
    draws.append(f"circle {column:.1f},{row:.1f} {column + arguments.radius:.1f},{row:.1f}")

# New wires in yellow over black
lines = []
if arguments.wires:
    with open(arguments.wires) as wires:
        for line in wires:
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"mark_cells: unread wire line: {line.strip()}")
            start = pixel(float(fields[1]), float(fields[2]))
            end = pixel(float(fields[3]), float(fields[4]))
            lines.append(f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}")
    if not lines:
        sys.exit(f"mark_cells: no wire in {arguments.wires}")
command = ["convert", arguments.picture, "-fill", "none",
           "-stroke", "black", "-strokewidth", "4", *sum((["-draw", d] for d in lines), []),
           "-stroke", "yellow", "-strokewidth", "2", *sum((["-draw", d] for d in lines), []),
           "-stroke", "black", "-strokewidth", "5", *sum((["-draw", d] for d in draws), []),
           "-stroke", "white", "-strokewidth", "2", *sum((["-draw", d] for d in draws), []),
           "-resize", f"{arguments.width}x", "-colors", "64", arguments.output]
subprocess.run(command, check=True)
print(f"marked {len(places)} {arguments.change} cells and {len(lines)} wires in {arguments.output}")
