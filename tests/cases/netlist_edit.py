import re
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


class Netlist:
    def __init__(self, path):
        if not Path(path).is_file():
            raise SystemExit(f"netlist {path} not found")
        self.text = Path(path).read_text()
        self.instances = {}
        self.driver = {}
        for match in STATEMENT.finditer(self.text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(body)}
            self.instances[name] = (master, pins, match.span())
            for pin in ("Y", "QN"):
                if pins.get(pin):
                    self.driver[pins[pin]] = name

    # the flop behind a net, through buffers and inverters
    def source(self, net):
        while True:
            name = self.driver.get(net)
            if name is None:
                raise SystemExit(f"no driver found for {net}")
            master, pins, _ = self.instances[name]
            if master.startswith("SDFH"):
                return name
            if not re.match(r"(BUF|INV|HB)", master):
                raise SystemExit(f"{net} is driven by {name} ({master}), not a flop")
            net = pins["A"]

    def rewire(self, name, pin, net):
        start, end = self.instances[name][2]
        statement = self.text[start:end]
        if net.startswith("\\"):
            net += " "
        edited, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({net})", statement)
        if count != 1:
            raise SystemExit(f"{name} has no pin {pin}")
        self.text = self.text[:start] + edited + self.text[end:]

    def write(self, path):
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(self.text)
