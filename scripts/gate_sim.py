import os
import re
import subprocess
import time
from pathlib import Path

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("R", "L", "SL")
CLOCK_TO_OUTPUT = "0.01"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class CheckError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, top="prefetch_coordinator"):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"netlist {path} not found")
    tokens = TOKEN.findall(path.read_text())
    netlist = Netlist()
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' but found '{token}' at token {position}")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def position_back():
        nonlocal position
        position -= 1

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def bits():
        token = take()
        if token == "{":
            result = []
            while True:
                result.extend(bits())
                token = take()
                if token == "}":
                    return result
                if token != ",":
                    raise CheckError(f"{path}: bad concatenation near token {position}")
        if token == ")":
            position_back()
            return []
        if re.match(r"\d+'", token):
            value = token.split("'", 1)[1].lstrip("sS")
            width = int(token.split("'", 1)[0])
            if value[0] not in "bB":
                raise CheckError(f"{path}: constant {token} is not binary")
            digits = value[1:].replace("_", "").rjust(width, "0")
            return [f"1'b{digit}" for digit in digits]
        name = identifier(token)
        if peek() == "[":
            take("[")
            msb = int(take())
            if peek() == ":":
                take(":")
                lsb = int(take())
                take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            take("]")
            return [f"{name}[{msb}]"]
        if name in netlist.widths:
            return netlist.port_bits(name)
        return [name]

    while position < len(tokens):
        token = take()
        if token != "module":
            continue
        name = identifier(take())
        if name != top:
            while take() != "endmodule":
                pass
            continue
        netlist.name = name
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                return netlist
            if token in ("input", "output", "inout", "wire"):
                width = (None, None)
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    width = (msb, lsb)
                while True:
                    net = identifier(take())
                    if width[0] is not None:
                        netlist.widths[net] = width
                    if token != "wire":
                        netlist.ports[net] = token
                    if take() == ";":
                        break
                continue
            if token == "assign":
                left = bits()
                take("=")
                right = bits()
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
                netlist.assigns.extend(zip(left, right))
                continue
            master = identifier(token)
            instance = identifier(take())
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = bits()
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (master, pins)
    raise CheckError(f"{path}: module {top} not found")


DECLARATION = re.compile(r"\boutput\b(.*?)(?=\binput\b|\boutput\b|\binout\b|;)", re.S)


def module_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in DECLARATION.finditer(match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b|\)", " ", declaration.group(1))
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


# one model file per threshold flavour, with the output pins of every cell
def cell_library(flow_home, out_dir, masters):
    source = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    missing = [name for name in CELL_MODELS if not (source / name).is_file()]
    if missing:
        raise CheckError(f"cell models missing in {source}: {', '.join(missing)}")
    text = "\n".join((source / name).read_text() for name in CELL_MODELS)

    # flop outputs get a clock-to-output delay, so that data launched on an edge cannot reach a flop
    # whose clock arrives later in the same time step through the zero-delay tree
    pattern = re.compile(r"^(\s*buf)\s+(\((QN|Q), int_fwire_IQN?\);)", re.M)
    sequential = len(re.findall(r"^module\s+(?:DFF|SDF|DHL|DLL)\w*", text, re.M))
    text, delayed = pattern.subn(rf"\1 #({CLOCK_TO_OUTPUT}) \2", text)
    if delayed != sequential:
        raise CheckError(f"found {delayed} flop outputs to delay in {sequential} sequential models")

    # timing checks and path delays are dropped, because icarus runs without them and their condition gates
    # cost more than the cells' function. the delayed pin copies, which only the checks drive, become the pins.
    blocks = len(re.findall(r"\bendspecify\b", text))
    text, stripped = re.subn(r"^\s*// Timing\n.*?\bendspecify\n", "", text, flags=re.M | re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    if stripped != blocks or "specify" in text:
        raise CheckError(f"removed {stripped} of {blocks} timing blocks from the cell models")

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for flavour in FLAVOURS:
        path = out_dir / f"asap7_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)
    outputs = module_outputs(files)
    unknown = sorted(master for master in masters if master not in outputs)
    return files, outputs, unknown


def macro_models(macro_dir, masters):
    files = sorted(Path(macro_dir).glob("fakeram*.v"))
    outputs = module_outputs(files)
    missing = sorted(master for master in masters if master.startswith("fakeram") and master not in outputs)
    if missing:
        raise CheckError(f"no macro model in {macro_dir} for {', '.join(missing)}")
    return files, outputs


# drivers and loads of every net bit, an assign counting as a driver
class Connectivity:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for instance, (master, pins) in netlist.instances.items():
            if master not in outputs:
                raise CheckError(f"no model for {master} ({instance})")
            for pin, nets in pins.items():
                table = self.drivers if pin in outputs[master] else self.loads
                for net in nets:
                    table.setdefault(net, []).append((instance, pin))
        for left, right in netlist.assigns:
            self.drivers.setdefault(left, []).append(("assign", right))
            self.loads.setdefault(right, []).append(("assign", left))
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in netlist.port_bits(port):
                    self.drivers.setdefault(net, []).append(("port", net))

    def pin(self, instance, name):
        nets = self.netlist.instances[instance][1].get(name, [])
        return nets[0] if len(nets) == 1 else None


def run(command, log, timeout):
    return run_together([command], [log], timeout)


def run_together(commands, logs, timeout):
    start = time.monotonic()
    processes = []
    try:
        for command, log in zip(commands, logs):
            with open(log, "w") as handle:
                processes.append(subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT))
    except FileNotFoundError as error:
        for process in processes:
            process.kill()
        raise CheckError(f"{error.filename} not found")
    failures = []
    for process, command, log in zip(processes, commands, logs):
        try:
            status = process.wait(timeout=max(1, timeout - (time.monotonic() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            failures.append(f"{command[0]} timed out after {timeout} s (log {log})")
            continue
        if status != 0:
            failures.append(f"{command[0]} exited with {status} (log {log})")
    if failures:
        raise CheckError("; ".join(failures))
    return time.monotonic() - start


def compile_bench(sources, top, output, log, timeout, includes=()):
    command = ["iverilog", "-g2012", "-s", top, "-o", str(output)]
    command += [f"-I{path}" for path in includes]
    command += [str(path) for path in sources]
    seconds = run(command, log, timeout)
    for line in Path(log).read_text().splitlines():
        if re.search(r"\berror\b|\bsorry\b", line, re.I):
            raise CheckError(f"iverilog: {line}")
    return seconds


def flow_home():
    return os.environ.get("FLOW_HOME", "/opt/orfs/flow")


def load(netlist_path, macro_dir, out_dir):
    Path(out_dir).mkdir(parents=True, exist_ok=True)
    netlist = read_netlist(netlist_path)
    masters = {master for master, _ in netlist.instances.values()}
    macro_files, outputs = macro_models(macro_dir, masters)
    cell_files, cell_outputs, unknown = cell_library(flow_home(), Path(out_dir) / "cells", masters - set(outputs))
    if unknown:
        raise CheckError(f"no cell model for {', '.join(unknown)}")
    outputs.update(cell_outputs)
    return netlist, cell_files, macro_files, outputs
