# read by every run.sh under tests/proofs
# usage: ungate.py SOURCE TARGET, on a flattened design whose gates are the ICGx1_ASAP7_75t_R model
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

# gated clocks, from the and of the gate model
gates = {}
cell = []
for line in lines:
    if line.startswith("  cell "):
        cell = [line]
    elif cell:
        cell.append(line)
        if line == "  end":
            if cell[0].startswith("  cell $and "):
                ports = dict(re.match(r"    connect \\(\w+) (.*)", entry).groups() for entry in cell if entry.startswith("    connect "))
                if ports["A"] == "\\clk":
                    gates[ports["Y"]] = ports["B"]
            cell = []

# flops behind a gate become enabled flops on clk
output = []
cell = []
converted = 0
for line in lines:
    if line.startswith("  cell "):
        cell = [line]
        continue
    if not cell:
        output.append(line)
        continue
    cell.append(line)
    if line != "  end":
        continue
    clock = [entry.split()[2] for entry in cell if entry.startswith("    connect \\CLK ")]
    if clock and clock[0] in gates:
        if not cell[0].startswith("  cell $dff "):
            sys.exit("gated cell of another type: " + cell[0])
        enable = gates[clock[0]]
        cell[0] = cell[0].replace("  cell $dff ", "  cell $dffe ", 1)
        cell = [entry.replace("    connect \\CLK " + clock[0], "    connect \\CLK \\clk") for entry in cell]
        cell.insert(1, "    parameter \\EN_POLARITY 1")
        cell.insert(-1, "    connect \\EN " + enable)
        converted += 1
    output.extend(cell)
    cell = []

stray = [line for line in output if line.startswith("    connect \\CLK ") and line.split()[2] != "\\clk"]
if stray:
    sys.exit("flop on another clock: " + stray[0])

open(target, "w").write("\n".join(output))
print("gates", len(gates), "flops", converted)
