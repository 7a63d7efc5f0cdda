#!/usr/bin/env python3
# ==============================================================================
# enable_census.py : load share of each register group in a bench run
# ==============================================================================
import argparse
import json
import os
import re
import shlex
import statistics
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_groups  # noqa: E402

CHECKS = Path(__file__).resolve().parent
CLOCKS = ("clk", "cfg_clk")
loads_of = {}


class Group:
    def __init__(self, number, fields, line):
        (self.unit, self.name, self.condition, self.clock, ways,
         self.flops, self.load, self.data) = fields
        self.number = number
        self.line = line
        self.ways = int(ways)
        self.pin = self.flops[4:] if self.flops.startswith("pin:") else None
        self.pattern = None if self.pin else re.compile(self.flops)
        self.loads = None
        self.changes = None


def fail(message):
    print(f"FAIL enable census: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Group table
# ------------------------------------------------------------------------------
def read_groups(path):
    tick = None
    groups = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if text.startswith("@tick "):
            tick = text[6:].strip()
            continue
        fields = [field.strip() for field in re.split(r"(?<!\|) \| (?!\|)", text)]
        if len(fields) != 8 or fields[3] not in CLOCKS or not fields[4].isdigit():
            fail(f"{path}:{number}: unparsed line: {text[:80]}")
        try:
            groups.append(Group(len(groups), fields, number))
        except re.error as error:
            fail(f"{path}:{number}: bad flop pattern: {error}")
    if not groups:
        fail(f"{path}: no group")
    return tick, groups


def expand(expression, tick, previous):
    """Probe expression with tick(N) and prev(X) written out."""
    if tick:
        expression = re.sub(r"tick\((\d+)\)", lambda match: "(" + tick.replace("N", match.group(1)) + ")",
                            expression)
    while "prev(" in expression:
        start = expression.index("prev(")
        depth = 0
        for end in range(start + 4, len(expression)):
            depth += {"(": 1, ")": -1}.get(expression[end], 0)
            if depth == 0:
                break
        inner = expression[start + 5:end]
        name = f"previous_{len(previous)}"
        previous.append((name, inner))
        expression = expression[:start] + name + expression[end + 1:]
    return expression


def write_probes(path, tick, groups):
    """One load and one data counter a group, printed at the end of the run."""
    previous = []
    lines = []
    marks = {}
    for group in groups:
        lines.append(f"// {group.unit}, {group.name}")
        marks[len(lines)] = group
        load = expand(group.load, tick, previous)
        lines.append(f"longint unsigned load_{group.number} = 0;")
        marks[len(lines)] = group
        lines.append(f"always @(posedge {group.clock}) if ({load}) load_{group.number} <= load_{group.number} + 1;")
        marks[len(lines)] = group
        if group.data != "-":
            data = expand(group.data, tick, previous)
            lines.append(f"longint unsigned data_{group.number} = 0;")
            lines.append(f"always @(posedge {group.clock}) if ({data}) data_{group.number} <= data_{group.number} + 1;")
            marks[len(lines)] = group
        lines.append("")
    header = []
    for name, inner in previous:
        header.append(f"reg {name} = 1'b0;")
        header.append(f"always @(posedge clk) {name} <= {expand(inner, tick, [])};")
    header.append("")
    report = ["final begin"]
    for group in groups:
        data = f"data_{group.number}" if group.data != "-" else "-1"
        report.append(f'    $display("CENSUS %0d %0d %0d", {group.number}, load_{group.number}, {data});')
    report.append('    $display("CENSUS CYCLES %0d %0d", clk_cycles, cfg_cycles);')
    report.append("end")
    Path(path).write_text("\n".join(header + lines + report) + "\n")
    offset = len(header)
    return {line + offset: group for line, group in marks.items()}


# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------
def simulate(arguments, design, marks, groups):
    out = arguments.dir
    files = [str(CHECKS / "census_cells.sv")] + [str(model) for model in arguments.models]
    files += design["files"] + design["bench"]["files"] + [str(CHECKS / "enable_census.sv")]
    for name in files:
        if not Path(name).is_file():
            fail(f"missing file {name}")
    command = shlex.split(arguments.simulator) + ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.threads),
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               f"-I{out}"] + files
    period = design["clocks"][0]["period_ns"]
    run = [str(out / "obj" / "bench"), "+verilator+seed+1"] + arguments.run.split() + [f"+period_ns={period}"]
    stamp = shlex.join(command) + "\n" + shlex.join(run) + "\n" + (out / "census_probes.svh").read_text()
    stamp += "".join(f"{name} {Path(name).stat().st_mtime_ns}\n" for name in files)
    if (out / "stamp.txt").is_file() and (out / "stamp.txt").read_text() == stamp:
        return read_counts(out, groups)
    (out / "stamp.txt").unlink(missing_ok=True)
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    with open(out / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
    if status != 0:
        text = (out / "build.log").read_text()
        for line in text.splitlines():
            match = re.search(r"census_probes\.svh:(\d+):", line)
            if match and line.startswith("%Error") and int(match.group(1)) in marks:
                group = marks[int(match.group(1))]
                fail(f"group '{group.unit}, {group.name}' (table line {group.line}): {line.strip()}")
        errors = [line for line in text.splitlines() if line.startswith("%Error")]
        fail(f"the census build failed: {errors[0] if errors else 'see ' + str(out / 'build.log')}")

    (out / "run.cmd").write_text(shlex.join(run) + "\n")
    with open(out / "run.log", "w") as log:
        try:
            status = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            fail("the census run timed out")
    text = (out / "run.log").read_text()
    if status != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
        fail(f"the bench run did not pass (exit {status}), see {out / 'run.log'}")
    cycles = read_counts(out, groups)
    (out / "stamp.txt").write_text(stamp)
    return cycles


def read_counts(out, groups):
    """Counts of the census lines in a run log."""
    text = (out / "run.log").read_text()

    cycles = None
    for line in text.splitlines():
        words = line.split()
        if words[:2] == ["CENSUS", "CYCLES"]:
            cycles = {"clk": int(words[2]), "cfg_clk": int(words[3])}
        elif words[:1] == ["CENSUS"]:
            group = groups[int(words[1])]
            group.loads = int(words[2])
            group.changes = None if words[3] == "-1" else int(words[3])
    missing = [group for group in groups if group.loads is None]
    if cycles is None or missing:
        fail(f"no census line for {len(missing)} groups or the cycle count")
    return cycles


# ------------------------------------------------------------------------------
# Power of each group
# ------------------------------------------------------------------------------
def feedback_cells(name, netlist, libs, drivers, groups_of):
    """Cells within two logic levels of D that read the flop's own output."""
    cell, pins = netlist[name]
    own = {net for pin in libs[cell].outputs for net in pins.get(pin, [])}
    for net in list(own):
        for load_name in loads_of.get(net, ()):
            load_lib = libs[netlist[load_name][0]]
            if power_groups.single_input_buffer(load_lib):
                own.update(net for pin in load_lib.outputs for net in netlist[load_name][1].get(pin, []))
    found = set()
    frontier = [(net, 0) for net in pins.get("D", [])]
    seen = set()
    while frontier:
        net, level = frontier.pop()
        driver = drivers.get(net)
        if driver is None or driver in seen or groups_of.get(driver) != "combinational":
            continue
        seen.add(driver)
        driver_cell, driver_pins = netlist[driver]
        driver_lib = libs[driver_cell]
        inputs = {net for pin in driver_lib.inputs for net in driver_pins.get(pin, [])}
        buffer = power_groups.single_input_buffer(driver_lib)
        if inputs & own and not buffer:
            found.add(driver)
        step = level if buffer else level + 1
        if step < 2:
            frontier.extend((net, step) for net in inputs)
    return found



def attach_power(arguments, groups, cycles):
    try:
        rows, libs, netlist, kinds, _ = power_groups.load(arguments.power_dir, arguments.netlist,
                                                           arguments.limits)
    except power_groups.Failure as failure:
        fail(str(failure))
    power = {name: values for name, _, *values in rows}
    drivers = {}
    for name, (cell, pins) in netlist.items():
        lib = libs.get(cell)
        if not lib:
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in lib.outputs:
                    drivers[net] = name
                elif pin in lib.inputs:
                    loads_of.setdefault(net, []).append(name)

    # Clock-pin power of a flop clocked every cycle with a quiet output
    quiet = defaultdict(list)
    for name, kind in kinds.items():
        if kind == "flip-flops":
            internal, switching, leakage, total = power[name]
            if switching < 5e-9 and internal > 5e-7:
                quiet[netlist[name][0]].append(internal)
    clock_pin = {cell: statistics.median(values) for cell, values in quiet.items()}

    by_unit = defaultdict(list)
    for group in groups:
        if not group.pin:
            by_unit[group.unit].append(group)
    members = defaultdict(list)
    unmatched = []
    for name, kind in kinds.items():
        if kind != "flip-flops":
            continue
        unit = power_groups.unit_of(name)
        if unit == "spare cells":
            continue
        key = re.sub(r"\$.*$", "", name[len(unit) + 1:])
        matches = [group for group in by_unit.get(unit, []) if group.pattern.fullmatch(key)]
        if len(matches) > 1:
            fail(f"flop {name} is in {len(matches)} groups: "
                 + ", ".join(f"{group.unit}, {group.name}" for group in matches))
        if not matches:
            unmatched.append(name)
        else:
            members[matches[0].number].append(name)
    if unmatched:
        fail(f"{len(unmatched)} flops are in no group, first {unmatched[0]}")

    # Leaf buffers: their power split over the flops they clock
    group_of = {name: number for number, names in members.items() for name in names}
    leaf_mw = defaultdict(float)
    for name, kind in kinds.items():
        if kind != "clock tree buffers":
            continue
        cell, pins = netlist[name]
        sinks = [load for pin in libs[cell].outputs for net in pins.get(pin, [])
                 for load in loads_of.get(net, ()) if kinds.get(load) == "flip-flops"]
        for load in sinks:
            if load in group_of:
                leaf_mw[group_of[load]] += power[name][3] * 1e3 / len(sinks)
    gates = [power[name][3] for name, kind in kinds.items() if kind == "clock gates"]
    gate_mw = statistics.median(gates) * 1e3 if gates else 0.0

    ratio = cycles["cfg_clk"] / cycles["clk"]
    for group in groups:
        group.tree_mw = leaf_mw.get(group.number, 0.0)
        group.flop_count = 0
        group.clock_mw = group.data_mw = group.mux_mw = 0.0
        group.mux_cells = set()
        if group.pin:
            instance, pin = group.pin.split("/")
            if instance not in power:
                fail(f"group '{group.unit}, {group.name}': no macro {instance} in the power list")
            cell = netlist[instance][0]
            pins = libs[cell].clocks
            if pin not in pins:
                fail(f"group '{group.unit}, {group.name}': {pin} is no clock pin of {cell}")
            group.flop_count = 0
            group.clock_mw = power[instance][0] / len(pins) * 1e3
            continue
        if not members[group.number]:
            fail(f"group '{group.unit}, {group.name}' has no flop in the netlist")
        for name in members[group.number]:
            internal, switching, leakage, total = power[name]
            cell = netlist[name][0]
            if cell not in clock_pin:
                fail(f"no quiet flop of cell {cell} to measure its clock-pin power")
            share = ratio if group.clock == "cfg_clk" else 1.0
            clock = min(internal + switching, clock_pin[cell] * share)
            group.clock_mw += clock * 1e3
            group.data_mw += (internal + switching - clock) * 1e3
            group.mux_cells |= feedback_cells(name, netlist, libs, drivers, kinds)
        group.flop_count = len(members[group.number])
        group.mux_mw = sum(power[cell][3] for cell in group.mux_cells) * 1e3
    totals = defaultdict(float)
    for name, kind in kinds.items():
        totals[kind] += power[name][3] * 1e3
    return gate_mw, totals


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(groups, cycles, with_power, output, extra=()):
    lines = []
    if with_power:
        lines.append(f"{'Unit':<24}{'Group':<26}{'Condition':<26}{'Flops':>6}{'Loads':>8}{'Cycles':>8}"
                     f"{'Share':>8}{'Data':>8}{'Clock mW':>10}{'Data mW':>9}{'Muxes':>7}{'Mux mW':>8}{'Leaf mW':>9}")
    else:
        lines.append(f"{'Unit':<24}{'Group':<26}{'Condition':<26}{'Loads':>8}{'Cycles':>8}{'Share':>8}{'Data':>8}")
    for group in groups:
        total = cycles[group.clock]
        share = group.loads / total / group.ways
        data = "" if group.changes is None else f"{group.changes / total:.4f}"
        text = (f"{group.unit:<24}{group.name:<26}{group.condition:<26}")
        if with_power:
            text += f"{group.flop_count:>6}"
        text += f"{group.loads:>8}{total:>8}{share:>8.4f}{data:>8}"
        if with_power:
            text += (f"{group.clock_mw:>10.3f}{group.data_mw:>9.3f}{len(group.mux_cells):>7}"
                     f"{group.mux_mw:>8.3f}{group.tree_mw:>9.3f}")
        lines.append(text)
    text = "\n".join(lines + list(extra)) + "\n"
    print(text, end="")
    if output:
        Path(output).write_text(text)


def predict(groups, cycles, gate_mw, totals, limit):
    """Power with a gate on every group that loads in fewer than half the cycles."""
    saved = defaultdict(float)
    gates = 0
    for group in groups:
        share = group.loads / cycles[group.clock] / group.ways
        if group.pin:
            saved["macros"] += group.clock_mw * (1 - share)
        elif share < limit:
            gates += group.ways
            saved["flip-flops"] += group.clock_mw * (1 - share)
            saved["combinational"] += group.mux_mw
            saved["clock tree buffers"] += group.tree_mw * (1 - share)
    saved["clock gates"] = -gates * gate_mw
    lines = ["", f"Prediction: a gate on every group below {limit:.0%} of its cycles and on every macro clock pin (mW)",
             "", f"{'Group':<22}{'Now':>10}{'Saved':>10}{'Then':>10}"]
    now_all = then_all = 0.0
    for kind in power_groups.GROUPS[:5]:
        now = totals.get(kind, 0.0)
        lines.append(f"{kind:<22}{now:>10.3f}{saved[kind]:>10.3f}{now - saved[kind]:>10.3f}")
        now_all += now
        then_all += now - saved[kind]
    lines.append(f"{'all listed':<22}{now_all:>10.3f}{now_all - then_all:>10.3f}{then_all:>10.3f}")
    lines.append(f"{gates} group gates at {gate_mw * 1e3:.2f} uW each")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, required=True, help="design file with RTL and bench")
    parser.add_argument("--groups", type=Path, required=True, help="register group table")
    parser.add_argument("--dir", type=Path, required=True, help="build folder")
    parser.add_argument("--models", type=Path, nargs="*", default=sorted(Path("rtl/models").glob("*.v")))
    parser.add_argument("--run", default="+test=workload +seed=1")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--simulator", required=True, help="command that builds the bench, with Verilator's options")
    parser.add_argument("--power-dir", type=Path, help="sign-off power folder of the same design")
    parser.add_argument("--netlist", type=Path, help="netlist of that run (default: its layout/final.v)")
    parser.add_argument("--limits", type=Path, default=Path("signoff/zconv.limits.toml"))
    parser.add_argument("--output", type=Path, help="table file to write")
    arguments = parser.parse_args()

    try:
        design = json.loads(arguments.design.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    tick, groups = read_groups(arguments.groups)
    arguments.dir.mkdir(parents=True, exist_ok=True)
    marks = write_probes(arguments.dir / "census_probes.svh", tick, groups)
    cycles = simulate(arguments, design, marks, groups)
    with_power = arguments.power_dir is not None
    extra = []
    if with_power:
        arguments.netlist = arguments.netlist or arguments.power_dir.parent / "layout" / "final.v"
        gate_mw, totals = attach_power(arguments, groups, cycles)
        extra = predict(groups, cycles, gate_mw, totals, 0.5)
    report(groups, cycles, with_power, arguments.output, extra)
    print(f"PASS enable census: {len(groups)} groups over {cycles['clk']} clk and "
          f"{cycles['cfg_clk']} cfg_clk cycles")


if __name__ == "__main__":
    main()
