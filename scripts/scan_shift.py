import argparse
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gate_sim

CORE_CHAINS = 8
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICGx")


def chain_ports():
    ports = [(str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", "clk") for chain in range(CORE_CHAINS)]
    ports.append(("ring", "ring_scan_in", "ring_scan_out", "ring_clk"))
    return ports


class Tracer:
    def __init__(self, netlist, connectivity):
        self.netlist = netlist
        self.connectivity = connectivity
        self.clock_of = {}
        self.enable_of = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    def single_driver(self, net):
        drivers = self.connectivity.drivers.get(net, [])
        if not drivers:
            raise gate_sim.CheckError(f"net {net} has no driver")
        if len(drivers) > 1:
            names = ", ".join(describe(self.netlist, driver) for driver in drivers)
            raise gate_sim.CheckError(f"net {net} has {len(drivers)} drivers ({names})")
        return drivers[0]

    # walk back through buffers and inverters to the first other driver
    def through_buffers(self, net):
        inversions = 0
        buffers = 0
        seen = set()
        while True:
            if net in seen:
                raise gate_sim.CheckError(f"loop of buffers at {net}")
            seen.add(net)
            instance, pin = self.single_driver(net)
            if instance == "assign":
                net = pin
                continue
            if instance == "port":
                return (instance, pin), inversions, buffers
            base = self.master(instance)
            if not (BUFFER.match(base) or INVERTER.match(base)):
                return (instance, pin), inversions, buffers
            inversions += bool(INVERTER.match(base))
            buffers += not INVERTER.match(base)
            net = self.connectivity.pin(instance, "A")
            if net is None:
                raise gate_sim.CheckError(f"{instance} ({base}) has no input net")

    # clock port of a flop, and whether the path inverts
    def clock(self, flop):
        net = self.connectivity.pin(flop, "CLK")
        if net is None:
            raise gate_sim.CheckError(f"CLK of {flop} is not connected")
        return self.clock_source(net)

    def clock_source(self, net):
        if net not in self.clock_of:
            (instance, pin), inversions, _ = self.through_buffers(net)
            if instance == "port":
                port, parity = pin, 0
            elif CLOCK_GATE.match(self.master(instance)):
                self.scan_enable(instance)
                port, parity = self.clock_source(self.connectivity.pin(instance, "CLK"))
            else:
                raise gate_sim.CheckError(f"clock net {net} comes from {instance} ({self.master(instance)})")
            self.clock_of[net] = (port, (parity + inversions) % 2)
        return self.clock_of[net]

    # SE of flops and clock gates must come from scan_en without inversion
    def scan_enable(self, instance):
        net = self.connectivity.pin(instance, "SE")
        if net is None:
            raise gate_sim.CheckError(f"SE of {instance} is not connected")
        if net not in self.enable_of:
            (driver, pin), inversions, _ = self.through_buffers(net)
            source = pin if driver == "port" else f"{driver} ({self.master(driver)})"
            self.enable_of[net] = source + (" inverted" if inversions % 2 else "")
        if self.enable_of[net] != "scan_en":
            raise gate_sim.CheckError(f"SE of {instance} comes from {self.enable_of[net]}, not scan_en")

    # from the scan_out port back to scan_in, flops returned in shift order
    def chain(self, scan_in, scan_out, clock):
        flops = []
        inversions = 0
        buffers = 0
        net = scan_out
        while True:
            (instance, pin), path_inversions, path_buffers = self.through_buffers(net)
            inversions += path_inversions
            buffers += path_buffers
            if instance == "port":
                if pin != scan_in:
                    raise gate_sim.CheckError(f"reaches input {pin}, {len(flops)} flops from {scan_out}")
                break
            base = self.master(instance)
            if not SCAN_FLOP.match(base) or pin != "QN":
                raise gate_sim.CheckError(f"reaches {instance} ({base}), which is not a scan flop output, "
                                          f"{len(flops)} flops from {scan_out}")
            if instance in flops:
                raise gate_sim.CheckError(f"loops back to {instance}")
            if base.startswith("SDFL"):
                raise gate_sim.CheckError(f"{instance} is a negative-edge scan flop")
            self.scan_enable(instance)
            port, clock_inverted = self.clock(instance)
            if port != clock or clock_inverted:
                raise gate_sim.CheckError(f"{instance} is clocked by {port}{' inverted' if clock_inverted else ''}, "
                                          f"not {clock}")
            net = self.connectivity.pin(instance, "SI")
            if net is None:
                raise gate_sim.CheckError(f"SI of {instance} is open, {len(flops)} flops from {scan_out}")
            flops.append(instance)
        flops.reverse()
        return flops, inversions, buffers


def describe(netlist, driver):
    instance, pin = driver
    if instance in ("assign", "port"):
        return f"{instance} {pin}"
    return f"{instance} ({netlist.instances[instance][0]})"


def trace(netlist, connectivity):
    tracer = Tracer(netlist, connectivity)
    chains = {}
    failures = []
    chained = set()
    for name, scan_in, scan_out, clock in chain_ports():
        try:
            flops, inversions, buffers = tracer.chain(scan_in, scan_out, clock)
        except gate_sim.CheckError as error:
            failures.append(f"FAIL chain {name}: {error}")
            continue
        last = flops[-1] if flops else None
        overlap = chained.intersection(flops)
        chained.update(flops)
        # SDFH has only QN, so every flop inverts the shifted bit, as every inverter between them does
        parity = (len(flops) + inversions) % 2
        print(f"chain {name}: {scan_in} to {scan_out}, {len(flops)} flops, {buffers} buffers and {inversions} "
              f"inverters between them, {'inverting' if parity else 'not inverting'}, last flop {last}")
        if not flops:
            failures.append(f"FAIL chain {name}: no flops between {scan_in} and {scan_out}")
        elif "first_stage" in last:
            failures.append(f"FAIL chain {name}: ends on synchronizer first stage {last}")
        if overlap:
            failures.append(f"FAIL chain {name}: shares {len(overlap)} flops with another chain")
        chains[name] = (len(flops), parity)
    flops = [instance for instance, (master, _) in netlist.instances.items() if FLOP.match(master)]
    unchained = sorted(set(flops) - chained)
    print(f"flops: {len(flops)} in the netlist, {len(chained)} on chains")
    if unchained and len(chains) == len(chain_ports()):
        failures.append(f"FAIL flops: {len(unchained)} not on any chain, e.g. {', '.join(unchained[:3])}")
    return chains, failures


def write_chains(path, chains):
    core = [chains.get(str(chain), (0, 0)) for chain in range(CORE_CHAINS)]
    ring = chains.get("ring", (0, 0))
    longest = max([length for length, _ in core] + [ring[0], 1])
    lines = [
        f"localparam int CORE_CHAINS = {CORE_CHAINS};",
        f"localparam int PATTERN_BITS = {2 * longest + 8};",
        "localparam bit [16*CORE_CHAINS-1:0] CORE_LENGTHS = {"
        + ", ".join(f"16'd{length}" for length, _ in reversed(core)) + "};",
        f"localparam bit [CORE_CHAINS-1:0] CORE_INVERT = {CORE_CHAINS}'b"
        + "".join(str(parity) for _, parity in reversed(core)) + ";",
        f"localparam int RING_LENGTH = {ring[0]};",
        f"localparam bit RING_INVERT = {ring[1]};",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(args, netlist, chains, cell_files, macro_files):
    work = Path(args.out)
    write_chains(work / "chains.svh", chains)
    bench = Path(args.bench)
    if not bench.is_file():
        raise gate_sim.CheckError(f"testbench {bench} not found")
    sources = [bench, args.netlist, *macro_files, *cell_files]
    compile_seconds = gate_sim.compile_bench(sources, "scan_shift_tb", work / "scan_shift.vvp", work / "compile.log",
                                             args.timeout, includes=[work])
    print(f"compile: {compile_seconds:.0f} s")
    names = [name for name, *_ in chain_ports()]
    traced = [name for name in names if name in chains]
    groups = [group for group in (traced[job::args.jobs] for job in range(args.jobs)) if group]
    commands = []
    logs = []
    for job, group in enumerate(groups):
        mask = sum(1 << names.index(name) for name in group)
        commands.append(["vvp", "-n", str(work / "scan_shift.vvp"), f"+seed={args.seed}", f"+chains={mask:x}"])
        logs.append(work / f"simulate_{job}.log")
    seconds = gate_sim.run_together(commands, logs, args.timeout)
    print(f"simulation: {seconds:.0f} s in {len(groups)} runs")

    results = {}
    for log in logs:
        finished = False
        for line in log.read_text().splitlines():
            line = line.strip()
            match = re.match(r"chain (\w+) flops (\d+) checked (\d+) mismatches (\d+) unknown (\d+)( first .*)?$", line)
            if match:
                if match.group(1) in results:
                    raise gate_sim.CheckError(f"chain {match.group(1)} reported twice")
                results[match.group(1)] = [int(value) for value in match.group(2, 3, 4, 5)] + [match.group(6) or ""]
            elif line == "scan_shift_tb done":
                finished = True
            elif re.search(r"error|fatal", line, re.I):
                raise gate_sim.CheckError(f"simulation: {line}")
        if not finished:
            raise gate_sim.CheckError(f"simulation did not finish (log {log})")

    failures = []
    for name in chains:
        if name not in results:
            failures.append(f"FAIL chain {name}: no result from the simulation")
            continue
        flops, checked, mismatches, unknown, first = results[name]
        verdict = "ok" if mismatches == 0 and unknown == 0 and checked > 0 else "FAIL"
        print(f"{verdict} chain {name}: {flops} flops, {checked} bits checked, {mismatches} mismatches, "
              f"{unknown} unknown{first}")
        if verdict != "ok":
            failures.append(f"FAIL chain {name}: {mismatches} mismatches and {unknown} unknown bits "
                            f"in {checked} at the scan output")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bench", default=str(Path(__file__).resolve().parent.parent / "tb/scan_shift_tb.sv"))
    parser.add_argument("--macros", default=str(Path(__file__).resolve().parent.parent / "model/macros"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--jobs", type=int, choices=range(1, 5), default=3)
    args = parser.parse_args()

    start = time.monotonic()
    failures = []
    try:
        netlist, cell_files, macro_files, outputs = gate_sim.load(args.netlist, args.macros, args.out)
        connectivity = gate_sim.Connectivity(netlist, outputs)
        chains, failures = trace(netlist, connectivity)
        if chains:
            failures += simulate(args, netlist, chains, cell_files, macro_files)
    except gate_sim.CheckError as error:
        failures.append(f"FAIL {error}")

    for failure in failures:
        print(failure)
    seconds = time.monotonic() - start
    print(f"{'FAIL' if failures else 'PASS'} scan shift on {args.netlist} ({seconds:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
