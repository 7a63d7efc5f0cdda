#!/usr/bin/env python3
# ==============================================================================
# pin_edit.py : bad copies of a DEF with signal pins moved
# ==============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--swap", nargs=2, metavar=("PIN", "PIN"), help="exchange the places of two pins")
action.add_argument("--move", nargs=3, metavar=("PIN", "X", "Y"), help="place a pin at X Y, um")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"pin_edit: {arguments.def_file}: {message}")


try:
    lines = open(arguments.def_file).read().split("\n")
except OSError as error:
    fail(error.strerror.lower())

# ------------------------------------------------------------------------------
# Place line of each pin
# ------------------------------------------------------------------------------
units = None
place_line = {}
inside = False
name = None
for index, line in enumerate(lines):
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        units = int(words[3])
    elif words[:1] == ["PINS"]:
        inside = True
    elif words[:2] == ["END", "PINS"]:
        break
    elif inside and words[:1] == ["-"]:
        name = words[1].replace("\\", "")
    elif inside and name and re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", line):
        place_line[name] = index
if units is None or not place_line:
    fail("no UNITS or no placed pins")

place = re.compile(r"(\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)")


def located(pin):
    if pin not in place_line:
        fail(f"no placed pin {pin}")
    return place_line[pin]


# ------------------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------------------
if arguments.swap:
    first, second = (located(pin) for pin in arguments.swap)
    first_place = place.search(lines[first]).group(2, 3)
    second_place = place.search(lines[second]).group(2, 3)
    lines[first] = place.sub(lambda found: f"{found.group(1)}( {second_place[0]} {second_place[1]} )", lines[first])
    lines[second] = place.sub(lambda found: f"{found.group(1)}( {first_place[0]} {first_place[1]} )", lines[second])
    print(f"pin_edit: {arguments.swap[0]} and {arguments.swap[1]} swapped")
else:
    pin, x, y = arguments.move
    index = located(pin)
    x, y = (int(round(float(value) * units)) for value in (x, y))
    lines[index] = place.sub(lambda found: f"{found.group(1)}( {x} {y} )", lines[index])
    print(f"pin_edit: {pin} placed at {x} {y}")

with open(arguments.output, "w") as file:
    file.write("\n".join(lines))
