#!/usr/bin/env python3
# Clock network power of the workload, split into tree cells, clock gates and the nets they drive, from the
# census of the clock network and the per-instance power table of a sign-off run.
import argparse
import csv
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("cells", help="clock network table written by scripts/clock_census.tcl")
parser.add_argument("power", help="instances.tsv of the sign-off run's power step")
arguments = parser.parse_args()

with open(arguments.power) as table:
    power = {row["instance"]: row for row in csv.DictReader(table, delimiter="\t")}
if not power:
    sys.exit(f"{arguments.power} holds no instance")

cells = defaultdict(float)
nets = defaultdict(float)
levels = defaultdict(lambda: [0, 0.0])
with open(arguments.cells) as table:
    rows = list(csv.DictReader(table, delimiter="\t"))
if not rows:
    sys.exit(f"{arguments.cells} holds no cell")
for row in rows:
    name = row["instance"].replace("\\", "")
    if name not in power:
        sys.exit(f"{name} of the clock network has no power figure")
    figures = power[name]
    role = {"buffer": "tree cells", "inverter": "tree cells", "dummy": "dummy loads", "gate": "clock gates"}[row["role"]]
    cells[role] += float(figures["internal_w"]) + float(figures["leakage_w"])
    nets[role] += float(figures["switching_w"])
    key = (row["clock"], int(row["level"]), row["role"], row["master"].split("_")[0])
    levels[key][0] += 1
    levels[key][1] += float(figures["total_w"])

print(f"{'part':14} {'cells (mW)':>11} {'nets (mW)':>10}")
for role in ("tree cells", "clock gates", "dummy loads"):
    print(f"{role:14} {cells[role] * 1e3:11.3f} {nets[role] * 1e3:10.3f}")
total = sum(cells.values()) + sum(nets.values())
print(f"{'total':14} {total * 1e3:11.3f} mW")
print(f"\n{'clock':9} {'level':>5} {'role':9} {'master':12} {'cells':>6} {'mW':>8}")
for (clock, level, role, master), (count, watts) in sorted(levels.items()):
    print(f"{clock:9} {level:5d} {role:9} {master:12} {count:6d} {watts * 1e3:8.3f}")
