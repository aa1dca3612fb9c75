import argparse
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="the patch check must reject a patch with one new-cell input moved")
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--patch", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = Path(args.patch).read_text().splitlines()
fields = [line.split() for line in lines]
added = {entry[1] for entry in fields if entry and entry[0] == "net"}
rewired = {entry[1] for entry in fields if entry and entry[0] == "rewire"}

# the first input of a new cell that reads a base net goes to another base net that the patch reads
inputs = [index for index, entry in enumerate(fields) if entry and entry[0] == "pin" and entry[3] not in added]
if not inputs or not rewired:
    sys.exit(f"eco_patch_bad: {args.patch} has no new-cell input on a base net or no rewire to spoil")
index = inputs[0]
others = sorted({fields[other][3] for other in inputs} - {fields[index][3]})
if not others:
    sys.exit(f"eco_patch_bad: {args.patch} reads a single base net, nothing to move its input to")
spoiled = list(fields[index])
spoiled[3] = others[0]
lines[index] = " ".join(spoiled)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "patch.txt").write_text("\n".join(lines) + "\n")
print(f"eco_patch_bad: {' '.join(fields[index])} moved to {others[0]}")

script = Path(__file__).resolve().parents[2] / "flow" / "eco_patch.py"
result = subprocess.run([sys.executable, str(script), "check", "--base", args.base, "--new", args.new,
                         "--patch", str(out / "patch.txt"), "--liberty", *args.liberty],
                        capture_output=True, text=True)
print(result.stdout + result.stderr, end="")
message = [line for line in result.stderr.splitlines() if "check failed" in line]
if result.returncode != 1 or not message:
    sys.exit(f"eco_patch_bad: check exited {result.returncode} without the expected failure")
if not any(name in message[0] for name in rewired):
    sys.exit("eco_patch_bad: check failed without naming a rewired endpoint")
print("eco_patch_bad: check rejected the spoiled patch as expected")
