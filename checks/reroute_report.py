#!/usr/bin/env python3
# ==============================================================================
# reroute_report.py : released nets that a change rerouted, with their slack
# ==============================================================================
import argparse
import math
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_wires import DefError, Layout, Lef, lengths, via_layers  # noqa: E402

# Track pitch (dbu) of each routing layer of the kit's technology LEF
PITCH = {"M1": 36, "M2": 36, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64, "M8": 80, "M9": 80}
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


class ReportError(Exception):
    pass


def status(word, name, text):
    print(f"{word:<5} {name:<12} {text}", flush=True)


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def shape_layers(shape):
    return via_layers(shape[1]) if shape[0] == "via" else (shape[1],)


def box_distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    return math.hypot(dx, dy)


class Spares:
    """Cells and nets that the change added, with their boxes and shapes."""

    def __init__(self, before, after, lef):
        self.cells, self.fill = {}, 0
        for name in after.cells.keys() - before.cells.keys():
            master, x, y, orient = after.cells[name]
            if lef.classes.get(master, "").endswith("SPACER"):
                self.fill += 1
                continue
            self.cells[name] = lef.footprint(master, x, y, orient, after.units)
        self.by_layer = defaultdict(list)
        self.nets = sorted(after.nets.keys() - before.nets.keys())
        for net in self.nets:
            for shape in after.shapes(net):
                for layer in shape_layers(shape):
                    self.by_layer[layer].append((shape[2:], net))
        self.pins = [(pin_box[2:], cell, pin_box[0]) for cell, (_, pins) in self.cells.items()
                     for pin_box in pins if pin_box[1] == "M1"]
        # a coarse grid keeps the searches short
        self.grid = defaultdict(list)
        for name, (box, _) in self.cells.items():
            for key in self._keys(box, 2000):
                self.grid[key].append(name)

    @staticmethod
    def _keys(box, margin):
        step = 5000
        for gx in range((box[0] - margin) // step, (box[2] + margin) // step + 1):
            for gy in range((box[1] - margin) // step, (box[3] + margin) // step + 1):
                yield gx, gy

    def nearest_cell(self, shapes):
        best = (math.inf, "-")
        for shape in shapes:
            box = shape[2:]
            candidates = {name for key in self._keys(box, 2000) for name in self.grid.get(key, ())}
            for name in candidates or self.cells:
                best = min(best, (box_distance(box, self.cells[name][0]), name))
        return best

    def nearest_tie_shape(self, shape):
        best = (math.inf, "-", "")
        for layer in shape_layers(shape):
            for other, net in self.by_layer.get(layer, ()):
                best = min(best, (box_distance(shape[2:], other), net, layer))
        return best

    def pins_under(self, shape):
        if "M2" not in shape_layers(shape) and "M1" not in shape_layers(shape):
            return []
        return sorted((cell, pin) for box, cell, pin in self.pins if box_distance(shape[2:], box) == 0)


def cause_of(gone, new, spares):
    """Why the router moved a net, from the shapes it lost."""
    gone = sorted(gone)
    ties = [(spares.nearest_tie_shape(shape), shape) for shape in gone]
    on_track = [(d, net, layer) for (d, net, layer), _ in ties if layer and d == 0]
    if on_track:
        _, net, layer = min(on_track)
        return "tie-track", f"{net} runs on its old {layer} track"
    beside = [(d, net, layer) for (d, net, layer), _ in ties if layer and d <= PITCH.get(layer, 36)]
    if beside:
        d, net, layer = min(beside)
        return "tie-adjacent", f"{net} on {layer} {d / 1000:.3f} um from its old wire"
    access = [shape for shape in gone if shape[0] == "via" and shape[1].upper().startswith(("VIA12", "VIA1_2"))]
    if access:
        d, cell = spares.nearest_cell(access)
        if d <= 500:
            return "own-access", f"its pin access via moved, {cell} {d / 1000:.3f} um away"
    pins = sorted(pin for shape in gone for pin in spares.pins_under(shape))
    if pins:
        cell, pin = pins[0]
        return "over-pin", f"ran over {cell}/{pin}"
    d, cell = spares.nearest_cell(gone or sorted(new))
    return "repair", f"ripped up in the repair near {cell} ({d / 1000:.3f} um)"


def released_changes(before, after, spares):
    """Released nets whose wiring differs, with their geometry figures."""
    rows = []
    common = sorted(before.nets.keys() & after.nets.keys())
    for name in common:
        if before.nets[name][1] == after.nets[name][1]:
            continue
        old, now = before.shapes(name), after.shapes(name)
        if old == now:
            continue
        gone, new = old - now, now - old
        (length_old, vias_old), (length_new, vias_new) = lengths(old), lengths(now)
        layers = sorted({layer for shape in gone | new for layer in shape_layers(shape)})
        distance, cell = spares.nearest_cell(gone | new)
        cause, detail = cause_of(gone, new, spares)
        rows.append({
            "net": name,
            "pins_changed": before.nets[name][0] != after.nets[name][0],
            "length_before": sum(length_old.values()) / before.units,
            "length_after": sum(length_new.values()) / after.units,
            "by_layer_before": {k: v / before.units for k, v in length_old.items()},
            "by_layer_after": {k: v / after.units for k, v in length_new.items()},
            "vias_before": vias_old, "vias_after": vias_new,
            "layers": layers, "shapes_gone": len(gone), "shapes_new": len(new),
            "distance": distance / after.units, "cell": cell, "cause": cause, "detail": detail,
        })
    return rows


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
def spef_figures(path, wanted):
    """Total capacitance (fF) and summed resistance (ohm) of the wanted nets."""
    figures, numbers = {}, {}
    scale_c = scale_r = None
    section, current = None, None
    try:
        with open(path) as file:
            for line in file:
                if line.startswith("*"):
                    word = line.split(maxsplit=1)[0]
                    if word == "*C_UNIT":
                        value, unit = line.split()[1:3]
                        scale_c = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
                    elif word == "*R_UNIT":
                        value, unit = line.split()[1:3]
                        scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                    elif word == "*NAME_MAP":
                        section = "names"
                    elif word == "*D_NET":
                        _, number, total = line.split()[:3]
                        current = numbers.get(number) or (number if number in wanted else None)
                        if current:
                            figures[current] = [float(total) * scale_c, 0.0]
                        section = "net"
                    elif word in ("*CONN", "*CAP", "*RES"):
                        section = word
                    elif word == "*END":
                        current, section = None, None
                    elif section == "names" and re.fullmatch(r"\*\d+", word):
                        name = line.split(maxsplit=1)[1].strip().replace("\\", "")
                        if name in wanted:
                            numbers[word] = name
                    elif section == "names":
                        section = None
                elif current and section == "*RES" and line.strip():
                    figures[current][1] += float(line.split()[3]) * scale_r
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        raise ReportError(f"cannot read the parasitics {path}: {error}")
    if scale_c is None or scale_r is None:
        raise ReportError(f"cannot read the parasitics {path}: no *C_UNIT or *R_UNIT")
    missing = wanted - figures.keys()
    if missing:
        raise ReportError(f"{path} has no parasitics of {len(missing)} nets, among them {sorted(missing)[0]}")
    return figures


# ------------------------------------------------------------------------------
# Timing sessions
# ------------------------------------------------------------------------------
def run(command, env, log, timeout):
    with open(log, "w") as file:
        try:
            done = subprocess.run(command, env=env, stdout=file, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return 124
        except OSError as error:
            file.write(f"cannot start {command[0]}: {error}\n")
            return 127
    return done.returncode


def read_session(path, label, nets):
    """Sections of one session's output; a file without its end line is incomplete."""
    session = {"endpoint": {}, "net": {}, "cone": defaultdict(set), "path": {}, "stage": defaultdict(list),
               "worst": None, "reference": [], "detailed": {}}
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise ReportError(f"{label}: cannot read {path}: {error.strerror}")
    if "end" not in lines:
        raise ReportError(f"{label}: {path} has no end line")
    for line in lines:
        words = line.split("\t")
        kind = words[0]
        if kind == "worst":
            session["worst"] = float(words[3])
        elif kind == "reference":
            session["reference"].append((words[2], words[3]))
        elif kind == "endpoint":
            session["endpoint"][words[4]] = float(words[3])
        elif kind == "net":
            slack = None if words[4] == "none" else float(words[4])
            session["net"][words[1]] = (slack, words[5], words[6], words[7] if len(words) > 7 else None)
        elif kind == "cone":
            session["cone"][words[1]].add(words[2])
        elif kind == "path":
            session["path"][words[1]] = {"slack": float(words[4]), "start": words[5], "end": words[6],
                                         "launch": 0.0, "capture": float(words[7]), "check": float(words[8]),
                                         "arrival": float(words[9]), "required": float(words[10])}
            session["detailed"].setdefault(words[6], words[1])
        elif kind == "launch":
            session["path"][words[1]]["launch"] = float(words[2])
        elif kind == "stage":
            session["stage"][words[1]].append({"pin": words[2], "edge": words[3], "arrival": float(words[4]),
                                               "slew": float(words[5]), "net": words[6], "cell": words[7]})
    for section in ("worst", "endpoint", "path") + (("net",) if nets else ()):
        if not session[section]:
            raise ReportError(f"{label}: {path} has no {section} section")
    return session


def stages(session, path_id):
    """(pin, kind, cell or net, edge, increment ps, slew) of a detailed path."""
    points = session["stage"][path_id]
    rows = []
    for at, point in enumerate(points):
        if at == 0:
            kind, what = "start", point["cell"]
            increment = point["arrival"] - session["path"][path_id]["launch"]
        elif points[at - 1]["pin"].rsplit("/", 1)[0] == point["pin"].rsplit("/", 1)[0] and point["cell"] != "port":
            kind, what = "cell", point["cell"]
            increment = point["arrival"] - points[at - 1]["arrival"]
        else:
            kind, what = "wire", point["net"]
            increment = point["arrival"] - points[at - 1]["arrival"]
        rows.append((point["pin"], kind, what, point["edge"], increment, point["slew"], point["net"]))
    return rows


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def fmt(value, width=8, digits=2):
    return f"{'-':>{width}}" if value is None else f"{value:{width}.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description="Released nets that a change rerouted, with their slack")
    parser.add_argument("--before", required=True, help="layout folder before the change (final.def, final.spef)")
    parser.add_argument("--after", required=True, help="layout folder after the change")
    parser.add_argument("--before-def", help="DEF before, instead of BEFORE/final.def")
    parser.add_argument("--after-def", help="DEF after, instead of AFTER/final.def")
    parser.add_argument("--out", required=True, help="folder for the sessions and the report")
    parser.add_argument("--parasitics", choices=("layout", "signoff"), default="layout",
                        help="the layouts' own SPEF (default), or each DEF extracted as the sign-off does")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--threads", type=int, default=4, help="sessions at once, one thread each")
    parser.add_argument("--window", type=float, default=10.0, help="paths within this many ps of the worst are detailed")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    modes = [mode for mode in args.modes.split(",") if mode]
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    failures = []

    # --------------------------------------------------------------------------
    # Inputs and geometry
    # --------------------------------------------------------------------------
    layouts = {}
    try:
        for label, folder, given in (("before", args.before, args.before_def), ("after", args.after, args.after_def)):
            if not os.path.isdir(folder) and not given:
                raise ReportError(f"{label}: no layout folder {folder}")
            layouts[label] = Layout(given or os.path.join(folder, "final.def"))
        lef = Lef([os.path.join(platform, "lef", f"asap7sc7p5t_28_{f}_1x_220121a.lef") for f in ("L", "R", "SL")])
    except (DefError, ReportError) as error:
        status("FAIL", "inputs", f"cannot read a layout: {error}")
        print("REROUTE REPORT FAIL: an input cannot be read")
        return 1
    before, after = layouts["before"], layouts["after"]
    status("INFO", "inputs", f"before {before.path} ({len(before.cells)} components, {len(before.nets)} nets), "
                             f"after {after.path} ({len(after.cells)} components, {len(after.nets)} nets)")

    try:
        spares = Spares(before, after, lef)
        rows = released_changes(before, after, spares)
    except DefError as error:
        status("FAIL", "wiring", str(error))
        print("REROUTE REPORT FAIL: a section cannot be read")
        return 1
    removed = sorted(before.nets.keys() - after.nets.keys())
    odd = [net for net in spares.nets if not net.startswith("spare_")]
    moved_cells = [name for name in before.cells.keys() & after.cells.keys()
                   if before.cells[name] != after.cells[name] and not before.cells[name][0].startswith("FILLER")]
    status("INFO", "change", f"{len(spares.cells)} cells (besides {spares.fill} fill) and {len(spares.nets)} nets added "
                             f"({len(odd)} of the nets not named spare_*), {len(removed)} nets removed, "
                             f"{len(moved_cells)} released cells moved or resized")
    status("INFO", "rerouted", f"{len(spares.nets) + len(rows)} nets with wiring that differs: {len(spares.nets)} added "
                               f"(tie nets), {len(rows)} released nets rerouted")
    causes = defaultdict(int)
    for row in rows:
        causes[row["cause"]] += 1
    status("INFO", "causes", ", ".join(f"{cause} {count}" for cause, count in sorted(causes.items(), key=lambda c: -c[1])))

    # --------------------------------------------------------------------------
    # Parasitics and timing sessions
    # --------------------------------------------------------------------------
    nets_file = os.path.join(args.out, "rerouted_nets.txt")
    with open(nets_file, "w") as file:
        file.write("".join(f"{row['net']}\n" for row in rows))
    env = dict(os.environ)
    env.setdefault("FLOW_DIR", "flow/zconv")
    env.setdefault("FLOW_LIB", "flow/lib")
    spefs = {}
    extractions = []
    for label, folder in (("before", args.before), ("after", args.after)):
        for _, corner, _ in CHECKS:
            if args.parasitics == "signoff":
                spefs[label, corner] = os.path.join(args.out, f"{label}_signoff.spef")
            else:
                view = os.path.join(folder, "views", f"zconv_{corner}.spef")
                spefs[label, corner] = view if os.path.exists(view) else os.path.join(folder, "final.spef")
        if args.parasitics == "signoff":
            extractions.append((label, layouts[label].path, spefs[label, "SS"]))
            if os.path.exists(spefs[label, "SS"]):
                os.remove(spefs[label, "SS"])

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {pool.submit(run, [args.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit",
                                  "checks/reroute_extract.tcl"],
                            dict(env, CHECK_DEF=path, CHECK_SPEF_OUT=spef), spef + ".log", args.timeout): label
                for label, path, spef in extractions}
        for job, label in jobs.items():
            if job.result() != 0:
                failures.append(f"extraction of {label} failed, see {spefs[label, 'SS']}.log")
    for key, spef in sorted(spefs.items()):
        if not os.path.exists(spef):
            failures.append(f"{key[0]} at {key[1]}: no parasitics {spef}")
    if failures:
        for failure in failures:
            status("FAIL", "parasitics", failure)
        print("REROUTE REPORT FAIL: an input cannot be read")
        return 1
    for label in ("before", "after"):
        status("INFO", "parasitics", f"{label}: " + ", ".join(f"{corner} {spefs[label, corner]}" for _, corner, _ in CHECKS))

    sessions = {}
    tasks = []
    for label in ("before", "after"):
        for check, corner, side in CHECKS:
            for mode in modes:
                out = os.path.join(args.out, f"{label}_{corner}_{mode}.tsv")
                session_env = dict(env, CHECK_DEF=layouts[label].path, CHECK_SPEF=spefs[label, corner],
                                   CHECK_CORNER=corner, CHECK_MODE=mode, CHECK_SIDE=side, CHECK_NETS=nets_file,
                                   CHECK_OUT=out, CHECK_WINDOW=str(args.window))
                tasks.append(((label, check, mode), out, session_env))
    for _, out, _ in tasks:
        if os.path.exists(out):
            os.remove(out)
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {pool.submit(run, [args.openroad, "-threads", "1", "-no_init", "-no_splash", "-exit",
                                  "checks/reroute_timing.tcl"], session_env, out[:-4] + ".log", args.timeout):
                (key, out) for key, out, session_env in tasks}
        for job, (key, out) in jobs.items():
            code = job.result()
            name = "/".join(key)
            if code != 0:
                failures.append(f"session {name} exited {code}, see {out[:-4]}.log")
                continue
            try:
                sessions[key] = read_session(out, name, rows)
            except ReportError as error:
                failures.append(str(error))
    if failures:
        for failure in failures:
            status("FAIL", "timing", failure)
        print("REROUTE REPORT FAIL: a session or a section cannot be read")
        return 1
    status("INFO", "timing", f"{len(tasks)} sessions, one layout, corner and mode each, "
                             f"{time.time() - started:.0f} s so far")

    # A net left with its driver alone has no wire, so no parasitics.
    try:
        caps = {}
        for label in ("before", "after"):
            nets = layouts[label].nets
            wired = {row["net"] for row in rows if row["net"] in nets and len(nets[row["net"]][0]) > 1}
            caps[label] = spef_figures(spefs[label, "SS"], wired)
            for row in rows:
                if row["net"] not in wired:
                    caps[label][row["net"]] = [0.0, 0.0]
    except ReportError as error:
        status("FAIL", "parasitics", str(error))
        print("REROUTE REPORT FAIL: an input cannot be read")
        return 1

    # --------------------------------------------------------------------------
    # Slack by net
    # --------------------------------------------------------------------------
    rerouted = {row["net"] for row in rows}
    for row in rows:
        net = row["net"]
        row["cap_before"], row["res_before"] = caps["before"].get(net, (None, None))
        row["cap_after"], row["res_after"] = caps["after"].get(net, (None, None))
        for check, _, _ in CHECKS:
            for mode in modes:
                old = sessions["before", check, mode]["net"].get(net)
                now = sessions["after", check, mode]["net"].get(net)
                if old is None or now is None:
                    failures.append(f"net {net} missing from the {check}/{mode} sessions")
                    continue
                row[f"{check}_{mode}"] = (old[0], now[0], old[2], now[2], old[3], now[3])
                cone = sessions["after", check, mode]["cone"].get(net, set()) | \
                    sessions["before", check, mode]["cone"].get(net, set())
                losses = [(sessions["before", check, mode]["endpoint"][pin] -
                           sessions["after", check, mode]["endpoint"][pin], pin) for pin in cone
                          if pin in sessions["before", check, mode]["endpoint"]
                          and pin in sessions["after", check, mode]["endpoint"]]
                row[f"cone_{check}_{mode}"] = max(losses) if losses else (None, "-")
                row[f"cone_size_{check}_{mode}"] = len(cone)
    if failures:
        for failure in failures:
            status("FAIL", "nets", failure)
        print("REROUTE REPORT FAIL: a section cannot be read")
        return 1

    def slack_key(row):
        values = [row[f"setup_{mode}"][1] for mode in modes if row[f"setup_{mode}"][1] is not None]
        return min(values) if values else math.inf

    def loss(pair):
        return None if None in pair[:2] else pair[0] - pair[1]

    rows.sort(key=lambda row: (slack_key(row), row["net"]))
    print()
    print("Rerouted released nets by their least setup slack after the change (um, fF, ohm)")
    head = (f"{'net':<26} {'length b>a':^15} {'vias b>a':^9} {'C b>a':^13} {'R b>a':^13} {'nearest added cell, um':<26} "
            f"{'cause':<12} detail")
    print(head)
    print("-" * 150)
    for row in rows:
        print(f"{row['net']:<26} {row['length_before']:7.2f}>{row['length_after']:<7.2f} "
              f"{row['vias_before']:>4}>{row['vias_after']:<4} {fmt(row['cap_before'], 6)}>{fmt(row['cap_after'], 6).strip():<6} "
              f"{fmt(row['res_before'], 6, 0)}>{fmt(row['res_after'], 6, 0).strip():<6} "
              f"{row['cell'][:18]:<18} {row['distance']:7.3f} {row['cause']:<12} {row['detail']}")

    print()
    print("Slack (ps) of the worst path through each net, before > after, and the largest loss at any endpoint")
    print("that the net reaches; '-' where no constrained path runs through the net (clock nets)")
    head = f"{'net':<26} " + " ".join(f"{check + ' ' + mode + ' b>a':^21}" for check, _, _ in CHECKS for mode in modes) + \
        f" {'reached, setup':>15} {'reached, hold':>14}"
    print(head)
    print("-" * len(head))
    for row in rows:
        cells = []
        for check, _, _ in CHECKS:
            for mode in modes:
                old, now = row[f"{check}_{mode}"][:2]
                cells.append(f"{fmt(old, 10)}>{fmt(now, 10).strip():<10}")
        reached = []
        for check, _, _ in CHECKS:
            values = [row[f"cone_{check}_{mode}"][0] for mode in modes if row[f"cone_{check}_{mode}"][0] is not None]
            reached.append(max(values) if values else None)
        print(f"{row['net']:<26} " + " ".join(cells) + f" {fmt(reached[0], 15)} {fmt(reached[1], 14)}")

    table = os.path.join(args.out, "rerouted_nets.tsv")
    with open(table, "w") as file:
        columns = ["net", "length_before", "length_after", "vias_before", "vias_after", "cap_before", "cap_after",
                   "res_before", "res_after", "layers", "distance", "cell", "cause", "detail"]
        slack_columns = [f"{c}_{m}" for c, _, _ in CHECKS for m in modes]
        file.write("\t".join(columns + [f"{c}_{w}" for c in slack_columns for w in ("before", "after")] +
                             [f"cone_{c}_loss" for c in slack_columns] + [f"cone_{c}_endpoint" for c in slack_columns]) + "\n")
        for row in rows:
            values = [row[c] if not isinstance(row[c], (list, float)) else
                      (",".join(row[c]) if isinstance(row[c], list) else f"{row[c]:.4f}") for c in columns]
            for c in slack_columns:
                old, now = row[c][:2]
                values += ["-" if old is None else f"{old:.4f}", "-" if now is None else f"{now:.4f}"]
            values += ["-" if row[f"cone_{c}"][0] is None else f"{row[f'cone_{c}'][0]:.4f}" for c in slack_columns]
            values += [row[f"cone_{c}"][1] for c in slack_columns]
            file.write("\t".join(str(v) for v in values) + "\n")

    # --------------------------------------------------------------------------
    # Worst paths, stage by stage
    # --------------------------------------------------------------------------
    for check, corner, side in CHECKS:
        old_session, new_session = sessions["before", check, "func"], sessions["after", check, "func"]
        for label, session in (("after", new_session), ("before", old_session)):
            first = min(session["path"], key=lambda i: session["path"][i]["slack"])
            endpoint = session["path"][first]["end"]
            if label == "before" and endpoint == min(new_session["path"].values(), key=lambda p: p["slack"])["end"]:
                continue
            old_id, new_id = old_session["detailed"].get(endpoint), new_session["detailed"].get(endpoint)
            if old_id is None or new_id is None:
                status("FAIL", "paths", f"{check}: the path to {endpoint} is not detailed in both layouts "
                                        f"(widen --window)")
                print("REROUTE REPORT FAIL: a section cannot be read")
                return 1
            old_path, new_path = old_session["path"][old_id], new_session["path"][new_id]
            print()
            print(f"Worst {check} path at {corner} (func) of the layout {label} the change: "
                  f"{new_path['start']} to {endpoint}")
            print(f"  slack {old_path['slack']:+.2f} ps before, {new_path['slack']:+.2f} ps after "
                  f"({new_path['slack'] - old_path['slack']:+.2f}); worst of the layout {old_session['worst']:+.2f} "
                  f"before, {new_session['worst']:+.2f} after")
            old_rows, new_rows = stages(old_session, old_id), stages(new_session, new_id)
            if [r[0] for r in old_rows] != [r[0] for r in new_rows]:
                status("INFO", "paths", f"the path to {endpoint} runs through other pins before the change")
            print(f"  {'pin':<36} {'':<5} {'cell or net':<24} {'before':>9} {'after':>9} {'delta':>7} "
                  f"{'slew b':>7} {'slew a':>7}")
            launch = (old_path["launch"], new_path["launch"])
            print(f"  {'launch clock latency':<36} {'':<5} {'':<24} {launch[0]:9.3f} {launch[1]:9.3f} "
                  f"{launch[1] - launch[0]:+7.3f}")
            by_pin = {r[0]: r for r in old_rows}
            for pin, kind, what, edge, increment, slew, net in new_rows:
                old = by_pin.get(pin)
                mark = " *" if kind == "wire" and net in rerouted else ""
                if kind == "cell" and net in rerouted:
                    mark = " >"
                before_increment = old[4] if old else None
                delta = None if old is None else increment - old[4]
                print(f"  {pin[:36]:<36} {kind:<5} {(what + mark)[:24]:<24} {fmt(before_increment, 9, 3)} "
                      f"{increment:9.3f} {fmt(delta, 7, 3)} {fmt(old[5] if old else None, 7)} {slew:7.2f}")
            for name, key in (("data arrival", "arrival"), ("capture clock latency", "capture"),
                              (f"{'setup' if side == 'max' else 'hold'} time", "check"), ("data required", "required")):
                print(f"  {name:<36} {'':<5} {'':<24} {old_path[key]:9.3f} {new_path[key]:9.3f} "
                      f"{new_path[key] - old_path[key]:+7.3f}")
            other = [(old_path["required"] - old_path["capture"] + (old_path["check"] if side == "max" else -old_path["check"])),
                     (new_path["required"] - new_path["capture"] + (new_path["check"] if side == "max" else -new_path["check"]))]
            print(f"  {'clock edge, uncertainty and CRPR':<36} {'':<5} {'':<24} {other[0]:9.3f} {other[1]:9.3f} "
                  f"{other[1] - other[0]:+7.3f}")
            print("  (* a rerouted net's wire, > the cell that drives a rerouted net; a port's start is its input")
            print("  delay counted from the clock arrival at the register that the port budgets count from)")
            for session_label, session in (("before", old_session), ("after", new_session)):
                for mode_clock, pin in session["reference"]:
                    print(f"  port budgets {session_label}: {mode_clock} counts from {pin}")

    # --------------------------------------------------------------------------
    # Margin
    # --------------------------------------------------------------------------
    print()
    print("Slack loss (ps, before less after), largest first; 'start' is the change of the start point's arrival")
    margins = {}
    for check, corner, side in CHECKS:
        through, reached, elsewhere = [], [], []
        for mode in modes:
            old_session, new_session = sessions["before", check, mode], sessions["after", check, mode]
            print(f"  {check} at {corner}, {mode}: worst slack {old_session['worst']:+.2f} before, "
                  f"{new_session['worst']:+.2f} after")
            cones = set()
            for row in rows:
                value = loss(row[f"{check}_{mode}"])
                if value is not None:
                    old_id, new_id = row[f"{check}_{mode}"][4:6]
                    shift = new_session["stage"][new_id][0]["arrival"] - old_session["stage"][old_id][0]["arrival"]
                    through.append((value, f"path through {row['net']} from {new_session['path'][new_id]['start']} "
                                           f"to {row[f'{check}_{mode}'][3]}, start {shift:+.2f}", mode))
                for side_name in ("before", "after"):
                    cones |= sessions[side_name, check, mode]["cone"].get(row["net"], set())
            for pin, slack in new_session["endpoint"].items():
                if pin not in old_session["endpoint"]:
                    continue
                value = old_session["endpoint"][pin] - slack
                owners = [row["net"] for row in rows if pin in new_session["cone"].get(row["net"], ())]
                if pin in cones:
                    reached.append((value, f"{pin} (reached by {', '.join(owners[:3]) or 'a net'})", mode))
                else:
                    elsewhere.append((value, pin, mode))
        for title, entries in (("worst path through a rerouted net", through),
                               ("endpoint that a rerouted net reaches", reached),
                               ("endpoint that no rerouted net reaches", elsewhere)):
            entries.sort(key=lambda entry: -entry[0])
            print(f"  {check} at {corner}, {title}:")
            for value, what, mode in entries[:5]:
                print(f"    {value:6.2f}  {mode:<5} {what}")
        largest = max([entry[0] for entry in through + reached] + [0.0])
        margins[check] = (largest, math.ceil(largest * 2 - 1e-9) / 2, max([e[0] for e in elsewhere] + [0.0]))
    for check, corner, _ in CHECKS:
        largest, margin, background = margins[check]
        status("INFO", "margin", f"{check} at {corner}: {margin:.1f} ps; a rerouted released net's paths lost "
                                 f"{largest:.2f} ps at most, endpoints that no such net reaches {background:.2f} ps")
    status("INFO", "files", f"{table}, sessions in {args.out}")
    print(f"REROUTE REPORT PASS: {len(rows)} released nets rerouted, {len(spares.nets)} nets added, "
          f"{time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
