#!/usr/bin/env python3
# ==============================================================================
# area_report.py : cell area, region density and routing use of a layout
# ==============================================================================
import argparse
import collections
import fnmatch
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="layout folder with final.def, place.def and floorplan.def")
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
parser.add_argument("--flow-dir", default="flow/zconv")
parser.add_argument("--settings", default="", help="release settings over setup.tcl")
parser.add_argument("--guides", help="guides of the global route, one 'net layer x1 y1 x2 y2' a line")
parser.add_argument("--slacks", help="setup slack at SS, one 'instance slack_ps' a line")
parser.add_argument("--arm", type=float, action="append", default=[], help="west arm width (um)")
parser.add_argument("--leg", type=float, action="append", default=[], help="lower leg height (um)")
parser.add_argument("--slack-floor", type=float, default=100.0, help="setup slack (ps) counted as spare")
args = parser.parse_args()


class Failure(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror.lower()}")


# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
# The regions are evaluated by the settings' own expression, once for the
# layout's box and once for each smaller outline.
SETTINGS_TCL = r"""
lassign $argv flow_dir settings outlines
if {$settings ne ""} { set ::env(FLOW_SETTINGS) $settings } else { unset -nocomplain ::env(FLOW_SETTINGS) }
source $flow_dir/setup.tcl
foreach name {box_width box_height notch_left notch_bottom core_margin row_height macro_halo bank_top_gap} {
    puts "value $name [set $name]"
}
puts "list macro_masters $macro_masters"
puts "list layout_dont_use $layout_dont_use"

set command ""
foreach file [list $flow_dir/setup.tcl $settings] {
    if {$file eq ""} continue
    set lines [split [read [set handle [open $file]]] "\n"]
    close $handle
    set found ""
    foreach line $lines {
        if {$found eq "" && ![regexp {^\s*set\s+regions\s} $line]} continue
        append found $line "\n"
        if {[info complete $found]} { set command $found; set found "" }
    }
}
if {$command eq ""} { error "no regions in the settings" }

proc print_regions {tag} {
    foreach {name box modules} $::regions { puts "region $tag $name $box $modules" }
}
print_regions layout
set notch_width  [expr {$box_width - $notch_left}]
set notch_height [expr {$box_height - $notch_bottom}]
foreach {arm leg} $outlines {
    set box_width  [expr {$arm + $notch_width}]
    set box_height [expr {$leg + $notch_height}]
    set notch_x $arm
    set notch_y $leg
    set bank_top [expr {$box_height - $bank_top_gap}]
    eval $command
    print_regions "$arm/$leg"
}
"""


def read_settings(outlines):
    words = " ".join(f"{arm} {leg}" for arm, leg in outlines)
    script = os.path.join(args.flow_dir, "setup.tcl")
    if not os.path.isfile(script):
        raise Failure(f"{script}: no such file")
    result = subprocess.run(["tclsh", "/dev/stdin", args.flow_dir, args.settings, words],
                            input=SETTINGS_TCL, capture_output=True, text=True)
    if result.returncode:
        raise Failure(f"settings: {result.stderr.strip().splitlines()[-1] if result.stderr.strip() else 'tclsh failed'}")
    settings = {"regions": collections.defaultdict(list)}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "value":
            settings[words[1]] = float(words[2])
        elif words[0] == "list":
            settings[words[1]] = words[2:]
        elif words[0] == "region":
            tag, name = words[1], words[2]
            box = tuple(float(value) for value in words[3:7])
            settings["regions"][tag].append((name, box, words[7:]))
    return settings


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_masters(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read_text(path),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", read_text(path), re.M | re.S):
        direction = re.search(r"DIRECTION (HORIZONTAL|VERTICAL)", body)
        if "TYPE ROUTING" in body and direction:
            layers[name] = direction.group(1)
    return layers


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Layout:
    pass


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path}: no {name} section")
    return match.group(1)


def read_def(path, nets=False, placed=True):
    text = read_text(path)
    layout = Layout()
    layout.path = path
    unit = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not unit or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(unit.group(1))
    layout.scale = scale
    layout.die = tuple(int(value) / scale for value in die.groups())

    layout.rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        layout.rows.append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))
    if not layout.rows:
        raise Failure(f"{path}: no ROW")

    layout.tracks = collections.defaultdict(lambda: {"X": 0, "Y": 0})
    for axis, count, layer in re.findall(r"^TRACKS ([XY]) -?\d+ DO (\d+) STEP \d+ LAYER (\S+)", text, re.M):
        layout.tracks[layer][axis] += int(count)

    layout.cells = {}
    for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section(text, "COMPONENTS", path), re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            layout.cells[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        elif placed:
            raise Failure(f"{path}: {name} is not placed")
        else:
            layout.cells[name] = (master, 0.0, 0.0, "N")
    if not layout.cells:
        raise Failure(f"{path}: no component")

    if nets:
        read_nets(layout, section(text, "NETS", path))
        read_supply(layout, section(text, "SPECIALNETS", path))
    return layout


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}


# Pins of each net, and every routed segment as (layer, x1, y1, x2, y2)
def read_nets(layout, text):
    layout.net_of = {}
    layout.sinks_of = collections.defaultdict(list)
    layout.wires = []
    scale = layout.scale
    for body in re.split(r"^\s*- ", text, flags=re.M)[1:]:
        name = body.split(None, 1)[0]
        head, _, routes = body.partition("+")
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            layout.net_of[inst, pin] = name
            if inst == "PIN" or pin not in OUTPUTS:
                layout.sinks_of[name].append((inst, pin))
        for layer, rest in re.findall(r"(?:ROUTED|NEW) (M\d+)((?:\s+\d+)?\s+\([^\n]*)", routes):
            last = None
            for x, y in POINT.findall(rest):
                here = (last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale)
                if last is not None:
                    layout.wires.append((layer, last[0], last[1], here[0], here[1]))
                last = here


# Supply stripes and rails as (layer, width, x1, y1, x2, y2)
def read_supply(layout, text):
    layout.supply = []
    scale = layout.scale
    for layer, width, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+)([^\n]*)", text):
        points = POINT.findall(rest)
        if len(points) != 2 or "*" in points[0]:
            continue
        x1, y1 = (int(value) / scale for value in points[0])
        x2 = x1 if points[1][0] == "*" else int(points[1][0]) / scale
        y2 = y1 if points[1][1] == "*" else int(points[1][1]) / scale
        layout.supply.append((layer, int(width) / scale, x1, y1, x2, y2))


# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
FAMILY = re.compile(r"^(.*?)(x\d+f?|xp\d+|x\d+p\d+)?$")
LOGIC = re.compile(r"^(A2O1A1I|A2O1A1O1I|O2A1O1I|AND|AO|AOI|OA|OAI|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|FA|HA)\d*$")


def master_class(master, macros):
    if master in macros:
        return "macro"
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    family = FAMILY.match(base).group(1)
    if family in ("FILLER", "DECAP"):
        return "fill"
    if family == "TAPCELL":
        return "tap"
    if family in ("TIEHI", "TIELO"):
        return "tie"
    if family.startswith("ICG"):
        return "gate"
    if family.startswith(("SDF", "DFF")):
        return "flop"
    if family in ("BUF", "HB1", "HB2", "HB3", "HB4"):
        return "buffer"
    if family in ("INV", "CKINVDC"):
        return "inverter"
    if LOGIC.match(family):
        return "logic"
    return None


# Groups in the order of the table, with the instance names that the layout
# stages give and the classes each may hold
GROUPS = [
    ("logic",                  None,                                     {"logic", "buffer", "inverter"}),
    ("flip-flops",             None,                                     {"flop"}),
    ("clock gates",            None,                                     {"gate"}),
    ("clock tree",             r"clkbuf_.*|clkload\d+|cfg_clk_delay\d*", {"buffer", "inverter"}),
    ("hold, scan links",       None,                                     {"buffer"}),
    ("hold, scan and other",   None,                                     {"buffer"}),
    ("hold, other pins",       r"hold\d+",                               {"buffer"}),
    ("setup repair buffers",   r"rebuffer\d+|clone\d+",                  {"buffer", "inverter", "logic"}),
    ("setup repair logic",     r"remap\d+",                              {"logic", "buffer", "inverter"}),
    ("design repair buffers",  r"load_slew\d+|wire\d+|split\d+|fanout\d+|max_cap\d+|max_length\d+",
                                                                         {"buffer", "inverter"}),
    ("port buffers",           r"input\d+|output\d+|scan_en_input\d*",   {"buffer"}),
    ("spares",                 r"spare_.*",                              {"logic", "buffer", "inverter", "flop", "tie"}),
    ("tie cells",              None,                                     {"tie"}),
    ("taps and endcaps",       None,                                     {"tap"}),
    ("fill and decap",         None,                                     {"fill"}),
    ("macros",                 None,                                     {"macro"}),
]
SEQUENTIAL = {"flop", "gate"}
STEP_GROUPS = ("logic", "flip-flops", "setup repair buffers", "setup repair logic")
BY_CLASS = {"flop": "flip-flops", "gate": "clock gates", "tie": "tie cells", "tap": "taps and endcaps",
            "fill": "fill and decap", "macro": "macros", "logic": "logic", "buffer": "logic", "inverter": "logic"}


def group_cells(layout, macros):
    groups = {}
    for name, (master, *_) in layout.cells.items():
        kind = master_class(master, macros)
        if kind is None:
            raise Failure(f"{layout.path}: cell master {master} of {name} cannot be classed")
        group = None
        for title, pattern, kinds in GROUPS:
            if pattern and re.fullmatch(pattern, name):
                if kind not in kinds and kind not in ("fill", "tap", "macro"):
                    raise Failure(f"{layout.path}: {name} of group {title} is a {master}")
                group = title
                break
        if group is None or kind in ("fill", "tap", "macro"):
            group = BY_CLASS[kind]
        groups[name] = group
    return groups


# ------------------------------------------------------------------------------
# Hold buffers by the pins they pad
# ------------------------------------------------------------------------------
def split_hold_buffers(layout, groups):
    buffers = {name for name, group in groups.items() if group == "hold, other pins"}
    flops = {name for name, group in groups.items() if group == "flip-flops"}

    def end_pins(buffer, seen):
        pins = []
        for inst, pin in layout.sinks_of[layout.net_of.get((buffer, "Y"))]:
            if inst in buffers and inst not in seen:
                seen.add(inst)
                pins += end_pins(inst, seen)
            else:
                pins.append(pin if inst in flops else "other")
        return pins

    for buffer in buffers:
        ends = set(end_pins(buffer, {buffer}))
        if ends == {"SI"}:
            groups[buffer] = "hold, scan links"
        elif "SI" in ends:
            groups[buffer] = "hold, scan and other"


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def cell_box(cell, sizes):
    master, x, y, orient = cell
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def region_of(regions, x, y):
    for name, (x1, y1, x2, y2), _ in regions:
        if x1 <= x < x2 and y1 <= y < y2:
            return name
    return "other"


# Length of the line from a to b (along x at y, or along y at x) in each
# region, the first region in the table taking the overlap. Boxes listed in
# cut hold no region.
def split_line(regions, a, b, fixed, along_x, cut=()):
    pieces = [(min(a, b), max(a, b))]
    lengths = collections.Counter()
    for name, box, _ in [("", box, None) for box in cut] + regions:
        x1, y1, x2, y2 = box
        low, high, side_low, side_high = (x1, x2, y1, y2) if along_x else (y1, y2, x1, x2)
        if not side_low <= fixed < side_high:
            continue
        rest = []
        for start, end in pieces:
            left, right = max(start, low), min(end, high)
            if right <= left:
                rest.append((start, end))
                continue
            if name:
                lengths[name] += right - left
            if left > start:
                rest.append((start, left))
            if right < end:
                rest.append((right, end))
        pieces = rest
    for start, end in pieces:
        lengths["other"] += end - start
    return lengths


def split_box(regions, box, cut=()):
    x1, y1, x2, y2 = box
    edges = {y1, y2}
    for _, (_, low, _, high), _ in regions:
        edges |= {low, high}
    for _, low, _, high in cut:
        edges |= {low, high}
    edges = sorted(edge for edge in edges if y1 <= edge <= y2)
    areas = collections.Counter()
    for low, high in zip(edges, edges[1:]):
        for name, length in split_line(regions, x1, x2, (low + high) / 2, True, cut).items():
            areas[name] += length * (high - low)
    return areas


# Row area of each region, as report_region_density counts it
def row_area(layout, regions, row_height):
    free = collections.Counter()
    for x1, y, x2 in layout.rows:
        for name, length in split_line(regions, x1, x2, y + row_height / 2, True).items():
            free[name] += length * row_height
    return free


def cell_area(layout, regions, sizes, groups, skip):
    used = collections.Counter()
    for name, cell in layout.cells.items():
        if groups[name] in skip:
            continue
        x1, y1, x2, y2 = cell_box(cell, sizes)
        used[region_of(regions, (x1 + x2) / 2, (y1 + y2) / 2)] += (x2 - x1) * (y2 - y1)
    return used


def core_box(layout, height):
    rows = layout.rows
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + height)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def rule(title):
    print()
    print(title)
    print("-" * len(title))


def main():
    if len(args.arm) != len(args.leg):
        raise Failure("--arm and --leg must come in pairs")
    outlines = list(zip(args.arm, args.leg))
    for path in (args.guides, args.slacks):
        if path and not os.path.isfile(path):
            raise Failure(f"{path}: no such file")
    settings = read_settings(outlines)
    row_height = settings["row_height"]
    regions = settings["regions"]["layout"]
    names = [name for name, _, _ in regions] + ["other"]
    macros = set(settings["macro_masters"])

    lef_dir = os.path.join(args.platform, "lef")
    tech_lef = os.path.join(lef_dir, "asap7_tech_1x_201209.lef")
    cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    sizes = read_masters(cell_lefs + [os.path.join(lef_dir, f"{master}.lef") for master in macros])
    directions = read_layers(tech_lef)

    final = read_def(os.path.join(args.layout, "final.def"), nets=True)
    placed = read_def(os.path.join(args.layout, "place.def"))
    floorplan = read_def(os.path.join(args.layout, "floorplan.def"), placed=False)
    for layout in (final, placed, floorplan):
        missing = sorted({cell[0] for cell in layout.cells.values()} - set(sizes))
        if missing:
            raise Failure(f"{layout.path}: no LEF size for {', '.join(missing[:3])}")

    groups = group_cells(final, macros)
    split_hold_buffers(final, groups)
    placed_groups = group_cells(placed, macros)

    # --------------------------------------------------------------------------
    # Cell groups
    # --------------------------------------------------------------------------
    count = collections.Counter()
    area = collections.Counter()
    for name, cell in final.cells.items():
        width, height = sizes[cell[0]]
        count[groups[name]] += 1
        area[groups[name]] += width * height

    x1, y1, x2, y2 = core_box(final, row_height)
    notch_left, notch_bottom = settings["notch_left"], settings["notch_bottom"]
    l_area = (x2 - x1) * (y2 - y1) - max(0, x2 - notch_left) * max(0, y2 - notch_bottom)
    used = sum(area[group] for group in area if group != "fill and decap")
    halo = settings["macro_halo"]
    halo_area = sum((sizes[cell[0]][0] + 2 * halo) * (sizes[cell[0]][1] + 2 * halo) - sizes[cell[0]][0] * sizes[cell[0]][1]
                    for name, cell in final.cells.items() if groups[name] == "macros")

    rule(f"Cell area by group, {final.path}")
    print(f"{'group':<24} {'cells':>8} {'area_um2':>10} {'share':>7}")
    for title, _, _ in GROUPS:
        share = f"{100 * area[title] / used:6.1f}%" if title != "fill and decap" else "      -"
        print(f"{title:<24} {count[title]:>8} {area[title]:>10.1f} {share}")
    print(f"{'macro halos':<24} {'':>8} {halo_area:>10.1f} {'-':>7}")
    print(f"{'total without fill':<24} {sum(count.values()) - count['fill and decap']:>8} {used:>10.1f} {100.0:6.1f}%")
    placed_area = sum(sizes[cell[0]][0] * sizes[cell[0]][1] for name, cell in placed.cells.items()
                      if placed_groups[name] != "fill and decap")
    print(f"utilization {100 * used / l_area:.1f}% of the L's core ({used:.1f} of {l_area:.1f} um2), "
          f"fill and decap left out, halos not counted")
    print(f"utilization {100 * placed_area / l_area:.1f}% on the placed layout ({placed_area:.1f} um2)")

    # Cells that repair sized or swapped to another Vt, against the floorplan
    resized = collections.Counter()
    resized_area = collections.Counter()
    for name, cell in final.cells.items():
        before = floorplan.cells.get(name)
        if before is None or before[0] == cell[0]:
            continue
        old = re.sub(r"_ASAP7_75t_\w+$", "", before[0])
        new = re.sub(r"_ASAP7_75t_\w+$", "", cell[0])
        kind = "Vt only" if old == new else ("up" if sizes[cell[0]][0] > sizes[before[0]][0] else
                                            "down" if sizes[cell[0]][0] < sizes[before[0]][0] else "same width")
        resized[groups[name], kind] += 1
        resized_area[groups[name], kind] += sizes[cell[0]][0] * sizes[cell[0]][1] - sizes[before[0]][0] * sizes[before[0]][1]
    print()
    print(f"Cells of the floorplan with another master on the final layout ({floorplan.path})")
    print(f"{'group':<24} {'change':<12} {'cells':>8} {'added_um2':>10}")
    for (group, kind), number in sorted(resized.items()):
        print(f"{group:<24} {kind:<12} {number:>8} {resized_area[group, kind]:>10.1f}")

    # Drive one step down in the same family and Vt, among masters that
    # repair may use
    dont_use = settings["layout_dont_use"]
    usable = [master for master in sizes if master_class(master, macros) in ("logic", "buffer", "inverter", "flop")
              and not any(fnmatch.fnmatchcase(master, pattern) for pattern in dont_use)]
    family_of = {}
    for master in usable:
        base, _, flavour = master.partition("_ASAP7_75t_")
        family_of.setdefault((FAMILY.match(base).group(1), flavour), []).append(master)
    smaller = {}
    for members in family_of.values():
        members.sort(key=lambda master: (sizes[master][0], master))
        for master in members:
            below = [other for other in members if sizes[other][0] < sizes[master][0]]
            if below:
                smaller[master] = below[-1]
    slacks = read_slacks(args.slacks) if args.slacks else None
    steps = collections.Counter()
    step_area = collections.Counter()
    for name, cell in final.cells.items():
        group = groups[name]
        if group not in STEP_GROUPS or cell[0] not in smaller:
            continue
        gain = (sizes[cell[0]][0] - sizes[smaller[cell[0]]][0]) * row_height
        steps[group, "any"] += 1
        step_area[group, "any"] += gain
        if slacks is not None and slacks.get(name, -1e9) > args.slack_floor:
            steps[group, "slack"] += 1
            step_area[group, "slack"] += gain
    print()
    print("Cells with a smaller drive of the same family and Vt, and the area one step down saves")
    heading = f"{'group':<24} {'cells':>8} {'gain_um2':>10}"
    if slacks is not None:
        heading += f" {'>' + format(args.slack_floor, '.0f') + ' ps':>8} {'gain_um2':>10}"
    print(heading)
    for group in STEP_GROUPS:
        line = f"{group:<24} {steps[group, 'any']:>8} {step_area[group, 'any']:>10.1f}"
        if slacks is not None:
            line += f" {steps[group, 'slack']:>8} {step_area[group, 'slack']:>10.1f}"
        print(line)

    if slacks is not None:
        spare = collections.Counter()
        timed = collections.Counter()
        for name, cell in final.cells.items():
            group = groups[name]
            if group not in ("logic", "flip-flops") or name not in slacks:
                continue
            cell_size = sizes[cell[0]][0] * sizes[cell[0]][1]
            timed[group] += cell_size
            if slacks[name] > args.slack_floor:
                spare[group] += cell_size
        print()
        print(f"Area on paths with more than {args.slack_floor:.0f} ps of setup slack at SS ({args.slacks})")
        print(f"{'group':<24} {'timed_um2':>10} {'spare_um2':>10} {'share':>7}")
        for group in ("logic", "flip-flops"):
            if timed[group]:
                print(f"{group:<24} {timed[group]:>10.1f} {spare[group]:>10.1f} {100 * spare[group] / timed[group]:6.1f}%")

    # --------------------------------------------------------------------------
    # Density by region
    # --------------------------------------------------------------------------
    free = row_area(final, regions, row_height)
    placed_free = row_area(placed, regions, row_height)
    placed_used = cell_area(placed, regions, sizes, placed_groups, {"macros"})
    final_used = cell_area(final, regions, sizes, groups, {"macros", "fill and decap"})
    own = collections.Counter()
    home = collections.Counter()
    for name, cell in placed.cells.items():
        if master_class(cell[0], macros) not in SEQUENTIAL:
            continue
        bx1, by1, bx2, by2 = cell_box(cell, sizes)
        where = region_of(regions, (bx1 + bx2) / 2, (by1 + by2) / 2)
        for region, _, modules in regions:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in modules):
                own[region] += 1
                home[region] += where == region

    rule("Density by region, cells over the rows of each region")
    print(f"{'region':<14} {'free_um2':>9} {'placed_um2':>10} {'placed':>7} {'final_um2':>10} {'final':>7} "
          f"{'added':>7} {'own_registers':>14}")
    for name in names:
        share = f"{home[name]}/{own[name]}" if own[name] else "-"
        print(f"{name:<14} {placed_free[name]:>9.0f} {placed_used[name]:>10.0f} "
              f"{100 * placed_used[name] / placed_free[name] if placed_free[name] else 0:6.1f}% "
              f"{final_used[name]:>10.0f} {100 * final_used[name] / free[name] if free[name] else 0:6.1f}% "
              f"{final_used[name] - placed_used[name]:>7.0f} {share:>14}")
    print(f"{'total':<14} {sum(placed_free.values()):>9.0f} {sum(placed_used.values()):>10.0f} "
          f"{100 * sum(placed_used.values()) / sum(placed_free.values()):6.1f}% {sum(final_used.values()):>10.0f} "
          f"{100 * sum(final_used.values()) / sum(free.values()):6.1f}% "
          f"{sum(final_used.values()) - sum(placed_used.values()):>7.0f}")
    print("The placed layout counts every cell but the macros, the final one every cell but the macros and fill.")

    # --------------------------------------------------------------------------
    # Routing by region
    # --------------------------------------------------------------------------
    dx1, dy1, dx2, dy2 = final.die
    notch = (notch_left, notch_bottom, dx2, dy2)
    region_area = split_box(regions, final.die, cut=[notch])
    layers = [layer for layer in sorted(directions, key=lambda name: int(name[1:]) if name[1:].isdigit() else 99)
              if layer in final.tracks and layer not in ("M1", "M8", "M9", "Pad")]
    per_um = {}
    for layer in layers:
        along_x = directions[layer] == "HORIZONTAL"
        per_um[layer] = final.tracks[layer]["Y" if along_x else "X"] / ((dy2 - dy1) if along_x else (dx2 - dx1))

    wire = collections.defaultdict(collections.Counter)
    for layer, ax, ay, bx, by in final.wires:
        if layer not in per_um:
            continue
        if ay == by and ax != bx:
            lengths = split_line(regions, ax, bx, ay, True, cut=[notch])
        elif ax == bx and ay != by:
            lengths = split_line(regions, ay, by, ax, False, cut=[notch])
        else:
            continue
        for name, length in lengths.items():
            wire[layer][name] += length

    supply = collections.defaultdict(collections.Counter)
    for layer, width, ax, ay, bx, by in final.supply:
        if layer not in per_um:
            continue
        along_x = ay == by
        lengths = split_line(regions, ax, bx, ay, True, cut=[notch]) if along_x else \
            split_line(regions, ay, by, ax, False, cut=[notch])
        # A stripe takes the tracks under it and one beside it.
        taken = width * per_um[layer] + 1 if (directions[layer] == "HORIZONTAL") == along_x else 0
        for name, length in lengths.items():
            supply[layer][name] += length * taken

    rule("Routing use by region, routed wire over the tracks of the preferred direction")
    print(f"Tracks per um: {', '.join(f'{layer} {per_um[layer]:.2f}' for layer in layers)}")
    print_use("signal wire (um) over track length (um)", names, layers, region_area, per_um, wire)
    print_use("supply stripes and rails, as tracks taken", names, layers, region_area, per_um, supply)
    both = {layer: wire[layer] + supply[layer] for layer in layers}
    print_use("signal and supply together", names, layers, region_area, per_um, both)

    if args.guides:
        guides = collections.defaultdict(collections.Counter)
        for line in read_text(args.guides).splitlines():
            words = line.split()
            if len(words) != 6 or words[1] not in per_um:
                continue
            gx1, gy1, gx2, gy2 = (int(value) / final.scale for value in words[2:])
            along_x = directions[words[1]] == "HORIZONTAL"
            across = (gy2 - gy1) if along_x else (gx2 - gx1)
            for name, cover in split_box(regions, (gx1, gy1, gx2, gy2), cut=[notch]).items():
                guides[words[1]][name] += cover / across
        if not guides:
            print()
            print(f"no guides in {args.guides}")
        else:
            print_use(f"global route guides ({args.guides}), guide length over track length",
                      names, layers, region_area, per_um, guides)

    # --------------------------------------------------------------------------
    # Smaller outlines
    # --------------------------------------------------------------------------
    if outlines:
        rule("Smaller outlines: the same cells in each region's rows")
        print("Each region keeps the row area that macros, halos and row ends take from it in this layout, "
              "and the rest of the region inside the new L's core becomes rows.")
        left_margin, bottom_margin = x1 - dx1, y1 - dy1
        right_margin, top_margin = dx2 - x2, dy2 - y2

        def core_areas(region_list, width, height, arm, leg):
            core = (left_margin, bottom_margin, width - right_margin, height - top_margin)
            return split_box(region_list, core, cut=[(arm, leg, width, height)]), core

        model, _ = core_areas(regions, dx2, dy2, notch_left, notch_bottom)
        loss = {name: model[name] - free[name] for name in names}
        total_cells = sum(final_used.values())
        for arm, leg in outlines:
            width = arm + (dx2 - notch_left)
            height = leg + (dy2 - notch_bottom)
            scaled = settings["regions"][f"{arm}/{leg}"]
            areas, core = core_areas(scaled, width, height, arm, leg)
            cx1, cy1, cx2, cy2 = core
            core_l = (cx2 - cx1) * (cy2 - cy1) - (cx2 - arm) * (cy2 - leg)
            print()
            print(f"Box {width:.3f} x {height:.3f} um ({width * height:.0f} um2), arm {arm:.3f} um, leg {leg:.3f} um, "
                  f"utilization {100 * used / core_l:.1f}% of the L's core ({core_l:.0f} um2)")
            print(f"{'region':<14} {'box':<33} {'free_um2':>9} {'was_um2':>8} {'placed':>7} {'final':>7}")
            ranked = []
            for name in names:
                box = next((box for region, box, _ in scaled if region == name), None)
                text = "rest of the L" if box is None else "(" + " ".join(f"{value:.1f}" for value in box) + ")"
                room = areas[name] - loss[name]
                if room > 0:
                    densities = f"{100 * placed_used[name] / room:6.1f}% {100 * final_used[name] / room:6.1f}%"
                    ranked.append((100 * final_used[name] / room, name))
                else:
                    densities = f"{'no room':>15}"
                    ranked.append((float("inf"), name))
                print(f"{name:<14} {text:<33} {room:>9.0f} {free[name]:>8.0f} {densities}")
            room = sum(areas[name] - loss[name] for name in names)
            print(f"{'total':<14} {'':<33} {room:>9.0f} {sum(free.values()):>8.0f} "
                  f"{100 * sum(placed_used.values()) / room:6.1f}% {100 * total_cells / room:6.1f}%")
            ranked = sorted((item for item in ranked if item[1] != "other"), reverse=True)
            print("crowd first: " + ", ".join(f"{name} {density:.1f}%" for density, name in ranked[:3]))


def print_use(title, names, layers, region_area, per_um, lengths):
    print()
    print(title)
    print(f"{'region':<14} {'area_um2':>9} " + " ".join(f"{layer:>7}" for layer in layers) + f" {'wire_mm':>8}")
    for name in names + ["total"]:
        if name == "total":
            room = sum(region_area[region] for region in names)
            used = {layer: sum(lengths[layer][region] for region in names) for layer in layers}
        else:
            room = region_area[name]
            used = {layer: lengths[layer][name] for layer in layers}
        cells = " ".join(f"{100 * used[layer] / (room * per_um[layer]) if room else 0:6.1f}%" for layer in layers)
        print(f"{name:<14} {room:>9.0f} {cells} {sum(used.values()) / 1000:>8.1f}")


def read_slacks(path):
    slacks = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2:
            slacks[words[0]] = float(words[1])
    if not slacks:
        raise Failure(f"{path}: no slack")
    return slacks


try:
    main()
except Failure as failure:
    fail(str(failure))
