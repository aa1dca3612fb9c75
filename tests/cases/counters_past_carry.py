#!/usr/bin/env python3
# The counters run on a copy of the testbench whose bulk phase runs up to the carry in place of sixteen requests
# short of it. The requests still in flight take ISSUED past 00010000 before the first read, so no read sees
# 0000ffff. With --unaltered the copy is left as it is.
import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

BENCH = "tb/prefetch_coordinator_tb.sv"
BULK_LIMIT = "while (taken_per_engine[SPATIAL] < 65536 - 16) begin"
SPOILED_LIMIT = "while (taken_per_engine[SPATIAL] < 65536) begin"

# The kit's model of the clock gate is built on a UDP, so the case brings its own. The latch is open while CLK is
# low, as in the cell.
CLOCK_GATE = """module ICGx1_ASAP7_75t_R (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);
    logic enabled;

    always_latch
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
"""

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--unaltered", action="store_true")
parser.add_argument("--jobs", type=int, default=8)
arguments = parser.parse_args()

# copy of the bench
out = Path(arguments.out).resolve()
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
text = Path(BENCH).read_text()
if text.count(BULK_LIMIT) != 1:
    sys.exit(f"{BENCH}: the bulk phase's limit '{BULK_LIMIT}' is not there exactly once")
if not arguments.unaltered:
    text = text.replace(BULK_LIMIT, SPOILED_LIMIT)
copy = out / Path(BENCH).name
copy.write_text(text)
clock_gate = out / "clock_gate_cell.sv"
clock_gate.write_text(CLOCK_GATE)

# sources as the sign-off builds them
design = json.loads(Path("design.json").read_text())
config = tomllib.loads(Path("signoff/prefetch_coordinator.toml").read_text())
included = config.get("include", [])
included = [included] if isinstance(included, str) else included
macros = config.get("macro", [])
for name in included:
    macros += tomllib.loads(Path(name).read_text()).get("macro", [])
if not macros:
    sys.exit("signoff/prefetch_coordinator.toml and its included files name no macro")
bench = design["bench"]
models = [model for macro in macros for model in macro["model"]]
bench_files = [str(copy) if name == BENCH else name for name in bench["files"]]
if str(copy) not in bench_files:
    sys.exit(f"design.json: {BENCH} is not among the bench files")
period_ns = design["clocks"][0]["period_ns"]

# The largest C++ file that Verilator writes for the bench is 17 MB, which takes about 5 minutes to compile at the
# default -Os and 30 s at -O0. The run is then about 5 s.
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
         "--build-jobs", str(arguments.jobs), "-MAKEFLAGS", "OPT_FAST=-O0", "-Mdir", str(out / "obj"),
         "-o", "../bench", str(clock_gate), *design["files"], *models, *bench_files]
(out / "build.cmd").write_text(" ".join(build) + "\n")
if subprocess.run(build, stdout=subprocess.DEVNULL).returncode != 0:
    sys.exit("verilator failed")

# the counters run, from the project's root
run = [str(out / "bench"), "+test=counters", f"+period_ns={period_ns}"]
(out / "run.cmd").write_text(" ".join(run) + "\n")
result = subprocess.run(run, capture_output=True, text=True)
print(result.stdout, end="")
print(result.stderr, end="", file=sys.stderr)
passed = result.returncode == 0 and "BENCH PASS" in result.stdout and "BENCH FAIL" not in result.stdout
sys.exit(0 if passed else 1)
