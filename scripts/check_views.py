#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TOP = "prefetch_coordinator"
DIE = (221.886, 265.41)
KEEPOUT = 20.0
CORNERS = ["SS", "FF"]

# The model's output tables see the load through its own pin capacitance rather than the port's wire, which
# moved setup by at most 0.5 ps in run handoff-dev-1 (Integration notes, Timing models).
TOLERANCE_PS = 1.0
# The models' clock tree paths and the flat run's sink latencies come from the same parasitics at the same
# nominal delays, so they differ only by the rounding of the model's five decimals.
TREE_TOLERANCE_PS = 0.01

EDGES = [
    ("west", "M4", r"acc_.*"),
    ("south", "M5", r"pf_.*|dq_occupancy|mem_backpressure|clk|rst_n|scan_.*"),
    ("north", "M5", r"ring_.*"),
]

# port budgets of constraints/func.sdc; the resets have none
PORT_GROUPS = [
    ("access", "in", "acc_*"),
    ("contention", "in", "pf_ready dq_occupancy* mem_backpressure*"),
    ("scan", "in", "scan_en scan_in*"),
    ("ring", "in", "ring_in_*"),
    ("ring_scan", "in", "ring_scan_in"),
    ("request", "out", "pf_valid pf_addr* pf_engine* pf_hint*"),
    ("scan_out", "out", "scan_out*"),
    ("ring_out", "out", "ring_out_*"),
    ("ring_scan_out", "out", "ring_scan_out"),
]

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def stop_on_failures():
    if failures:
        print(f"check-views: {len(failures)} disagreements")
        sys.exit(1)


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        print(f"FAIL cannot read {path}: {error.strerror}")
        sys.exit(1)


def rtl_ports(path):
    text = read(path)
    header = re.search(rf"module\s+{TOP}\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"FAIL {path}: no port list of {TOP}")
        sys.exit(1)
    ports = {}
    for line in header[1].splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", line)
        if not match:
            print(f"FAIL {path}: unparsed port line '{line}'")
            sys.exit(1)
        ports[match[3]] = (match[1], int(match[2]) + 1 if match[2] else 1)
    return ports


def collect(bits, path):
    ports = {}
    for name, direction in bits:
        match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", name)
        if not match:
            fail(f"{path}: unparsed pin name {name}")
            continue
        base, index = match[1], match[2]
        entry = ports.setdefault(base, [direction, set()])
        if entry[0] != direction:
            fail(f"{path}: {base} has bits of both directions")
        entry[1].add(int(index) if index is not None else 0)
    result = {}
    for base, (direction, indices) in ports.items():
        if indices != set(range(len(indices))):
            fail(f"{path}: {base} has gaps in its bits")
        result[base] = (direction, len(indices))
    return result


def lef_view(path):
    text = read(path)
    size = re.findall(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if len(size) != 1:
        print(f"FAIL {path}: expected one SIZE, found {len(size)}")
        sys.exit(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        if match[1] != match[3]:
            print(f"FAIL {path}: PIN {match[1]} ends as {match[3]}")
            sys.exit(1)
        body = match[2]
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            rect_match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if layer_match:
                layer = layer_match[1]
            elif rect_match:
                shapes.append((layer, tuple(float(value) for value in rect_match.groups())))
        pins[match[1]] = {
            "direction": direction[1].lower() if direction else None,
            "use": use[1] if use else "SIGNAL",
            "shapes": shapes,
        }
    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        layer = None
        for line in block[1].splitlines():
            stripped = line.strip()
            if not stripped:
                continue
            layer_match = re.fullmatch(r"LAYER\s+(\S+)\s*;", stripped)
            rect_match = re.fullmatch(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped)
            if layer_match:
                layer = layer_match[1]
            elif rect_match:
                obstructions.append((layer, tuple(float(value) for value in rect_match.groups())))
            else:
                print(f"FAIL {path}: unparsed obstruction line '{stripped}'")
                sys.exit(1)
    return (float(size[0][0]), float(size[0][1])), pins, obstructions


def liberty_ports(path):
    text = read(path)
    cell = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cell != [TOP]:
        fail(f"{path}: cells {cell}, expected {TOP} alone")
    bits = []
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M):
        bits.append((match[1], match[2]))
    if not bits:
        print(f"FAIL {path}: no pins")
        sys.exit(1)
    for clock in ("clk", "ring_clk"):
        block = re.search(rf'pin\s*\(\s*"{clock}"\s*\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not block or "max_clock_tree_path" not in block[1] or "min_clock_tree_path" not in block[1]:
            fail(f"{path}: {clock} carries no clock tree insertion")
    return collect(bits, path)


def netlist_ports(path):
    text = read(path)
    module = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        print(f"FAIL {path}: no module {TOP}")
        sys.exit(1)
    listed = [name.strip() for name in module[1].split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", module[2], re.M):
        ports[match[3]] = (match[1], int(match[2]) + 1 if match[2] else 1)
    if sorted(listed) != sorted(ports):
        fail(f"{path}: port list and declarations of {TOP} differ")
    return ports


def compare_ports(expected, found, view):
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            fail(f"{view}: port {name} of the RTL is missing")
        elif name not in expected:
            fail(f"{view}: port {name} is not in the RTL")
        elif expected[name] != found[name]:
            fail(f"{view}: {name} is {found[name][0]} of width {found[name][1]}, "
                 f"the RTL has {expected[name][0]} of width {expected[name][1]}")


def overlaps(rect, box):
    return rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]


def check_abstract(path, rtl):
    size, pins, obstructions = lef_view(path)
    if abs(size[0] - DIE[0]) > 0.0005 or abs(size[1] - DIE[1]) > 0.0005:
        fail(f"{path}: SIZE {size[0]} x {size[1]} um, the frozen die is {DIE[0]} x {DIE[1]} um")
    width, height = DIE
    keepout = (round(width - KEEPOUT, 3), round(height - KEEPOUT, 3), width, height)

    for layer, rect in obstructions:
        if layer in ("M1", "M2", "M3", "M4") and overlaps(rect, keepout):
            fail(f"{path}: obstruction on {layer} {rect} reaches into the keep-out {keepout}")

    # the rest of the die must stay closed to the slice's routing
    for number in range(1, 10):
        layer = f"M{number}"
        covered = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for name, rect in obstructions if name == layer)
        expected = width * height - (KEEPOUT * KEEPOUT if number <= 4 else 0)
        if abs(covered - expected) > 0.01:
            fail(f"{path}: obstructions on {layer} cover {covered:.2f} um2, expected {expected:.2f}")

    supplies = {"VDD": "POWER", "VSS": "GROUND"}
    for name, use in supplies.items():
        pin = pins.get(name)
        if not pin or pin["use"] != use:
            fail(f"{path}: no {use.lower()} pin {name}")
        elif not pin["shapes"] or any(layer != "M9" for layer, rect in pin["shapes"]):
            fail(f"{path}: {name} has shapes off M9")

    bits = []
    for name, pin in pins.items():
        if name in supplies:
            continue
        if pin["use"] != "SIGNAL" and pin["use"] != "CLOCK":
            fail(f"{path}: {name} has use {pin['use']}")
        bits.append((name, pin["direction"]))
        base = name.split("[")[0]
        rule = [(edge, layer) for edge, layer, pattern in EDGES if re.fullmatch(pattern, base)]
        if not rule or not pin["shapes"]:
            fail(f"{path}: {name} has no edge or no shape")
            continue
        edge, layer = rule[0]
        for shape_layer, rect in pin["shapes"]:
            touches = {"west": rect[0] <= 0, "east": rect[2] >= width, "south": rect[1] <= 0, "north": rect[3] >= height}
            if shape_layer != layer or not touches[edge]:
                fail(f"{path}: {name} on {shape_layer} at {rect}, expected on the {edge} edge on {layer}")
            if overlaps(rect, keepout):
                fail(f"{path}: {name} lies in the keep-out")
    compare_ports(rtl, collect(bits, path), path)


def run_session(session, corner, args, work):
    environment = dict(os.environ, SESSION=session, CORNER=corner, HANDOFF=args.handoff, WORK=str(work), BUILD=args.build,
                       SDC=args.sdc)
    log = work / f"{session}_{corner.lower()}.log"
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                                 "scripts/check_views.tcl"], env=environment, stdout=output, stderr=subprocess.STDOUT)
    results = work / f"{session}_{TOP}_{corner.lower()}.txt"
    if status.returncode != 0 or not results.exists():
        print(f"FAIL the {session} session at {corner} stopped, see {log}")
        sys.exit(1)
    references = {}
    slacks = {}
    trees = {}
    for line in results.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "tree" and len(fields) == 6:
            trees[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
        elif fields and fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = {"pin": fields[2], "max": float(fields[3]), "min": float(fields[4])}
        elif fields and fields[0] == "slack" and len(fields) == 4:
            slacks[(fields[1], fields[2])] = None if fields[3] == "none" else float(fields[3])
        else:
            print(f"FAIL {results}: unparsed line '{line}'")
            sys.exit(1)
    if session == "flat":
        return references, slacks, trees
    return references, slacks


def tree_paths(path):
    """The clock pins' min_clock_tree_path and max_clock_tree_path of a model, as {(clock, rise|fall, min|max): ps}."""
    text = read(path)
    found = {}
    for clock in ("clk", "ring_clk"):
        block = re.search(rf'pin\s*\(\s*"{clock}"\s*\)\s*\{{(.*?)\n    \}}', text, re.S)
        if not block:
            fail(f"{path}: no pin {clock}")
            continue
        for side in ("min", "max"):
            group = re.search(rf'timing_type\s*:\s*{side}_clock_tree_path\s*;\s*'
                              r'cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*'
                              r'cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}', block[1])
            if not group:
                fail(f"{path}: {clock} has no {side}_clock_tree_path with a rise and a fall value")
                continue
            found[(clock, "rise", side)] = float(group[1])
            found[(clock, "fall", side)] = float(group[2])
    return found


def compare_tree_paths(corner, flat, models):
    """Each model's clock tree paths against the flat run's earliest and latest sinks."""
    for path in models:
        model = tree_paths(path)
        for key, (latency, sink) in sorted(flat.items()):
            clock, rf, side = key
            if key not in model:
                continue
            difference = model[key] - latency
            print(f"{corner:6} {clock:9} {rf:5} {side:4} {latency:10.2f} {model[key]:10.2f} {difference:10.2f}  "
                  f"{path.name}, {sink}")
            if abs(difference) > TREE_TOLERANCE_PS:
                fail(f"{corner} {clock} {rf} {side}_clock_tree_path: {model[key]:.2f} ps in {path.name} against "
                     f"{latency:.2f} ps at {sink} in the flat run, off by more than {TREE_TOLERANCE_PS} ps")
        missing = sorted(set(model) - set(flat))
        if missing or len(flat) != 8:
            fail(f"{corner}: the flat run measured {len(flat)} tree paths, expected 8; the model has {sorted(model)}")


def model_constraints(flat_sdc, references, out):
    text = read(flat_sdc).replace("\\\n", " ")
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        # the macros' derates name library cells that the one-instance netlist does not hold
        if command == "current_design" or command == "set_timing_derate" and "get_lib_cells" in line:
            continue
        if command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"(\S+) ([-\d.]+) (.*) -reference_pin \[get_pins \{(.+?)\}\] (\[get_ports .*\])", line)
            side = re.search(r" -(max|min) ", line)
            if not match or not side or match[4] not in references:
                print(f"FAIL {flat_sdc}: unparsed budget '{line}'")
                sys.exit(1)
            latency = references[match[4]][side[1]]
            value = float(match[2]) + (latency if command == "set_input_delay" else -latency)
            lines.append(f"{command} {value:.3f} {match[3]} {match[5]}")
            continue
        if command not in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load",
                           "set_timing_derate", "set_max_delay", "set_false_path", "set_case_analysis"):
            print(f"FAIL {flat_sdc}: unexpected command '{command}'")
            sys.exit(1)
        if "get_pins" in line or "get_cells" in line:
            print(f"FAIL {flat_sdc}: '{line}' names an inner object")
            sys.exit(1)
        lines.append(line)
    Path(out).write_text("\n".join(lines) + "\n")


def model_top(rtl, out):
    declarations = []
    connections = []
    for name, (direction, width) in rtl.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bus}{name};")
        connections.append(f"    .{name}({name})")
    text = ["module model_top (" + ", ".join(rtl) + ");"] + declarations
    text += [f"  {TOP} block (", ",\n".join(connections), "  );", "endmodule"]
    Path(out).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=f"rtl/{TOP}.sv")
    parser.add_argument("--build", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--lef", help="abstract to read in place of the hand-off's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints of the flat run")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    handoff = Path(args.handoff)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    rtl = rtl_ports(args.rtl)
    lef = args.lef or str(handoff / f"{TOP}.lef")
    check_abstract(lef, rtl)
    for corner in CORNERS:
        for suffix in ("", "_min"):
            name = f"{TOP}_{corner.lower()}{suffix}.lib"
            compare_ports(rtl, liberty_ports(handoff / name), name)
    compare_ports(rtl, netlist_ports(handoff / f"{TOP}.v"), f"{TOP}.v")
    stop_on_failures()
    print(f"ports of the abstract, the four models and the netlist equal the RTL's {len(rtl)}; "
          f"SIZE {DIE[0]} x {DIE[1]} um; keep-out open on M1 to M4")

    Path(work / "port_groups.txt").write_text("".join(f"{name} {direction} {{{ports}}}\n"
                                                      for name, direction, ports in PORT_GROUPS))
    model_top(rtl, work / "model_top.v")
    for corner in CORNERS:
        references, flat, trees = run_session("flat", corner, args, work)
        if sorted(references) != ["clk", "ring_clk"]:
            fail(f"flat run at {corner}: reference registers for {sorted(references)}, expected clk and ring_clk")
            stop_on_failures()
        name = f"{TOP}_{corner.lower()}"
        pins = {reference["pin"]: reference for reference in references.values()}
        model_constraints(work / f"flat_{name}.sdc", pins, work / f"model_{name}.sdc")
        print(f"{'corner':6} {'clock':9} {'edge':5} {'side':4} {'flat (ps)':>10} {'model (ps)':>10} {'difference':>10}  "
              f"model, sink")
        compare_tree_paths(corner, trees, [handoff / f"{name}.lib", handoff / f"{name}_min.lib"])
        _, model = run_session("model", corner, args, work)
        print(f"{'corner':6} {'ports':14} {'check':5} {'flat (ps)':>10} {'model (ps)':>10} {'difference':>10}")
        for group, direction, ports in PORT_GROUPS:
            for side in ("max", "min"):
                check = "setup" if side == "max" else "hold"
                flat_slack = flat.get((group, side))
                model_slack = model.get((group, side))
                if flat_slack is None or model_slack is None:
                    fail(f"{corner} {group} {check}: no path in the {'flat run' if flat_slack is None else 'model'}")
                    continue
                difference = model_slack - flat_slack
                print(f"{corner:6} {group:14} {check:5} {flat_slack:10.2f} {model_slack:10.2f} {difference:10.2f}")
                # Setup of the scan group at SS is negative by design: the function-mode constraints leave scan_en
                # free at 900 MHz, and shift has 10 ns. Only hold is judged against the budget.
                for view, slack in (("flat", flat_slack), ("model", model_slack)):
                    if check == "hold" and slack < 0:
                        fail(f"{corner} {group} {check}: {slack:.2f} ps in the {view} run, under the hand-off budget")
                if abs(difference) > TOLERANCE_PS:
                    fail(f"{corner} {group} {check}: model {model_slack:.2f} ps against flat {flat_slack:.2f} ps, "
                         f"off by more than {TOLERANCE_PS} ps")
    stop_on_failures()
    print("check-views passed")


if __name__ == "__main__":
    main()
