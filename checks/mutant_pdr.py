#!/usr/bin/env python3
# ==============================================================================
# mutant_pdr.py : property-directed proof of a mutant against the RTL
# ==============================================================================
import argparse
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--parameter", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--golden", nargs="+", required=True, help="RTL files as released")
parser.add_argument("--mutant", nargs="+", required=True, help="the same files with the mutant planted")
parser.add_argument("--dir", required=True)
parser.add_argument("--expect", choices=["equal", "different"], required=True)
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()

work = Path(arguments.dir)
work.mkdir(parents=True, exist_ok=True)


def fail(message):
    print(f"pdr: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Mutant copy under its own module names
# ------------------------------------------------------------------------------
texts = {name: Path(name).read_text() for name in arguments.mutant}
modules = sorted({match for text in texts.values() for match in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
if arguments.top not in modules:
    fail(f"no module {arguments.top} in the mutant files")
renamed = []
for name, text in texts.items():
    for module in modules:
        text = re.sub(rf"\b{module}\b", f"{module}_mutant", text)
    path = work / ("mutant_" + Path(name).name)
    path.write_text(text)
    renamed.append(str(path))

# The kit's clock gate: a latch open while CLK is low, then an AND
gate = work / "clock_gate.v"
gate.write_text("""module ICGx4_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
    reg open;
    always @* if (!CLK) open = ENA | SE;
    assign GCLK = CLK & open;
endmodule
""")

# ------------------------------------------------------------------------------
# Miter
# ------------------------------------------------------------------------------
# Every clock and latch becomes logic of one global step, every register and
# input starts at zero, and the single output of the miter rises where any
# output of the two designs differs.
top, mutant_top = arguments.top, arguments.top + "_mutant"
settings = "".join(f"chparam -set {name} {value} {top} {mutant_top}\n"
                   for name, value in (pair.split("=", 1) for pair in arguments.parameter))
script = work / "miter.ys"
script.write_text(f"""read_verilog -sv {gate} {' '.join(arguments.golden)} {' '.join(renamed)}
{settings}proc
memory
flatten
opt_clean
miter -equiv -flatten {top} {mutant_top} miter
hierarchy -top miter
flatten
clk2fflogic
setundef -zero
setundef -init -zero
techmap
opt -fast
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit {work / 'miter.aig'}
""")
result = subprocess.run(["yosys", "-q", "-l", str(work / "miter.log"), str(script)],
                        capture_output=True, text=True, timeout=arguments.timeout)
if result.returncode != 0:
    print(result.stderr[-2000:])
    fail("the miter could not be built")

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
commands = f"read_aiger {work / 'miter.aig'}; strash; print_stats; &get; &scorr; &put; print_stats; pdr"
try:
    result = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True,
                            timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    fail(f"no answer within {arguments.timeout} s")
(work / "pdr.log").write_text(result.stdout + result.stderr)
for line in result.stdout.splitlines():
    if "Property proved" in line or "was asserted in frame" in line:
        print(line.strip())

proved = "Property proved" in result.stdout
refuted = re.search(r"Output 0 of miter \S+ was asserted in frame (\d+)", result.stdout)
if arguments.expect == "equal":
    if not proved:
        fail(f"{arguments.top}: not proved, see {work / 'pdr.log'}")
    print(f"pdr: {arguments.top} with the mutant equals the RTL from a start of zeros under any inputs")
else:
    if not refuted:
        fail(f"{arguments.top}: no difference found, see {work / 'pdr.log'}")
    print(f"pdr: {arguments.top} differs, first at step {refuted.group(1)}")
