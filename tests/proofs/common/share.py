# run by sh tests/proofs/clock_gates/run.sh
# usage: share.py SOURCE TARGET [REGISTER ...], on a flattened miter whose flops are all $dff
# Each flop of the mutant copy is replaced by its twin in the original copy, except the named registers, and the
# two next values are asserted equal instead. By induction the merged pairs then hold equal values in the miter
# as written, and the solver sees one state where the copies agree.
import re
import sys

source, target, kept = sys.argv[1], sys.argv[2], set(sys.argv[3:])
lines = open(source).read().split("\n")

# flops by output
flops = {}
cell = []
for number, line in enumerate(lines):
    if line.startswith("  cell "):
        cell = [number]
    elif cell and line == "  end":
        text = lines[cell[0]:number + 1]
        if text[0].startswith("  cell $dff "):
            connections = [entry for entry in text if entry.startswith("    connect ")]
            ports = dict(re.match(r"    connect \\(\w+) (.*)", entry).groups() for entry in connections)
            width = int([entry.split()[2] for entry in text if entry.startswith("    parameter \\WIDTH ")][0])
            flops[ports["Q"]] = (cell[0], number, ports["D"], width)
        elif re.match(r"  cell \$(\w*dff\w*|ff|\w*dlatch\w*|\w*ldff\w*) ", text[0]):
            sys.exit("flop of another type: " + text[0])
        cell = []

# mutant flops with an original twin
removed = set()
added = []
merged = 0
for output, (first, last, data, width) in sorted(flops.items()):
    if not output.startswith("\\mutant.") or "{" in output:
        continue
    name = output[len("\\mutant."):].split(" ")[0]
    twin = "\\original." + output[len("\\mutant."):]
    if any(name == register or name.endswith("." + register) for register in kept) or twin not in flops:
        continue
    removed.update(range(first, last + 1))
    added += [
        f"  wire $share_equal_{merged}",
        f"  cell $eq $share_compare_{merged}",
        "    parameter \\A_SIGNED 0",
        "    parameter \\B_SIGNED 0",
        f"    parameter \\A_WIDTH {width}",
        f"    parameter \\B_WIDTH {width}",
        "    parameter \\Y_WIDTH 1",
        f"    connect \\A {flops[twin][2]}",
        f"    connect \\B {data}",
        f"    connect \\Y $share_equal_{merged}",
        "  end",
        f"  cell $assert \\merged.{name}.{merged}",
        f"    connect \\A $share_equal_{merged}",
        "    connect \\EN 1'1",
        "  end",
        f"  connect {output} {twin}",
    ]
    merged += 1

output = [line for number, line in enumerate(lines) if number not in removed]
end = len(output) - 1 - output[::-1].index("end")
output[end:end] = added
open(target, "w").write("\n".join(output))
print("merged", merged, "of", sum(1 for output in flops if output.startswith("\\mutant.")))
