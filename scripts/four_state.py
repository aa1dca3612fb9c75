import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim

# outputs that fail the check when unknown, the others are only counted
CONTROL_OUTPUTS = ("pf_valid", "ring_out_valid", "ring_out_first")
PHASES = ("reset", "run")


def simulate(args, cell_files, macro_files):
    work = Path(args.out)
    bench = Path(args.bench)
    if not bench.is_file():
        raise gate_sim.CheckError(f"testbench {bench} not found")
    sources = [bench, args.netlist, *macro_files, *cell_files]
    seconds = gate_sim.compile_bench(sources, "four_state_tb", work / "four_state.vvp", work / "compile.log",
                                     args.timeout)
    print(f"compile: {seconds:.0f} s")
    log = work / "simulate.log"
    seconds = gate_sim.run(["vvp", "-n", str(work / "four_state.vvp")], log, args.timeout)
    print(f"simulation: {seconds:.0f} s")

    results = {}
    finished = False
    for line in log.read_text().splitlines():
        line = line.strip()
        match = re.match(r"output (\w+) (reset|run) samples (\d+) unknown (\d+) first (-?\d+)$", line)
        if match:
            results[match.group(1, 2)] = [int(value) for value in match.group(3, 4, 5)]
        elif line == "four_state_tb done":
            finished = True
        elif line.startswith("release"):
            print(line)
        elif re.search(r"error|fatal", line, re.I):
            raise gate_sim.CheckError(f"simulation: {line}")
    if not finished:
        raise gate_sim.CheckError(f"simulation did not finish (log {log})")
    return results


def judge(netlist, results):
    failures = []
    outputs = [port for port, direction in netlist.ports.items() if direction == "output"]
    for port in CONTROL_OUTPUTS:
        if port not in outputs:
            failures.append(f"FAIL {port}: not an output of the netlist")
    for port in sorted(outputs, key=lambda name: (name not in CONTROL_OUTPUTS, name)):
        control = port in CONTROL_OUTPUTS
        missing = [phase for phase in PHASES if (port, phase) not in results]
        if missing:
            failures.append(f"FAIL {port}: not sampled ({', '.join(missing)})")
            continue
        reset, run = (results[(port, phase)] for phase in PHASES)
        text = (f"{port}: in reset {reset[1]} of {reset[0]} samples unknown, "
                f"after release {run[1]} of {run[0]} unknown")
        for phase, (samples, unknown, first) in zip(PHASES, (reset, run)):
            if unknown:
                text += f", first {phase} X after edge {first}"
        if control and (reset[1] or run[1] or not run[0]):
            print(f"FAIL control {text}")
            failures.append(f"FAIL {port}: unknown after reset")
        else:
            print(f"{'ok control' if control else 'data'} {text}")
    return failures


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default=str(root / "tb/four_state_tb.sv"))
    parser.add_argument("--macros", default=str(root / "model/macros"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    start = time.monotonic()
    failures = []
    try:
        netlist, cell_files, macro_files, _ = gate_sim.load(args.netlist, args.macros, args.out)
        results = simulate(args, cell_files, macro_files)
        failures += judge(netlist, results)
    except gate_sim.CheckError as error:
        failures.append(f"FAIL {error}")

    for failure in failures:
        print(failure)
    seconds = time.monotonic() - start
    print(f"{'FAIL' if failures else 'PASS'} four-state reset on {args.netlist} ({seconds:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
