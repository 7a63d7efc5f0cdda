#!/usr/bin/env python3
# ==============================================================================
# abstract_l.py : L-shaped obstructions for the zconv abstract
# ==============================================================================
import argparse
import os
import re
import sys

# The same L on OVERLAP gives a top's placer the outline. The kit's technology
# LEF has no OVERLAP layer, so a top must define one, or the shape is dropped
# with a warning when the LEF is read.
OUTLINE_LAYER = "OVERLAP"


def fail(message):
    print(f"ABSTRACT FAIL: {message}")
    sys.exit(1)


def number(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--box", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("LEFT", "BOTTOM"))
arguments = parser.parse_args()

try:
    lines = open(arguments.lef).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.lef}: {error}")

# ------------------------------------------------------------------------------
# Outline on the database grid
# ------------------------------------------------------------------------------
units = 1000
for line in lines:
    found = re.match(r"\s*DATABASE\s+MICRONS\s+(\d+)\s*;", line)
    if found:
        units = int(found.group(1))


def snap(value):
    return round(value * units) / units


width, height = map(snap, arguments.box)
left, bottom = map(snap, arguments.notch)
if not (0 < left < width and 0 < bottom < height):
    fail(f"notch corner {left} {bottom} is not inside the box {width} x {height}")

lower_leg = (0.0, 0.0, width, bottom)
upper_arm = (0.0, bottom, left, height)

# ------------------------------------------------------------------------------
# OBS section of the one macro
# ------------------------------------------------------------------------------
macros = [index for index, line in enumerate(lines) if re.match(r"MACRO\s+\S+\s*$", line.strip())]
if len(macros) != 1:
    fail(f"{len(macros)} macros in {arguments.lef}, one expected")
macro = lines[macros[0]].split()[1]

start = end = None
for index in range(macros[0] + 1, len(lines)):
    words = lines[index].split()
    if words == ["END", macro]:
        break
    if words == ["OBS"]:
        start = index
    elif start is not None and end is None and words == ["END"]:
        end = index
if start is None or end is None:
    fail(f"macro {macro} has no complete OBS section")

layers = []
for line in lines[start + 1:end]:
    words = line.split()
    if words[:1] == ["LAYER"] and words[1] not in layers and words[1] != OUTLINE_LAYER:
        layers.append(words[1])
if not layers:
    fail(f"the OBS section of {macro} names no layer")

# ------------------------------------------------------------------------------
# Rewrite
# ------------------------------------------------------------------------------
# The router's abstract either covers the whole box on every layer or copies
# the block's keep-out obstructions over the notch, so neither leaves the notch
# free. The OBS section is rewritten as the L on every layer that it names.
obstructions = ["  OBS"]
for layer in layers + [OUTLINE_LAYER]:
    obstructions.append(f"    LAYER {layer} ;")
    for rectangle in (lower_leg, upper_arm):
        obstructions.append("     RECT  " + " ".join(number(value) for value in rectangle) + " ;")
obstructions.append("  END")

temporary = arguments.lef + ".new"
with open(temporary, "w") as file:
    file.write("\n".join(lines[:start] + obstructions + lines[end + 1:]) + "\n")
os.replace(temporary, arguments.lef)
print(f"abstract {macro}: the L on {len(layers)} layers and {OUTLINE_LAYER}, "
      f"notch from {number(left)} {number(bottom)} left free")
