#!/usr/bin/env python3
# ==============================================================================
# design_files.py : RTL file list of design.json, one a line
# ==============================================================================
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--swap", action="append", default=[], metavar="OLD=NEW",
                    help="read NEW in place of OLD")
arguments = parser.parse_args()

files = json.loads(Path(arguments.design).read_text())["files"]
for swap in arguments.swap:
    old, new = swap.split("=", 1)
    if old not in files:
        sys.exit(f"design_files: {old} is not a design file")
    files[files.index(old)] = new
for name in files:
    if not Path(name).is_file():
        sys.exit(f"design_files: {name} is missing")
    print(name)
