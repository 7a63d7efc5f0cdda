#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py : scan chains traced in a netlist and shifted
# ==============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 24
FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(CK)?INV")
# A match needs 128 bits or more after the chain fills, far past chance.
MIN_WINDOW = 128

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------
def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"line {line}: unexpected character {value!r}")
        if kind not in ("space", "comment"):
            yield kind, value.lstrip("\\") if kind == "name" else value, line
        line += value.count("\n")


def statements(text):
    statement = []
    for token in tokens(text):
        if token[1] == ";" and token[0] == "symbol":
            yield statement
            statement = []
        elif token[0] == "name" and token[1] == "endmodule" and not statement:
            continue
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"line {statement[0][2]}: statement without ';'")


def net_reference(items, position):
    # a constant or concatenation gives no net
    kind, value, line = items[position]
    if kind in ("constant", "number"):
        return None, position + 1
    if kind == "symbol" and value == "{":
        depth = 0
        while position < len(items):
            if items[position][1] == "{":
                depth += 1
            elif items[position][1] == "}":
                depth -= 1
                if depth == 0:
                    return None, position + 1
            position += 1
        raise NetlistError(f"line {line}: open concatenation")
    if kind != "name":
        raise NetlistError(f"line {line}: net expected, found {value!r}")
    if position + 3 < len(items) and items[position + 1][1] == "[" and items[position + 3][1] == "]":
        return f"{value}[{items[position + 2][1]}]", position + 4
    return value, position + 1


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    aliases = []
    module = None
    for items in statements(text):
        word = items[0][1]
        line = items[0][2]
        if word == "module":
            if module is not None:
                raise NetlistError(f"line {line}: more than one module")
            module = items[1][1]
        elif word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        elif word == "assign":
            left, position = net_reference(items, 1)
            if items[position][1] != "=":
                raise NetlistError(f"line {line}: assign without '='")
            right, position = net_reference(items, position + 1)
            if position != len(items):
                raise NetlistError(f"line {line}: assign not understood")
            if left and right:
                aliases.append((left, right))
        elif items[0][0] == "name" and len(items) >= 3 and items[1][0] == "name" and items[2][1] == "(":
            pins = {}
            position = 3
            while items[position][1] != ")":
                if items[position][1] != "." or items[position + 2][1] != "(":
                    raise NetlistError(f"line {items[position][2]}: pin connection not understood")
                pin = items[position + 1][1]
                position += 3
                if items[position][1] == ")":
                    net = None
                else:
                    net, position = net_reference(items, position)
                if items[position][1] != ")":
                    raise NetlistError(f"line {items[position][2]}: pin {pin} not closed")
                position += 1
                if net is not None:
                    pins[pin] = net
                if items[position][1] == ",":
                    position += 1
            if position != len(items) - 1:
                raise NetlistError(f"line {line}: text after the pins of {items[1][1]}")
            instances[items[1][1]] = (word, pins)
        else:
            raise NetlistError(f"line {line}: statement not understood: {word}")
    if module is None or not instances:
        raise NetlistError("no module with instances")
    return instances, aliases


# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------
class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.parent[left] = right

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def trace(instances, aliases, spare_prefix=""):
    nets = Nets(aliases)
    loads = {}
    flops = set()
    spares = set()
    for name, (master, pins) in instances.items():
        if FLOP.match(master):
            if spare_prefix and name.startswith(spare_prefix):
                spares.add(name)
            else:
                flops.add(name)
            if "SI" in pins:
                loads.setdefault(nets.find(pins["SI"]), []).append(("flop", name))
        elif (BUFFER.match(master) or INVERTER.match(master)) and "A" in pins and "Y" in pins:
            loads.setdefault(nets.find(pins["A"]), []).append(("gate", name))

    def next_stops(net):
        # SI pins and scan outputs behind buffers and inverters
        stops = []
        pending = [(nets.find(net), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                stops.append(("port", int(port.group(1)), inversions))
            for kind, name in loads.get(net, []):
                if kind == "flop":
                    stops.append(("flop", name, inversions))
                else:
                    master, pins = instances[name]
                    pending.append((nets.find(pins["Y"]), inversions + bool(INVERTER.match(master))))
        return stops

    chains = []
    visited = {}
    for chain in range(CHAINS):
        record = {"chain": chain, "length": 0, "inversions": 0, "first": None,
                  "last": None, "end": None, "problems": []}
        net = f"scan_in[{chain}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = record["last"] or net
                found = ", ".join(f"{kind} {name}" for kind, name, _ in stops) or "nothing"
                record["problems"].append(f"after {where} the chain reaches {found}")
                break
            kind, name, inversions = stops[0]
            record["inversions"] += inversions
            if kind == "port":
                record["end"] = name
                if name != chain:
                    record["problems"].append(f"ends on scan_out[{name}]")
                break
            if name in visited:
                record["problems"].append(f"{name} is already on chain {visited[name]}")
                break
            visited[name] = chain
            if name in spares:
                record["problems"].append(f"spare flop {name} is on the chain")
            record["length"] += 1
            record["first"] = record["first"] or name
            record["last"] = name
            net = instances[name][1].get("QN")
            if net is None:
                record["problems"].append(f"{name} has no QN net")
                break
        record["length_known"] = not record["problems"]
        chains.append(record)
    return chains, len(flops), len(flops - visited.keys()), len(spares), len(spares & visited.keys())


def command_trace(arguments):
    out = Path(arguments.dir)
    try:
        instances, aliases = read_netlist(arguments.netlist)
    except (OSError, NetlistError, IndexError) as error:
        print(f"SCAN SHIFT FAIL: cannot read {arguments.netlist}: {error}")
        return 1
    chains, flop_count, unchained, spare_count, spares_chained = trace(instances, aliases, arguments.spare_prefix)
    summary = {"netlist": arguments.netlist, "flops": flop_count, "unchained": unchained,
               "spares": spare_count, "spares_chained": spares_chained, "chains": chains}
    (out / "chains.json").write_text(json.dumps(summary, indent=1))

    files = [arguments.bench, arguments.netlist] + arguments.models
    files += Path(arguments.cells).read_text().split()
    files.append(f"+dump={out / 'shift.dump'}")
    (out / "shift.f").write_text("\n".join(files) + "\n")
    print(f"traced {len(chains)} chains, {flop_count} flops, {unchained} on no chain, "
          f"{spare_count} spare flops apart")
    return 0


# ------------------------------------------------------------------------------
# Shift results
# ------------------------------------------------------------------------------
def read_dump(path):
    rows = []
    ended = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields[:1] == ["chains"] and len(fields) == 4 and number == 1:
            if int(fields[1]) != CHAINS:
                raise ValueError(f"dump has {fields[1]} chains")
            cycles = int(fields[3])
        elif fields[:1] == ["end"] and len(fields) == 2:
            ended = int(fields[1])
        elif (len(fields) == 3 and fields[0].isdigit() and int(fields[0]) == len(rows)
              and re.fullmatch(r"[01]{%d}" % CHAINS, fields[1])
              and re.fullmatch(r"[01xz]{%d}" % CHAINS, fields[2])):
            rows.append((fields[1], fields[2]))
        else:
            raise ValueError(f"line {number} not understood: {line[:60]!r}")
    if ended is None or ended != len(rows) or ended != cycles:
        raise ValueError(f"the dump ends after {len(rows)} of {cycles} cycles")
    return rows


def measure(sent, seen):
    # every length and polarity at which scan_out repeats scan_in
    flipped = sent.translate(str.maketrans("01", "10"))
    matches = []
    for length in range(1, len(sent) - MIN_WINDOW + 2):
        window = seen[length - 1:]
        for polarity, source in ((0, sent), (1, flipped)):
            if window == source[:len(window)]:
                matches.append((length, polarity))
    return matches


def command_judge(arguments):
    out = Path(arguments.dir)
    failures = 0

    def item(passed, name, text):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'}  {name:<10} {text}")
        failures += not passed

    try:
        summary = json.loads((out / "chains.json").read_text())
        rows = read_dump(out / "shift.dump")
    except (OSError, ValueError) as error:
        print(f"SCAN SHIFT FAIL: cannot read the results: {error}")
        return 1

    chains = summary["chains"]
    measured_total = 0
    for record in chains:
        chain = record["chain"]
        column = CHAINS - 1 - chain
        sent = "".join(row[0][column] for row in rows)
        seen = "".join(row[1][column] for row in rows)
        matches = measure(sent, seen)
        name = f"chain {chain}"
        for problem in record["problems"]:
            item(False, name, f"netlist: {problem}")
        if len(matches) != 1:
            found = ", ".join(f"{length}{' inverted' if polarity else ''}" for length, polarity in matches)
            item(False, name, f"shift: pattern {'seen at ' + found if found else 'never seen'} on scan_out[{chain}]")
            continue
        length, polarity = matches[0]
        measured_total += length
        # SDFH has only QN, so every flop inverts, like every inverter.
        expected = (record["length"] + record["inversions"]) % 2
        text = (f"shift: pattern after {length} shifts{', inverted' if polarity else ''}; "
                f"netlist holds {record['length']} flops, {record['inversions']} inverters")
        item(record["length_known"] and length == record["length"] and polarity == expected, name, text)

    spares = summary.get("spares", 0)
    spares_chained = summary.get("spares_chained", 0)
    text = (f"{summary['flops']} scan flops, {summary['unchained']} on no chain, "
            f"{spares - spares_chained} spare flops on no chain")
    if spares_chained:
        text += f", {spares_chained} spare flops on a chain"
    item(summary["unchained"] == 0 and spares_chained == 0, "flops", text)
    item(measured_total == summary["flops"], "total",
         f"{measured_total} flops shifted through, {summary['flops']} in the netlist")
    lengths = " ".join(str(record["length"]) for record in chains)
    print(f"chain lengths (netlist): {lengths}")
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} items failed")
        return 1
    print("SCAN SHIFT PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    traced = commands.add_parser("trace")
    traced.add_argument("--netlist", required=True)
    traced.add_argument("--dir", required=True)
    traced.add_argument("--bench", required=True)
    traced.add_argument("--cells", required=True, help="file list of the cell models")
    traced.add_argument("--models", nargs="*", default=[])
    traced.add_argument("--spare-prefix", default="", help="name prefix of the spare flops, which no chain holds")
    judged = commands.add_parser("judge")
    judged.add_argument("--dir", required=True)
    arguments = parser.parse_args()
    return command_trace(arguments) if arguments.command == "trace" else command_judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
