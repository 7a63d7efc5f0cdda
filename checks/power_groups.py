#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : sign-off power by cell group and unit
# ==============================================================================
import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUPS = ["flip-flops", "clock tree buffers", "clock gates", "macros", "combinational",
          "tie and physical"]


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
class LibCell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.sequential = False
        self.gate = False
        self.outputs = set()
        self.inputs = set()
        self.clocks = set()
        self.functions = {}


def read_liberty(paths):
    """Cells of every library: kind, signal pins and output functions."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.readlines()
        except OSError as error:
            raise Failure(f"cannot read Liberty {path}: {error}")
        depth = 0
        cell = None
        pin = None
        for line in lines:
            text = line.strip()
            if depth == 1 and text.startswith("cell"):
                match = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), LibCell(match.group(1), path))
            elif cell and depth == 2:
                match = re.match(r'(pin|bus)\s*\(\s*"?([\w.\[\]]+)"?\s*\)', text)
                pin = match.group(2) if match else None
                if re.match(r"(ff|ff_bank|latch|latch_bank)\s*\(", text):
                    cell.sequential = True
                if text.startswith("clock_gating_integrated_cell"):
                    cell.gate = True
            elif cell and pin and depth == 3:
                if re.match(r"direction\s*:\s*output", text):
                    cell.outputs.add(pin)
                elif re.match(r"direction\s*:\s*input", text):
                    cell.inputs.add(pin)
                elif re.match(r"clock\s*:\s*true", text):
                    cell.clocks.add(pin)
                else:
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cell.functions[pin] = match.group(1).replace(" ", "")
            depth += text.count("{") - text.count("}")
            if depth <= 1:
                cell = None
            if depth < 3:
                pin = None
    if not cells:
        raise Failure("no Liberty cell read")
    return cells


def liberty_paths(power_dir):
    """Library files that the power run read, from its script."""
    script = power_dir / "power.tcl"
    try:
        text = script.read_text()
    except OSError as error:
        raise Failure(f"cannot read {script}: {error}")
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        raise Failure(f"no library list in {script}")
    paths = [Path(name) for name in re.findall(r'"([^"]+)"', match.group(1))]
    if not paths:
        raise Failure(f"empty library list in {script}")
    return paths


# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------
def read_instances(path):
    """(instance, cell, internal, switching, leakage, total) in watts."""
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}:{number}: parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][\w]+|[(){},;.\[\]:]|\S")


def read_netlist(path):
    """Instance to (cell, {pin: [nets]}) of a flat Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("module", "input", "output", "wire", "inout",
                                          "assign", "endmodule", "reg"):
            continue
        cell, rest = words[0], words[1] + " " + words[2]
        if rest.startswith("\\"):
            name, _, body = rest.partition(" ")
            name = name[1:]
        else:
            match = re.match(r"([\w$\[\]]+)\s*(\(.*)", rest, re.S)
            if not match:
                continue
            name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            nets = [net.lstrip("\\") for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?",
                                                            expression)]
            pins[pin] = nets
        instances[name] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instance")
    return instances


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------
def single_input_buffer(lib):
    """True for a buffer or inverter: one input, output A or !A."""
    if len(lib.outputs) != 1 or len(lib.inputs) != 1:
        return False
    function = lib.functions.get(next(iter(lib.outputs)), "")
    source = next(iter(lib.inputs))
    return function in (source, f"!{source}", f"({source})", f"(!{source})")


def clock_tree(netlist, libs):
    """Buffers and gates on the way from a clock port to a clock pin."""
    drivers = {}
    for name, (cell, pins) in netlist.items():
        lib = libs.get(cell)
        if not lib:
            continue
        for pin in lib.outputs:
            for net in pins.get(pin, []):
                drivers[net] = name
    pending = []
    for name, (cell, pins) in netlist.items():
        lib = libs.get(cell)
        if lib:
            for pin in lib.clocks:
                pending.extend(pins.get(pin, []))
    seen = set()
    tree = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, pins = netlist[driver]
        lib = libs[cell]
        if lib.gate:
            tree.add(driver)
            for pin in lib.clocks:
                pending.extend(pins.get(pin, []))
        elif single_input_buffer(lib):
            tree.add(driver)
            pending.extend(pins.get(next(iter(lib.inputs)), []))
    return tree


def classify(rows, libs, macros, tree):
    """Group of every instance; fails on one it cannot place."""
    groups = {}
    for name, cell, *values in rows:
        lib = libs.get(cell)
        if cell in macros:
            groups[name] = "macros"
        elif lib is None:
            if PHYSICAL.match(cell) and values[3] == 0.0:
                groups[name] = "tie and physical"
            else:
                raise Failure(f"cannot classify {name}: cell {cell} is in no Liberty read")
        elif lib.gate:
            groups[name] = "clock gates"
        elif lib.sequential:
            groups[name] = "flip-flops"
        elif not lib.outputs or all(lib.functions.get(pin) in ("0", "1") for pin in lib.outputs):
            groups[name] = "tie and physical"
        elif single_input_buffer(lib) and name in tree:
            groups[name] = "clock tree buffers"
        elif lib.functions or lib.outputs:
            groups[name] = "combinational"
        else:
            raise Failure(f"cannot classify {name}: cell {cell}")
    return groups


def unit_of(name):
    """Instance path down to the last unit level, such as u_chan.u_hb0."""
    parts = name.split(".")[:-1]
    units = []
    for part in parts:
        if not part.startswith("u_"):
            break
        units.append(part)
    if units:
        return ".".join(units)
    if name.startswith("spare_"):
        return "spare cells"
    return "top level"


def macro_allowance(limits):
    """Fixed power per macro cell that the limits add, in mW."""
    try:
        data = tomllib.loads(Path(limits).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read limits {limits}: {error}")
    table = data.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        raise Failure(f"{limits}: no power.macro_mw table")
    return {cell: float(value) for cell, value in table.items()}


def load(power_dir, netlist_path, limits):
    """Rows, Liberty, netlist, groups and the macro allowance of a run."""
    for needed in (power_dir / "instances.tsv", netlist_path):
        if not needed.is_file():
            raise Failure(f"missing file {needed}")
    paths = liberty_paths(power_dir)
    libs = read_liberty(paths)
    allowance = macro_allowance(limits)
    macros = set(allowance) | {cell for cell, lib in libs.items() if lib.source.parent == power_dir}
    rows = read_instances(power_dir / "instances.tsv")
    netlist = read_netlist(netlist_path)
    missing = [name for name, cell, *_ in rows if name not in netlist
               and not PHYSICAL.match(cell)]
    if missing:
        raise Failure(f"{len(missing)} instances of the power list are not in the netlist, "
                      f"first {missing[0]}")
    tree = clock_tree(netlist, libs)
    groups = classify(rows, libs, macros, tree)
    return rows, libs, netlist, groups, allowance


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(power_dir, rows, groups, allowance):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0])
    macro_rows = []
    for name, cell, internal, switching, leakage, total in rows:
        group = groups[name]
        entry = totals[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if group == "macros":
            macro_rows.append((name, cell, internal, switching, leakage, total))
        if group == "flip-flops":
            unit = units[unit_of(name)]
            unit[0] += 1
            unit[1] += total - leakage
            unit[2] += leakage

    listed = sum(entry[4] for entry in totals.values()) * 1e3
    fixed = sum(allowance.get(cell, 0.0) for _, cell, *_ in macro_rows)
    grand = listed + fixed

    print(f"Power by group of {power_dir / 'instances.tsv'} (mW)")
    print()
    print(f"{'Group':<22}{'Cells':>9}{'Internal':>11}{'Switching':>11}{'Leakage':>10}"
          f"{'Total':>10}{'Share':>8}")
    for group in GROUPS:
        count, internal, switching, leakage, total = totals.get(group, [0, 0, 0, 0, 0])
        print(f"{group:<22}{count:>9}{internal * 1e3:>11.3f}{switching * 1e3:>11.3f}"
              f"{leakage * 1e3:>10.4f}{total * 1e3:>10.3f}{100 * total * 1e3 / grand:>7.1f}%")
    print(f"{'macro allowance':<22}{len(macro_rows):>9}{'':>11}{'':>11}{'':>10}"
          f"{fixed:>10.3f}{100 * fixed / grand:>7.1f}%")
    leakage_sum = sum(entry[3] for entry in totals.values()) * 1e3
    print(f"{'all':<22}{sum(entry[0] for entry in totals.values()):>9}"
          f"{sum(entry[1] for entry in totals.values()) * 1e3:>11.3f}"
          f"{sum(entry[2] for entry in totals.values()) * 1e3:>11.3f}"
          f"{leakage_sum:>10.4f}{grand:>10.3f}{100.0:>7.1f}%")
    print()

    print("Macros (mW)")
    print()
    print(f"{'Instance':<24}{'Cell':<22}{'Internal':>10}{'Switching':>11}{'Leakage':>10}"
          f"{'Total':>10}{'Allowance':>11}")
    for name, cell, internal, switching, leakage, total in sorted(macro_rows):
        print(f"{name:<24}{cell:<22}{internal * 1e3:>10.3f}{switching * 1e3:>11.3f}"
              f"{leakage * 1e3:>10.4f}{total * 1e3:>10.3f}{allowance.get(cell, 0.0):>11.3f}")
    print()

    print("Flip-flops by unit (mW)")
    print()
    print(f"{'Unit':<22}{'Flops':>8}{'Dynamic':>10}{'Leakage':>10}{'Per flop (uW)':>15}")
    for unit, (count, dynamic, leakage) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:<22}{count:>8}{dynamic * 1e3:>10.3f}{leakage * 1e3:>10.4f}"
              f"{(dynamic + leakage) * 1e6 / count:>15.3f}")
    print()

    figure = power_dir.parent / "report.json"
    if figure.is_file():
        try:
            signed = json.loads(figure.read_text())["figures"]["power_mw"]
            signed = signed["value"] if isinstance(signed, dict) else signed
        except (KeyError, ValueError, TypeError) as error:
            raise Failure(f"{figure}: no power_mw figure ({error})")
        if abs(signed - grand) > 0.005:
            raise Failure(f"groups add up to {grand:.3f} mW, the sign-off figure is {signed:.3f} mW")
        print(f"Sign-off figure {signed:.3f} mW, groups {grand:.3f} mW")
    else:
        print(f"note: no {figure}, the sum is not compared with a sign-off figure")
    print(f"PASS power groups: {listed:.3f} mW listed, {fixed:.3f} mW macro allowance, "
          f"{grand:.3f} mW in all")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power_dir", type=Path, help="sign-off power folder")
    parser.add_argument("--netlist", type=Path,
                        help="netlist of the layout (default: the run's layout/final.v)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/zconv.limits.toml"))
    arguments = parser.parse_args()
    netlist = arguments.netlist or arguments.power_dir.parent / "layout" / "final.v"
    try:
        rows, _, _, groups, allowance = load(arguments.power_dir, netlist, arguments.limits)
        report(arguments.power_dir, rows, groups, allowance)
    except Failure as failure:
        print(f"FAIL power groups: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
