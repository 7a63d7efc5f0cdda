#!/usr/bin/env python3
# ==============================================================================
# route_diff.py : signal wiring compared between two DEF files
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict


def read_nets(path):
    text = open(path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"route_diff: {path} has no NETS section")
    nets = {}
    for match in re.finditer(r"\n    - (\S+)(.*?);(?=\n)", text[start:end], re.S):
        nets[match.group(1).replace("\\", "")] = match.group(2)
    return nets


# A via's cut and the pads that it draws on the metals below and above
def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    if not match:
        raise ValueError(f"via {name} names no layers")
    return [f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"]


# Shapes of a net's wiring as (layer, item) pairs, segments and vias alike
def shapes(body):
    result = set()
    if "+ ROUTED" not in body:
        return result
    routing = body[body.index("+ ROUTED") + len("+ ROUTED"):]
    tail = re.search(r"\s\+ [A-Z]", routing)
    if tail:
        routing = routing[:tail.start()]
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        patch = False
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("() ").split()
                if patch:
                    result.add((layer, ("patch", point, tuple(values))))
                    patch = False
                    continue
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    result.add((layer, ("wire", min(point, (x, y)), max(point, (x, y)))))
                point = (x, y)
            elif token.startswith("VIA"):
                for via_layer in via_layers(token):
                    result.add((via_layer, ("via", token, point)))
            elif token == "RECT":
                patch = True
            elif re.match(r"^M\d$", token):
                layer = token
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="file with one net name a line that the change may reroute")
    parser.add_argument("--segments", help="file for the added wire segments, in um")
    parser.add_argument("--dbu", type=int, default=1000, help="database units a micron")
    arguments = parser.parse_args()

    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    touched = set()
    if arguments.touched:
        touched = {line.strip() for line in open(arguments.touched) if line.strip()}

    layers = defaultdict(lambda: [0, 0])
    changed = []
    added = []
    for name in sorted(set(before) | set(after)):
        old = shapes(before.get(name, ""))
        new = shapes(after.get(name, ""))
        if old == new:
            continue
        changed.append(name)
        for layer, _ in old - new:
            layers[layer][0] += 1
        for layer, item in new - old:
            layers[layer][1] += 1
            if item[0] == "wire":
                added.append((layer, *item[1], *item[2]))

    print(f"nets with changed wiring: {len(changed)}")
    for name in changed:
        state = "new" if name not in before else "gone" if name not in after else "changed"
        mark = "" if name in touched or not arguments.touched else "  NOT TOUCHED"
        print(f"  {name:40s} {state}{mark}")
    print("layers with changed wiring (shapes removed, added):")
    for layer in sorted(layers, key=lambda name: (name[0], int(name[1:]))):
        print(f"  {layer:4s} {layers[layer][0]:6d} {layers[layer][1]:6d}")
    if arguments.segments:
        with open(arguments.segments, "w") as segments:
            for layer, *values in added:
                segments.write(layer + " " + " ".join(f"{value / arguments.dbu:.3f}" for value in values) + "\n")
    strays = [name for name in changed if arguments.touched and name not in touched]
    if strays:
        print(f"route_diff: {len(strays)} nets rerouted that the change did not touch")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
