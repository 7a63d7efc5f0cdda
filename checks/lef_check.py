#!/usr/bin/env python3
# ==============================================================================
# lef_check.py : zconv abstract outline and pin check
# ==============================================================================
import argparse
import re
import sys

OUTLINE_LAYER = "OVERLAP"
SHOWN = 8
TAP_LINK = re.compile(r"tap_(valid|ready|data\[\d+\])")


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Pin plan
# ------------------------------------------------------------------------------
# edge, layer of its pins. The supply pins are the M9 straps, which need only
# stay inside the L.
PLAN = {
    "north":       "M5",
    "west":        "M4",
    "east":        "M4",
    "notch west":  "M4",
    "notch south": "M5",
    "supply":      None,
}


def planned_edge(name):
    """Edge of the pin plan that a port name belongs to, or None."""
    base = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
    if not base:
        return None
    stem, bit = base.group(1), base.group(2)
    if bit is None and stem in ("clk", "cfg_clk", "rst_n", "cfg_rst_n"):
        return "north"
    if stem.startswith("reg_"):
        return "north"
    if stem.startswith(("sin_", "scan_")):
        return "west"
    if stem.startswith("sout_"):
        return "east"
    if name == "tap_valid":
        return "notch west"
    if name == "tap_ready":
        return "notch south"
    if stem == "tap_data" and bit is not None:
        if int(bit) < 24:
            return "notch west"
        if int(bit) < 48:
            return "notch south"
    if bit is None and stem in ("VDD", "VSS"):
        return "supply"
    return None


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------
class Tokens:
    def __init__(self, text):
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for found in re.finditer(r'"[^"]*"|;|[^\s;"]+', line):
                if found.group().startswith("#"):
                    break
                self.items.append((found.group(), number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            raise LefError("the file ends inside a statement")
        return self.items[self.position][0]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def done(self):
        return self.position >= len(self.items)

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)

    def skip_block(self, name):
        while not (self.take() == "END" and self.peek() == name):
            pass
        self.take()

    def number(self):
        word = self.take()
        try:
            return float(word)
        except ValueError:
            raise LefError(f"line {self.line()}: '{word}' is not a number")


def geometry(tokens, shapes):
    """(layer, rectangle) of a PORT or OBS body up to its END."""
    layer = None
    while True:
        keyword = tokens.take()
        if keyword == "END":
            return
        if keyword == "LAYER":
            words = tokens.statement()
            if not words:
                raise LefError(f"line {tokens.line()}: LAYER without a name")
            layer = words[0]
        elif keyword == "RECT":
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take()
            x1, y1, x2, y2 = (tokens.number() for _ in range(4))
            if tokens.take() != ";":
                raise LefError(f"line {tokens.line()}: RECT with more than four numbers")
            if layer is None:
                raise LefError(f"line {tokens.line()}: RECT before any LAYER")
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif keyword in ("WIDTH", "CLASS"):
            tokens.statement()
        else:
            # A via or polygon would need the technology or a polygon test,
            # so the check refuses it rather than judge its bounding box.
            raise LefError(f"line {tokens.line()}: {keyword} shapes are not handled")


def read_macro(tokens, name):
    macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": None}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != name:
                raise LefError(f"line {tokens.line()}: END of macro {name} expected")
            return macro
        if keyword == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                raise LefError(f"line {tokens.line()}: SIZE not understood")
            try:
                macro["size"] = (float(words[0]), float(words[2]))
            except ValueError:
                raise LefError(f"line {tokens.line()}: SIZE not understood")
        elif keyword == "ORIGIN":
            words = tokens.statement()
            try:
                macro["origin"] = (float(words[0]), float(words[1]))
            except (IndexError, ValueError):
                raise LefError(f"line {tokens.line()}: ORIGIN not understood")
        elif keyword == "PIN":
            pin_name = tokens.take()
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif keyword == "OBS":
            if macro["obstructions"] is None:
                macro["obstructions"] = []
            geometry(tokens, macro["obstructions"])
        elif keyword == "DENSITY":
            while tokens.take() != "END":
                pass
        else:
            tokens.statement()


def read_pin(tokens, name):
    pin = {"shapes": []}
    while True:
        keyword = tokens.take()
        if keyword == "END":
            if tokens.take() != name:
                raise LefError(f"line {tokens.line()}: END of pin {name} expected")
            return pin
        if keyword == "PORT":
            geometry(tokens, pin["shapes"])
        else:
            tokens.statement()


def read_lef(path):
    tokens = Tokens(open(path).read())
    units = 1000
    macros = {}
    while not tokens.done():
        keyword = tokens.take()
        if keyword == "MACRO":
            name = tokens.take()
            macros[name] = read_macro(tokens, name)
        elif keyword == "UNITS":
            while True:
                word = tokens.take()
                if word == "END" and tokens.peek() == "UNITS":
                    tokens.take()
                    break
                if word == "DATABASE":
                    words = tokens.statement()
                    if len(words) != 2 or not words[1].isdigit():
                        raise LefError(f"line {tokens.line()}: DATABASE units not understood")
                    units = int(words[1])
        elif keyword == "PROPERTYDEFINITIONS":
            tokens.skip_block(keyword)
        elif keyword == "SITE":
            tokens.skip_block(tokens.take())
        elif keyword == "END":
            if tokens.take() != "LIBRARY":
                raise LefError(f"line {tokens.line()}: END LIBRARY expected")
            break
        else:
            tokens.statement()
    return units, macros


# ------------------------------------------------------------------------------
# Ports of the design
# ------------------------------------------------------------------------------
def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def ports_from_list(words):
    ports = []
    for word in words:
        found = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\])?", word)
        if not found:
            ports.append(word)
            continue
        msb, lsb = found.group(2), found.group(3)
        ports += expand(found.group(1), None if msb is None else int(msb), None if lsb is None else int(lsb))
    return ports


def ports_from_def(path):
    """Pin names of the PINS section, checked against its count."""
    declared = None
    names = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if declared is None:
                if words[:1] == ["PINS"]:
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            if words[:1] == ["-"]:
                names.append(words[1].replace("\\", ""))
    if not declared:
        raise LefError(f"{path}: no PINS section or no pins")
    if len(names) != declared:
        raise LefError(f"{path}: PINS gives {declared} pins, {len(names)} read")
    return names


def pin_boxes_from_def(path):
    """Bounding box in um of each placed pin of the PINS section, None if unplaced."""
    text = open(path).read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^\s*PINS (\d+)\s*;(.*?)^\s*END PINS", text, re.M | re.S)
    if not units or not section:
        raise LefError(f"{path}: no UNITS or no PINS section")
    unit = int(units.group(1))
    statements = [statement for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise LefError(f"{path}: PINS gives {section.group(1)} pins, {len(statements)} read")
    boxes = {}
    for statement in statements:
        name = re.match(r"\s*-\s+(\S+)", statement)
        if not name:
            raise LefError(f"{path}: pin not understood: {' '.join(statement.split())[:60]}")
        name = name.group(1).replace("\\", "")
        shapes = re.findall(r"\+ LAYER \S+[^(+]*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not shapes or not places:
            boxes[name] = None
            continue
        if len(places) != 1:
            raise LefError(f"{path}: pin {name} has {len(places)} ports, one is handled")
        x, y, orientation = places[0]
        if orientation != "N":
            raise LefError(f"{path}: pin {name} has orientation {orientation}, only N is handled")
        x, y = int(x), int(y)
        corners = [(x + int(x1), y + int(y1), x + int(x2), y + int(y2)) for x1, y1, x2, y2 in shapes]
        boxes[name] = tuple(value / unit for value in (min(min(box[0], box[2]) for box in corners),
                                                       min(min(box[1], box[3]) for box in corners),
                                                       max(max(box[0], box[2]) for box in corners),
                                                       max(max(box[1], box[3]) for box in corners)))
    return boxes


def ports_from_verilog(path, module):
    """Port bits of a module, declared in its header or its body."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        raise LefError(f"{path}: no module {module}")
    tokens = re.findall(r"\\\S+|\[[^\]]*\]|\w+|[^\s\w]", found.group(1))
    ports = []
    direction = None
    msb = lsb = None
    for token in tokens:
        if token in ("input", "output", "inout"):
            direction, msb, lsb = token, None, None
        elif direction is None:
            continue
        elif token in (";", ")"):
            direction = None
        elif token in ("wire", "reg", "logic", "signed", ","):
            continue
        elif token.startswith("["):
            bounds = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", token)
            if not bounds:
                raise LefError(f"{path}: range {token} not understood")
            msb, lsb = int(bounds.group(1)), int(bounds.group(2))
        else:
            ports += expand(token.lstrip("\\"), msb, lsb)
    if not ports:
        raise LefError(f"{path}: module {module} declares no ports")
    return ports


# ------------------------------------------------------------------------------
# Geometry of the L
# ------------------------------------------------------------------------------
class Outline:
    def __init__(self, width, height, left, bottom, tolerance):
        self.width, self.height = width, height
        self.left, self.bottom = left, bottom
        self.tolerance = tolerance
        self.parts = [(0.0, 0.0, width, bottom), (0.0, bottom, left, height)]

    def enters_notch(self, box):
        """True if the box overlaps x > left, y > bottom by more than the tolerance."""
        return box[2] > self.left + self.tolerance and box[3] > self.bottom + self.tolerance

    def inside(self, box):
        t = self.tolerance
        return (box[0] >= -t and box[1] >= -t and box[2] <= self.width + t and box[3] <= self.height + t
                and not self.enters_notch(box))

    def on_edge(self, edge, box):
        t = self.tolerance
        if edge == "north":
            return abs(box[3] - self.height) <= t and box[2] <= self.left + t
        if edge == "west":
            return abs(box[0]) <= t
        if edge == "east":
            return abs(box[2] - self.width) <= t and box[3] <= self.bottom + t
        if edge == "notch west":
            return abs(box[2] - self.left) <= t and box[1] >= self.bottom - t
        if edge == "notch south":
            return abs(box[3] - self.bottom) <= t and box[0] >= self.left - t
        return edge == "supply"


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    ys = sorted({value for box in boxes for value in (box[1], box[3])})
    area = 0.0
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            if any(b[0] <= middle_x <= b[2] and b[1] <= middle_y <= b[3] for b in boxes):
                area += (x2 - x1) * (y2 - y1)
    return area


def measure_notch(macro, tolerance):
    """Notch corner of the abstract, the part of its box that OVERLAP leaves free."""
    if macro["size"] is None:
        return None, "no SIZE in the macro"
    width, height = macro["size"]
    shapes = [box for layer, box in macro["obstructions"] or [] if layer == OUTLINE_LAYER]
    if not shapes:
        return None, f"no {OUTLINE_LAYER} shape"
    xs = sorted({0.0, width} | {min(max(value, 0.0), width) for box in shapes for value in (box[0], box[2])})
    ys = sorted({0.0, height} | {min(max(value, 0.0), height) for box in shapes for value in (box[1], box[3])})
    free = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            middle_x, middle_y = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] <= middle_x <= b[2] and b[1] <= middle_y <= b[3] for b in shapes):
                free.append((x1, y1, x2, y2))
    if not free:
        return None, f"{OUTLINE_LAYER} covers the whole box"
    bound = (min(b[0] for b in free), min(b[1] for b in free), max(b[2] for b in free), max(b[3] for b in free))
    area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in free)
    whole = (bound[2] - bound[0]) * (bound[3] - bound[1])
    if abs(area - whole) > tolerance * (width + height) or bound[2] < width - tolerance or bound[3] < height - tolerance:
        return None, f"the box outside {OUTLINE_LAYER} is no rectangle at its northeast corner ({shown(bound)})"
    return (bound[0], bound[1]), ""


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def shown(box):
    return " ".join(f"{value:g}" for value in box)


# ------------------------------------------------------------------------------
# Items
# ------------------------------------------------------------------------------
def check_size(macro, outline):
    if macro["size"] is None:
        return False, "no SIZE in the macro", []
    width, height = macro["size"]
    text = f"{width:g} x {height:g}, box {outline.width:g} x {outline.height:g}"
    same = abs(width - outline.width) <= outline.tolerance and abs(height - outline.height) <= outline.tolerance
    return same, text, []


def check_notch(macro, outline):
    obstructions = macro["obstructions"]
    if obstructions is None:
        return False, "no OBS section", []
    if not obstructions:
        return False, "the OBS section holds no rectangle", []
    layers = sorted({layer for layer, _ in obstructions})
    entering = [f"{layer} RECT {shown(box)}" for layer, box in obstructions if outline.enters_notch(box)]
    where = f"x > {outline.left:g}, y > {outline.bottom:g}"
    if entering:
        return False, f"{count(len(entering), 'obstruction rectangle')} in the notch ({where})", entering
    return True, f"none of {len(obstructions)} obstruction rectangles on {len(layers)} layers enters {where}", []


def check_pins(macro, outline):
    pins = macro["pins"]
    if not pins:
        return False, "no PIN section", []
    counts = {edge: 0 for edge in PLAN}
    faults = []
    for name, pin in sorted(pins.items()):
        edge = planned_edge(name)
        if edge is None:
            faults.append(f"{name}: not in the pin plan")
            continue
        if not pin["shapes"]:
            faults.append(f"{name}: no shapes")
            continue
        layer = PLAN[edge]
        for shape_layer, box in pin["shapes"]:
            if layer is not None and shape_layer != layer:
                faults.append(f"{name}: on {shape_layer}, {edge} pins are on {layer}")
            elif not outline.inside(box):
                faults.append(f"{name}: RECT {shown(box)} leaves the L")
            elif not outline.on_edge(edge, box):
                faults.append(f"{name}: RECT {shown(box)} is off the {edge} edge")
        counts[edge] += 1
    if faults:
        return False, f"{count(len(faults), 'fault')} against the pin plan", faults
    spread = ", ".join(f"{edge} {number}" for edge, number in counts.items())
    return True, f"{len(pins)} on their planned edges ({spread})", []


def check_ports(macro, ports):
    pins = macro["pins"]
    expected = set(ports)
    missing = [name for name in ports if name not in pins]
    extra = [name for name in sorted(pins) if name not in expected and planned_edge(name) != "supply"]
    details = [f"{name}: no pin" for name in missing] + [f"{name}: not a port of the design" for name in extra]
    if details:
        text = f"{count(len(missing), 'port')} without a pin, {count(len(extra), 'pin')} not a port"
        return False, text, details
    return True, f"every one of {len(ports)} ports has its pin", []


def check_outline(macro, outline):
    shapes = [box for layer, box in macro["obstructions"] or [] if layer == OUTLINE_LAYER]
    if not shapes:
        return False, f"no {OUTLINE_LAYER} shape", []
    outside = [f"{OUTLINE_LAYER} RECT {shown(box)}" for box in shapes if not outline.inside(box)]
    if outside:
        return False, f"{count(len(outside), OUTLINE_LAYER + ' rectangle')} outside the L", outside
    area = union_area(shapes)
    full = union_area(outline.parts)
    if abs(area - full) > outline.tolerance * (outline.width + outline.height):
        return False, f"{OUTLINE_LAYER} covers {area:.3f} um2 of the L's {full:.3f} um2", []
    return True, f"{OUTLINE_LAYER} covers exactly the L ({full:.1f} um2 in {len(shapes)} rectangles)", []


def check_notch_size(macro, hold):
    corner, reason = measure_notch(macro, hold["tolerance"])
    if corner is None:
        return False, reason, []
    width, height = macro["size"][0] - corner[0], macro["size"][1] - corner[1]
    held_width, held_height = hold["size"]
    text = f"notch {width:g} x {height:g} from {corner[0]:g} {corner[1]:g}, held to {held_width:g} x {held_height:g}"
    same = abs(width - held_width) <= hold["tolerance"] and abs(height - held_height) <= hold["tolerance"]
    return same, text, []


def check_tap_pins(macro, hold):
    source = hold["def"]
    corner, reason = measure_notch(macro, hold["tolerance"])
    if corner is None:
        return False, f"no notch corner to measure from: {reason}", []
    try:
        boxes = pin_boxes_from_def(source)
    except (OSError, UnicodeDecodeError, ValueError, LefError) as error:
        return False, f"{source}: {error}", []
    expected = sorted(name for name in boxes if TAP_LINK.fullmatch(name) and name in hold["ports"])
    if not expected:
        return False, f"no tap link pin of {source} is a port", []
    from_x, from_y = hold["from_notch"]
    faults = []
    for name in expected:
        pin = macro["pins"].get(name)
        if boxes[name] is None:
            faults.append(f"{name}: not placed in {source}")
            continue
        if pin is None or not pin["shapes"]:
            faults.append(f"{name}: no pin")
            continue
        shapes = [box for _, box in pin["shapes"]]
        here = (min(box[0] for box in shapes) - corner[0], min(box[1] for box in shapes) - corner[1],
                max(box[2] for box in shapes) - corner[0], max(box[3] for box in shapes) - corner[1])
        there = (boxes[name][0] - from_x, boxes[name][1] - from_y, boxes[name][2] - from_x, boxes[name][3] - from_y)
        if any(abs(a - b) > hold["tolerance"] for a, b in zip(here, there)):
            faults.append(f"{name}: RECT {shown(here)} from the notch corner, {shown(there)} in {source}")
    faults += [f"{name}: not a pin of {source}" for name in sorted(macro["pins"])
               if TAP_LINK.fullmatch(name) and name not in boxes]
    if faults:
        return False, f"{count(len(faults), 'fault')} against the tap link pins of {source}", faults
    return True, (f"{len(expected)} tap link pins at the offsets from the notch corner that they have in {source} "
                  f"from {from_x:g} {from_y:g}"), []


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL  arguments: {message}")
        print("LEF CHECK FAIL: nothing checked")
        sys.exit(1)


def main():
    parser = Parser()
    parser.add_argument("lef")
    parser.add_argument("--box", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--notch", nargs=2, type=float, required=True, metavar=("LEFT", "BOTTOM"))
    parser.add_argument("--macro", default="zconv")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", metavar="DEF", help="ports from the PINS section")
    source.add_argument("--verilog", metavar="FILE", help="ports of the module named by --macro")
    source.add_argument("--ports", nargs="+", metavar="NAME", help="port names, buses as name[msb:lsb]")
    parser.add_argument("--notch-size", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="size that the abstract's notch must keep")
    parser.add_argument("--tap-pins-from", metavar="DEF", help="pin DEF whose tap link pins keep their place")
    parser.add_argument("--from-notch", nargs=2, type=float, metavar=("LEFT", "BOTTOM"),
                        help="notch corner of the outline of that DEF")
    arguments = parser.parse_args()
    if (arguments.tap_pins_from is None) != (arguments.from_notch is None):
        parser.error("--tap-pins-from and --from-notch go together")

    try:
        if arguments.def_file:
            origin = arguments.def_file
            ports = ports_from_def(origin)
        elif arguments.verilog:
            origin = arguments.verilog
            ports = ports_from_verilog(origin, arguments.macro)
        else:
            origin = "the command line"
            ports = ports_from_list(arguments.ports)
    except (OSError, UnicodeDecodeError, ValueError, LefError) as error:
        print(f"FAIL  ports: {error}")
        print("LEF CHECK FAIL: no port list, nothing checked")
        return 1

    try:
        units, macros = read_lef(arguments.lef)
        if arguments.macro not in macros:
            raise LefError(f"no MACRO {arguments.macro}")
    except (OSError, UnicodeDecodeError, LefError) as error:
        print(f"FAIL  parse: {arguments.lef}: {error}")
        print("LEF CHECK FAIL: the file was not read, nothing else checked")
        return 1
    macro = macros[arguments.macro]
    print(f"PASS  parse: {arguments.lef}, macro {macro['name']}, {len(macro['pins'])} pins, "
          f"{len(ports)} ports from {origin}")

    # Shapes are moved by ORIGIN, as a placer moves them, so the box starts at 0 0.
    origin_x, origin_y = macro["origin"]
    for shapes in [macro["obstructions"] or []] + [pin["shapes"] for pin in macro["pins"].values()]:
        shapes[:] = [(layer, (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y))
                     for layer, box in shapes]

    outline = Outline(*arguments.box, *arguments.notch, 0.5 / units)
    items = [("size", check_size, outline), ("notch", check_notch, outline), ("pins", check_pins, outline),
             ("ports", check_ports, ports), ("outline", check_outline, outline)]

    # A release in a new box may hold the notch and the tap link pins to those of an earlier one.
    hold = {"tolerance": outline.tolerance, "size": arguments.notch_size, "def": arguments.tap_pins_from,
            "from_notch": arguments.from_notch, "ports": set(ports)}
    if arguments.notch_size:
        items.append(("notch_size", check_notch_size, hold))
    if arguments.tap_pins_from:
        items.append(("tap_pins", check_tap_pins, hold))

    failed = []
    for item, check, against in items:
        passed, text, details = check(macro, against)
        print(f"{'PASS' if passed else 'FAIL'}  {item}: {text}")
        for detail in details[:SHOWN]:
            print(f"      {detail}")
        if len(details) > SHOWN:
            print(f"      and {len(details) - SHOWN} more")
        if not passed:
            failed.append(item)

    if failed:
        print(f"LEF CHECK FAIL: {', '.join(failed)}")
        return 1
    held = ", the notch and tap link pins held" if arguments.notch_size or arguments.tap_pins_from else ""
    print(f"LEF CHECK PASS: {macro['name']} is the L with the notch free, every port with its pin on its edge{held}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL  check: {type(error).__name__}: {error}")
        print("LEF CHECK FAIL: the check stopped")
        sys.exit(1)
