#!/usr/bin/env python3
# ==============================================================================
# draw_outline.py : draws an earlier outline over a layout picture
# ==============================================================================
import argparse
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("picture", help="PNG of exactly the area given")
parser.add_argument("output")
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--outline", nargs="+", type=float, required=True, help="corners x y of a polygon, um")
parser.add_argument("--width", type=int, default=720)
arguments = parser.parse_args()

if len(arguments.outline) < 6 or len(arguments.outline) % 2:
    sys.exit("draw_outline: the outline needs three or more corners, each an x and a y")

size = subprocess.run(["identify", "-format", "%w %h", arguments.picture],
                      capture_output=True, text=True, check=True).stdout.split()
pixels_x, pixels_y = int(size[0]), int(size[1])
x0, y0, x1, y1 = arguments.area
corners = list(zip(arguments.outline[0::2], arguments.outline[1::2]))
points = " ".join(f"{(x - x0) / (x1 - x0) * (pixels_x - 1):.1f},{(y1 - y) / (y1 - y0) * (pixels_y - 1):.1f}"
                  for x, y in corners)

# A dashed yellow line over a black one, so that it shows on any layer
command = ["convert", arguments.picture, "-fill", "none",
           "-stroke", "black", "-strokewidth", "6", "-draw", f"polygon {points}",
           "-stroke", "yellow", "-strokewidth", "3", "-draw", f"stroke-dasharray 12 8 polygon {points}",
           "-resize", f"{arguments.width}x", "-colors", "64", arguments.output]
subprocess.run(command, check=True)
print(f"drew an outline of {len(corners)} corners over {arguments.output}")
