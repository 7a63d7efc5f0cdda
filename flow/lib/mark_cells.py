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
arguments = parser.parse_args()

# Size of the picture
size = subprocess.run(["identify", "-format", "%w %h", arguments.picture],
                      capture_output=True, text=True, check=True).stdout.split()
pixels_x, pixels_y = int(size[0]), int(size[1])
x0, y0, x1, y1 = arguments.area

# Inserted cells from the report: instance, change, cell, x, y
places = []
with open(arguments.changes) as report:
    for line in report:
        fields = line.split()
        if len(fields) == 5 and fields[1] == "inserted":
            places.append((float(fields[3]), float(fields[4])))
if not places:
    sys.exit(f"mark_cells: no inserted cell in {arguments.changes}")

# A ring on each cell, white over black so that it shows on any layer
draws = []
for x, y in places:
    column = (x - x0) / (x1 - x0) * pixels_x
    row = (y1 - y) / (y1 - y0) * pixels_y
    draws.append(f"circle {column:.1f},{row:.1f} {column + 7:.1f},{row:.1f}")
command = ["convert", arguments.picture, "-fill", "none",
           "-stroke", "black", "-strokewidth", "5", *sum((["-draw", d] for d in draws), []),
           "-stroke", "white", "-strokewidth", "2", *sum((["-draw", d] for d in draws), []),
           "-resize", f"{arguments.width}x", "-colors", "64", arguments.output]
subprocess.run(command, check=True)
print(f"marked {len(places)} inserted cells in {arguments.output}")
