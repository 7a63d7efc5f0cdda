#!/usr/bin/env python3
# ==============================================================================
# hold_buffers.py : hold buffers and scan links of a routed layout
# ==============================================================================
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--prefix", default="hold")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {args.def_file}: {message}")
    sys.exit(1)


try:
    text = open(args.def_file).read()
except OSError as error:
    fail(error.strerror.lower())

components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
if not components or not nets:
    fail("no COMPONENTS or NETS section")

masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
buffers = {name for name in masters if re.fullmatch(rf"{re.escape(args.prefix)}\d+", name)}
flops = {name for name, master in masters.items() if master.startswith("SDFH")}
if not buffers:
    fail(f"no cell named {args.prefix}<n>")
if not flops:
    fail("no scan flop")

# Connections
OUTPUTS = {"Y", "QN", "GCLK"}
net_of = {}
driver_of = {}
sinks_of = collections.defaultdict(list)
for body in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
    name = body.split(None, 1)[0]
    head = body.split("+", 1)[0].split(";", 1)[0]
    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        net_of[inst, pin] = name
        if inst == "PIN" or pin not in OUTPUTS:
            sinks_of[name].append((inst, pin))
        else:
            driver_of[name] = inst


def pin_kind(inst, pin):
    master = masters.get(inst, "")
    if inst == "PIN":
        return "port"
    if inst in flops:
        return pin if pin in ("D", "SI", "SE") else "flop " + pin
    if master.startswith("fake"):
        return "macro"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


# A chain of hold buffers pads the pins at its end, and each buffer counts once.
def end_pins(buffer, seen):
    kinds = []
    for inst, pin in sinks_of[net_of.get((buffer, "Y"))]:
        if inst in buffers and inst not in seen:
            seen.add(inst)
            kinds += end_pins(inst, seen)
        else:
            kinds.append(pin_kind(inst, pin))
    return kinds


pads = collections.Counter()
for buffer in buffers:
    kinds = sorted(set(end_pins(buffer, {buffer})))
    pads["/".join(kinds) if kinds else "none"] += 1

# The clock branch of a flop: the clock gate above it, or the clock port
def clock_branch(flop):
    net = net_of.get((flop, "CLK"))
    while net is not None:
        driver = driver_of.get(net)
        if driver is None:
            return "port " + net
        if masters[driver].startswith("ICG"):
            return driver
        net = net_of.get((driver, "A"))
    return "none"


# Scan links: the flop before each SI pin, through buffers, and the hold
# buffers on the way
links = collections.Counter()
link_buffers = collections.Counter()
for flop in flops:
    net = net_of.get((flop, "SI"))
    held = 0
    source = None
    while net is not None:
        driver = driver_of.get(net)
        if driver is None or driver in flops:
            source = driver
            break
        held += driver in buffers
        net = net_of.get((driver, "A"))
    if source is None:
        continue
    kind = "within a branch" if clock_branch(source) == clock_branch(flop) else "across branches"
    links[kind] += 1
    link_buffers[kind] += held

print(f"{'hold buffers padding':<24} {'buffers':>8}")
for kind, count in pads.most_common():
    print(f"{kind:<24} {count:>8}")
print(f"{'total':<24} {len(buffers):>8}")
print()
print(f"{'scan links':<24} {'links':>8} {'buffers':>8}")
for kind in ("within a branch", "across branches"):
    print(f"{kind:<24} {links[kind]:>8} {link_buffers[kind]:>8}")
