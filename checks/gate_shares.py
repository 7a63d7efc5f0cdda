#!/usr/bin/env python3
# ==============================================================================
# gate_shares.py : share of cycles each clock gate passes
# ==============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("activity", help="activity.tcl of a sign-off run's workload")
parser.add_argument("def_file", help="the layout's DEF")
parser.add_argument("--clock", default="clk")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL  {text}")
    print("GATE SHARES FAIL")
    sys.exit(1)


for path in (arguments.activity, arguments.def_file):
    if not Path(path).is_file():
        fail(f"{path}: no such file")

# Transitions a second of every annotated pin and port
rates = {}
pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
for line in open(arguments.activity):
    # The file ends in the loop that applies the figures
    if line.startswith("foreach {objects setter}"):
        break
    match = pattern.match(line.strip())
    if not match:
        fail(f"{arguments.activity}: unread line: {line.strip()[:80]}")
    rates[match.group(1)] = float(match.group(2))
if arguments.clock not in rates:
    fail(f"{arguments.activity}: no activity of {arguments.clock}")
clock_rate = rates[arguments.clock]

# Clock gates and the net on each gate's output
text = Path(arguments.def_file).read_text()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = dict(re.findall(r"^\s*- (\S+) (\S+)", components, re.M))
gates = sorted(name for name, master in masters.items() if master.startswith("ICG"))
if not gates:
    fail(f"{arguments.def_file}: no clock gate")

nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
drivers = {}
loads = defaultdict(list)
for block in re.split(r"\n\s*- ", nets)[1:]:
    name = block.split(None, 1)[0]
    pins = re.findall(r"\( (\S+) (\S+) \)", block.split(";")[0])
    for instance, pin in pins:
        if pin in ("GCLK", "Y") and instance in masters:
            drivers[(instance, pin)] = name
        loads[name].append((instance, pin))


# Registers, macro pins and gates that a gated net reaches through the
# tree's buffers
def sinks(net, seen=0):
    found = {"registers": 0, "macro pins": 0, "gates": 0}
    for instance, pin in loads[net]:
        master = masters.get(instance, "")
        if master.startswith("ICG") and pin == "CLK":
            found["gates"] += 1
        elif pin in ("clk", "rclk", "wclk"):
            found["macro pins"] += 1
        elif pin == "CLK":
            found["registers"] += 1
        elif pin == "A" and ("BUF" in master or "INV" in master) and seen < 40:
            for key, count in sinks(drivers.get((instance, "Y"), ""), seen + 1).items():
                found[key] += count
    return found


# A region gate drives gates, a macro gate a macro pin, a load gate only
# registers
print(f"{'gate':<44} {'kind':<7} {'share':>6} {'registers':>9}")
kinds = defaultdict(lambda: [0, 0.0, 0])
for gate in gates:
    net = drivers.get((gate, "GCLK"))
    if net is None:
        fail(f"{gate}: no net on GCLK")
    # The activity keeps the escapes of the netlist's names
    pin = gate + ".GCLK"
    if pin not in rates:
        fail(f"{gate}: pin GCLK has no activity")
    share = rates[pin] / clock_rate
    found = sinks(net)
    kind = "region" if found["gates"] else "macro" if found["macro pins"] else "load"
    if kind == "load" and not found["registers"]:
        fail(f"{gate}: its clock reaches no register, macro or gate")
    entry = kinds[kind]
    entry[0] += 1
    entry[1] += share * max(found["registers"], found["macro pins"])
    entry[2] += max(found["registers"], found["macro pins"])
    print(f"{gate.replace(chr(92), ''):<44} {kind:<7} {share:6.3f} {found['registers']:9d}")

print("")
for kind, (count, weighted, pins) in sorted(kinds.items()):
    print(f"{kind:<7} {count:4d} gates, {pins:6d} clock pins, share {weighted / pins:.3f} by clock pin")
print("GATE SHARES PASS")
