#!/usr/bin/env python3
# ==============================================================================
# liberty_ports.py : port timing of two releases' Liberty views
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="views folder of the earlier release")
parser.add_argument("--after", required=True, help="views folder of the later release")
parser.add_argument("--views", nargs="+", default=["zconv_SS.lib", "zconv_FF.lib"])
arguments = parser.parse_args()

interfaces = [
    ("samples in", re.compile(r"sin_")),
    ("samples out", re.compile(r"sout_")),
    ("tap link", re.compile(r"tap_")),
    ("register port", re.compile(r"reg_")),
    ("scan", re.compile(r"scan_")),
    ("resets", re.compile(r"(cfg_)?rst_n$")),
]

# Arc kinds by timing_type, and the tables that give their values
kinds = {
    "setup_rising": ("setup", ("rise_constraint", "fall_constraint")),
    "hold_rising": ("hold", ("rise_constraint", "fall_constraint")),
    "rising_edge": ("clock to output", ("cell_rise", "cell_fall")),
}

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL  {text}")


# pin -> {(kind, related pin): value}
def read_view(path):
    if not path.is_file():
        fail(f"{path}: no such view")
        return None
    text = path.read_text()
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name, body = match.group(1), match.group(2)
        arcs = {}
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing)
            related = re.search(r'related_pin : "([^"]+)";', timing)
            if not kind or kind.group(1) not in kinds:
                continue
            if not related:
                fail(f"{path}: pin {name} has a {kind.group(1)} arc without a related pin")
                continue
            label, tables = kinds[kind.group(1)]
            values = []
            for table in tables:
                for entry in re.findall(table + r"\(\w+\) \{\s*values\(([^;]*)\);", timing, re.S):
                    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", entry)]
                    if numbers:
                        values.append(numbers)
            if not values:
                fail(f"{path}: pin {name} has a {kind.group(1)} arc without values")
                continue
            # A delay at the smallest load and slew is the first entry of each
            # table; a constraint is the largest entry
            value = max(table[0] for table in values) if label == "clock to output" \
                else max(max(table) for table in values)
            key = (label, related.group(1))
            arcs[key] = max(arcs[key], value) if key in arcs else value
        pins[name] = arcs
    if not pins:
        fail(f"{path}: no pin read")
    return pins


def interface(pin):
    for label, pattern in interfaces:
        if pattern.match(pin):
            return label
    return None


print(f"{'view':<14} {'interface':<14} {'arc':<16} {'clock':<8} {'before':>9} {'after':>9} {'change':>8}")
for view in arguments.views:
    before = read_view(Path(arguments.before) / view)
    after = read_view(Path(arguments.after) / view)
    if before is None or after is None:
        continue
    if set(before) != set(after):
        fail(f"{view}: pins differ: {', '.join(sorted(set(before) ^ set(after)))}")
        continue
    rows = {}
    for pin in sorted(before):
        if set(before[pin]) != set(after[pin]):
            fail(f"{view}: pin {pin} has other arcs: {sorted(set(before[pin]) ^ set(after[pin]))}")
            continue
        group = interface(pin)
        for (label, clock), value in before[pin].items():
            if group is None:
                fail(f"{view}: pin {pin} with a {label} arc belongs to no interface")
                continue
            key = (group, label, clock)
            old, new = rows.get(key, (None, None))
            rows[key] = (value if old is None else max(old, value),
                         after[pin][(label, clock)] if new is None else max(new, after[pin][(label, clock)]))
    for (group, label, clock), (old, new) in sorted(rows.items()):
        print(f"{view:<14} {group:<14} {label:<16} {clock:<8} {old:9.1f} {new:9.1f} {new - old:+8.1f}")

print("")
print("Values in ps: the worst setup and hold constraint of the interface's pins over the table,")
print("and the longest clock to output of its pins at the smallest load and input slew.")
if failures:
    print(f"LIBERTY PORTS FAIL: {len(failures)} failures")
    sys.exit(1)
print("LIBERTY PORTS PASS")
