# ==============================================================================
# def_wires.py : wires, cells and pins of a routed DEF
# ==============================================================================
# A net's wiring is a set of shapes: wires (joined where they share a track
# and touch), vias and patches. Two layouts route a net alike when its sets
# are equal, so a net rewritten in another order is not counted as moved.
import re
from collections import defaultdict


class DefError(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise DefError(f"{path}: no {name} section")
    return int(match[1]), match[2]


def plain(name):
    return name.replace("\\", "")


def via_layers(name):
    """Lower and upper metal of a via by its name: VIA23, via5_6_..., VIA34_1_2_58_52."""
    match = re.match(r"(?i)via(\d)_?(\d)", name)
    if not match:
        raise DefError(f"via of unknown layers: {name}")
    return f"M{match[1]}", f"M{match[2]}"


_TOKEN = re.compile(r"\(\s*([^)]*?)\s*\)|(\S+)")


def shapes_of(routing, net):
    """Shapes of one net's routing text (the part from '+ ROUTED' on)."""
    shapes = []
    for path in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", routing)[1:]:
        path = re.split(r"\s\+ (?!SHAPE|MASK)", path)[0]
        tokens = _TOKEN.findall(path)
        if not tokens:
            continue
        layer = tokens[0][1]
        if not re.fullmatch(r"M\d+|Pad", layer or ""):
            raise DefError(f"cannot read the wiring of {net}: {path.strip()[:80]}")
        kind, point, pending, skip = "wire", None, None, False
        for numbers, word in tokens[1:]:
            if skip:
                skip = False
                continue
            if word:
                if word == "TAPER":
                    kind = "taper"
                elif word in ("MASK", "TAPERRULE", "SHAPE"):
                    skip = True
                elif word in ("RECT", "VIRTUAL"):
                    pending = word
                elif word.lower().startswith("via"):
                    if point is None:
                        raise DefError(f"via without a point in {net}")
                    shapes.append(("via", word, point[0], point[1], point[0], point[1]))
                    low, high = via_layers(word)
                    layer = high if layer == low else low
                elif word != "+":
                    raise DefError(f"cannot read the wiring of {net}: {word}")
                continue
            values = numbers.split()
            if pending == "RECT":
                dx1, dy1, dx2, dy2 = map(int, values)
                shapes.append(("patch", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                pending = None
                continue
            new = tuple(point[at] if value == "*" else int(value) for at, value in enumerate(values[:2]))
            if point is not None and pending != "VIRTUAL":
                a, b = min(point, new), max(point, new)
                shapes.append((kind, layer, a[0], a[1], b[0], b[1]))
            point, pending = new, None
    return joined(shapes)


def joined(shapes):
    """Wires of one track that touch or overlap become one."""
    tracks = defaultdict(list)
    others = set()
    for shape in shapes:
        what, layer, x1, y1, x2, y2 = shape
        if what in ("wire", "taper") and (x1 == x2) != (y1 == y2):
            if y1 == y2:
                tracks[(what, layer, "y", y1)].append((x1, x2))
            else:
                tracks[(what, layer, "x", x1)].append((y1, y2))
        else:
            others.add(shape)
    for (what, layer, axis, at), spans in tracks.items():
        spans.sort()
        start, end = spans[0]
        merged = []
        for a, b in spans[1:]:
            if a <= end:
                end = max(end, b)
            else:
                merged.append((start, end))
                start, end = a, b
        merged.append((start, end))
        for a, b in merged:
            others.add((what, layer, a, at, b, at) if axis == "y" else (what, layer, at, a, at, b))
    return frozenset(others)


def lengths(shapes):
    """Wire length (dbu) by layer, and the via count."""
    by_layer = defaultdict(int)
    vias = 0
    for what, layer, x1, y1, x2, y2 in shapes:
        if what in ("wire", "taper"):
            by_layer[layer] += (x2 - x1) + (y2 - y1)
        elif what == "via":
            vias += 1
    return dict(by_layer), vias


class Layout:
    """Nets (pins and routing text), cells and units of one DEF."""

    def __init__(self, path):
        self.path = path
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS")
        self.units = int(units[1])
        count, body = section(text, "COMPONENTS", path)
        self.cells = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
            self.cells[plain(name)] = (master, int(x), int(y), orient)
        if len(self.cells) != count:
            raise DefError(f"{path}: {count} components declared, {len(self.cells)} placed read")
        count, body = section(text, "NETS", path)
        self.nets = {}
        for statement in body.split(" ;\n")[:-1] if body.strip() else []:
            statement = statement.strip()
            if not statement.startswith("- "):
                raise DefError(f"{path}: cannot read net statement {statement[:60]}")
            at = statement.find("+ ROUTED")
            head = statement if at < 0 else statement[:at]
            name = plain(head.split()[1])
            pins = tuple(sorted(f"{plain(i)}/{p}" for i, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
            self.nets[name] = (pins, "" if at < 0 else statement[at:])
        if len(self.nets) != count:
            raise DefError(f"{path}: {count} nets declared, {len(self.nets)} read")

    def shapes(self, name):
        return shapes_of(self.nets[name][1], name)


class Lef:
    """Sizes and signal pin rectangles (M1) of the cell masters."""

    def __init__(self, paths):
        self.sizes, self.pins, self.classes = {}, {}, {}
        for path in paths:
            try:
                with open(path) as file:
                    text = file.read()
            except OSError as error:
                raise DefError(f"cannot read {path}: {error.strerror}")
            for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
                kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
                self.classes[name] = kind[1].strip() if kind else ""
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if size:
                    self.sizes[name] = (float(size[1]), float(size[2]))
                rects = []
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
                    if re.search(r"USE (POWER|GROUND)", pin_body):
                        continue
                    for layer, boxes in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin_body, re.S):
                        for box in re.findall(r"RECT ([\d.\s-]+);", boxes):
                            rects.append((pin, layer, *map(float, box.split())))
                self.pins[name] = rects

    def footprint(self, master, x, y, orient, units):
        """Cell box and signal pin boxes in dbu for orientations N and FS (the rows' two)."""
        if master not in self.sizes:
            raise DefError(f"no LEF size of {master}")
        width, height = (round(v * units) for v in self.sizes[master])
        box = (x, y, x + width, y + height)
        pins = []
        for pin, layer, a, b, c, d in self.pins.get(master, []):
            a, b, c, d = (round(v * units) for v in (a, b, c, d))
            if orient in ("N", "R0"):
                pins.append((pin, layer, x + a, y + b, x + c, y + d))
            elif orient in ("FS", "MX"):
                pins.append((pin, layer, x + a, y + height - d, x + c, y + height - b))
            else:
                raise DefError(f"orientation {orient} of a {master} is not handled")
        return box, pins
