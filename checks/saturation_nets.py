#!/usr/bin/env python3
# ==============================================================================
# saturation_nets.py : released nets that decide the output narrowing's clamp
# ==============================================================================
import argparse
import glob
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(SDFH|DFFH|DFFL|SDFL|ICG|DLL|DHL|TIE|fake)")
WORDS = ["sum0_re", "sum0_im", "sum1_re", "sum1_im"]
PATTERNS = 4096


class Failure(Exception):
    pass


# Output functions of the kit's cells, as Python expressions
def cell_functions(folder):
    functions = {}
    files = [name for name in glob.glob(f"{folder}/*_SS_*") if "SRAM" not in name]
    if not files:
        raise Failure(f"no SS Liberty in {folder}")
    for name in files:
        text = (gzip.open(name, "rt") if name.endswith(".gz") else open(name)).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            depth, at = 1, cell.end()
            while depth:
                opening, closing = text.find("{", at), text.find("}", at)
                if opening != -1 and opening < closing:
                    depth, at = depth + 1, opening + 1
                else:
                    depth, at = depth - 1, closing + 1
            outputs = {}
            body = text[cell.end():at]
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000].split("timing")[0]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", "~").replace("*", " & ").replace("+", " | ")
                    outputs[pin.group(1)] = compile(expression, cell.group(1), "eval")
            functions[cell.group(1)] = outputs
    return functions


# Instances of a structural netlist: name -> (cell, {pin: net})
def read_netlist(path):
    instances = {}
    text = open(path).read()
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Failure(f"no instance in {path}")
    return instances


def register(instances, base):
    for name in instances:
        if name.startswith(base + "$"):
            return name
    raise Failure(f"no register {base}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="folder of the kit's NLDM Liberty")
    arguments = parser.parse_args()

    try:
        functions = cell_functions(arguments.liberty)
        instances = read_netlist(arguments.netlist)
    except (OSError, Failure) as error:
        print(f"FAIL  inputs  {error}")
        return 1
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in functions.get(cell, {}) or (SEQUENTIAL.match(cell) and pin in ("QN", "Q", "GCLK", "H", "L")):
                drivers[net] = (name, pin)

    random.seed(1)
    mask = (1 << PATTERNS) - 1
    found = 0
    for word, sum_name in enumerate(WORDS):
        try:
            inputs = [instances[register(instances, f"u_synth.u_mix.out_data[{16 * word + bit}]")][1]["D"]
                      for bit in range(16)]
            sum_qn = [instances[register(instances, f"u_synth.u_mix.{sum_name}[{bit}]")][1]["QN"] for bit in range(34)]
        except (Failure, KeyError) as error:
            print(f"FAIL  word {word}  {error}")
            return 1

        # Cone from the register inputs back to registers and ports
        order, seen, sources = [], set(), set()
        stack = [(net, False) for net in inputs]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            cell = instances[driver[0]][0] if driver else None
            if driver is None or SEQUENTIAL.match(cell) or driver[1] not in functions.get(cell, {}):
                sources.add(net)
                continue
            stack.append((net, True))
            for pin, other in instances[driver[0]][1].items():
                if other != net and pin not in functions[cell]:
                    stack.append((other, False))

        # Sums around the clamp points, with their rounding bits drawn at random
        values = []
        for _ in range(PATTERNS):
            draw = random.random()
            if draw < 0.3:
                rounded = random.choice([32766, 32767, 32768, 32769, -32767, -32768, -32769, -32770])
            elif draw < 0.8:
                rounded = random.randint(-70000, 70000)
            else:
                rounded = random.randint(-(1 << 18), (1 << 18) - 1)
            value = rounded * 32768 - 16384 + random.randint(0, 32767)
            values.append(max(min(value, (1 << 33) - 1), -(1 << 33)) & ((1 << 34) - 1))
        state = {net: random.getrandbits(PATTERNS) for net in sources}
        for bit, net in enumerate(sum_qn):
            state[net] = sum((not (value >> bit) & 1) << index for index, value in enumerate(values))
        for net in order:
            name, pin = drivers[net]
            cell, pins = instances[name]
            try:
                state[net] = eval(functions[cell][pin], {}, {p: state[n] for p, n in pins.items() if n in state}) & mask
            except NameError as error:
                print(f"FAIL  word {word}  {name} ({cell}) has an input outside the cone: {error}")
                return 1

        above = below = 0
        for index, value in enumerate(values):
            signed = value - (1 << 34) if value >> 33 else value
            rounded = (signed + 16384) >> 15
            above |= (rounded > 32767) << index
            below |= (rounded < -32768) << index
        references = {"pos": above, "not pos": above ^ mask, "neg": below, "not neg": below ^ mask}
        matches = [(label, net) for net in order for label, reference in references.items() if state[net] == reference]
        print(f"word {word} ({sum_name}): cone of {len(order)} nets from {len(sources)} sources")
        for label, net in matches:
            name = drivers[net][0]
            print(f"  {label:8s} {net:12s} {instances[name][0]:24s} {name}")
        if not any(label in ("pos", "not pos") for label, _ in matches) or \
           not any(label in ("neg", "not neg") for label, _ in matches):
            print(f"FAIL  word {word}  no net decides both ends of the clamp")
            return 1
        found += len(matches)
    print(f"SATURATION NETS PASS: {found} nets decide the clamp of the four words")
    return 0


if __name__ == "__main__":
    sys.exit(main())
