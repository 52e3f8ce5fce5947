"""Gate netlist reader and cell models."""

import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL_DIR = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MEMORY_MODELS = sorted((REPOSITORY / "tb/models").glob("*.v"))
THRESHOLDS = ("R", "L", "SL")


class CheckError(Exception):
    pass


def say(tag, message):
    print(f"[{tag}] {message}", flush=True)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def port_directions(text):
    """Return {module: {pin: direction}} for every module in the text."""
    modules = {}
    text = strip_comments(text)
    for match in re.finditer(r"\bmodule\s+([^\s(;]+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(3) or "", match.group(4)
        pins = {}
        if re.search(r"\b(input|output|inout)\b", header):
            direction = None
            for item in header.split(","):
                word = re.search(r"\b(input|output|inout)\b", item)
                if word:
                    direction = word.group(1)
                identifier = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[.*?\]", " ", item))
                if identifier and direction:
                    pins[identifier[-1]] = direction
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            names = re.sub(r"\[.*?\]|\b(reg|wire|logic|signed)\b", " ", declaration.group(2))
            for pin in re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", names):
                pins[pin] = declaration.group(1)
        modules[name] = pins
    return modules


def prepare_models(out_dir, flop_delay_ns=0.05):
    """Write the platform's cell models for every threshold flavour.

    The platform ships the RVT models only, so the LVT and SLVT copies are
    the same models under their own names. Every flop and latch output gets
    a small delay, because with zero-delay clock buffers a flop behind a
    longer buffer chain would otherwise sample its neighbour's new value.
    """
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    sources = sorted(STDCELL_DIR.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        raise CheckError(f"cell models missing in {STDCELL_DIR}")
    base = ""
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                          rf"\1buf #({flop_delay_ns}) (\2, \3);", text, flags=re.M)
        base += text
    base += (STDCELL_DIR / "empty.v").read_text()
    combined = ""
    for threshold in THRESHOLDS:
        combined += base.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
    cells = out_dir / "asap7_cells.v"
    cells.write_text(combined)
    return [cells] + MEMORY_MODELS


def model_directions(model_files):
    directions = {}
    for path in model_files:
        directions.update(port_directions(Path(path).read_text()))
    return directions


class Netlist:
    """A flat structural netlist: cells, pins and nets by bit."""

    IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"

    def __init__(self, path, directions, top="ds_fec"):
        self.path = Path(path)
        self.directions = directions
        self.ranges = {}
        self.ports = {}
        self.declared = set()
        self.cells = {}
        self.parent = {}
        self._read(top)
        self._connect()

    # Parse

    def _read(self, top):
        if not self.path.exists():
            raise CheckError(f"netlist {self.path} does not exist")
        text = strip_comments(self.path.read_text())
        match = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule", text, re.S)
        if not match:
            raise CheckError(f"no module {top} in {self.path}")
        body = match.group(1)
        statements = body.split(";")[1:]
        self.assigns = []
        unparsed = []
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout", "wire"):
                self._declare(word, statement)
            elif word == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((left.strip(), right.strip()))
            else:
                cell = re.match(rf"({self.IDENTIFIER})\s+({self.IDENTIFIER})\s*\((.*)\)\s*$", statement, re.S)
                if not cell:
                    unparsed.append(statement[:80])
                    continue
                self.cells[self._name(cell.group(2))] = (cell.group(1), self._pins(cell.group(3)))
        if unparsed:
            raise CheckError(f"{len(unparsed)} netlist statements not understood, first: {unparsed[0]!r}")

        # Stop on an instance named like a net, which Verilog does not allow in one scope
        clashes = sorted(self.declared & set(self.cells))
        if clashes:
            raise CheckError(f"{len(clashes)} instances share their name with a net, e.g. {clashes[0]}")

    @staticmethod
    def _name(identifier):
        return identifier[1:] if identifier.startswith("\\") else identifier

    def _declare(self, kind, statement):
        match = re.match(rf"{kind}\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        names = [self._name(name) for name in re.findall(self.IDENTIFIER, match.group(4))]
        for name in names:
            self.declared.add(name)
            if match.group(1):
                self.ranges[name] = (int(match.group(2)), int(match.group(3)))
            if kind != "wire":
                self.ports[name] = kind

    def _pins(self, text):
        pins = {}
        position = 0
        while True:
            start = text.find(".", position)
            if start < 0:
                break
            pin = re.match(r"\.\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(", text[start:])
            if not pin:
                raise CheckError(f"bad pin list {text[:80]!r}")
            depth = 1
            index = start + pin.end()
            begin = index
            while depth:
                if text[index] == "(":
                    depth += 1
                elif text[index] == ")":
                    depth -= 1
                elif text[index] == "\\":
                    while not text[index].isspace():
                        index += 1
                index += 1
            pins[pin.group(1)] = text[begin:index - 1].strip()
            position = index
        return pins

    def bits(self, expression):
        """Expand an expression into net bits, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self._split_concat(expression[1:-1]):
                bits += self.bits(part)
            return bits
        constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "").lower()
            if "x" in digits or "z" in digits:
                return ["<x>"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2)])
            return [f"<{(value >> bit) & 1}>" for bit in range(width - 1, -1, -1)]
        match = re.match(rf"^({self.IDENTIFIER})\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", expression)
        if not match:
            raise CheckError(f"expression not understood: {expression!r}")
        name = self._name(match.group(1))
        if match.group(2) is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    @staticmethod
    def _split_concat(text):
        parts, depth, current = [], 0, ""
        index = 0
        while index < len(text):
            character = text[index]
            if character == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current += text[index:end]
                index = end
                continue
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
            else:
                current += character
            index += 1
        parts.append(current)
        return parts

    # Connectivity

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def _union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith("<"):
                first, second = second, first
            self.parent[second] = first

    def _connect(self):
        for left, right in self.assigns:
            left_bits, right_bits = self.bits(left), self.bits(right)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"assign width mismatch: {left} = {right}")
            for left_bit, right_bit in zip(left_bits, right_bits):
                self._union(left_bit, right_bit)

        self.drivers = {}
        self.loads = {}
        self.pin_net = {}
        unknown = set()
        for name, (cell_type, pins) in self.cells.items():
            directions = self.directions.get(cell_type)
            if directions is None:
                unknown.add(cell_type)
                continue
            for pin, expression in pins.items():
                bits = self.bits(expression)
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f"{cell_type} has no pin {pin} in its model")
                if len(bits) > 1:
                    keys = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                else:
                    keys = [pin]
                for key, bit in zip(keys, bits):
                    net = self.find(bit)
                    self.pin_net[(name, key)] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, key))
        if unknown:
            raise CheckError(f"no model for cells {sorted(unknown)[:5]}")
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                net = self.find(bit)
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(net, []).append(("<port>", bit))

    def driver(self, net):
        """The one driver of a net; raises on none or several."""
        drivers = self.drivers.get(self.find(net), [])
        if net.startswith("<"):
            return ("<const>", net)
        if len(drivers) != 1:
            names = ", ".join(f"{cell}/{pin}" for cell, pin in drivers[:4])
            raise CheckError(f"net {net} has {len(drivers)} drivers ({names})")
        return drivers[0]


def main_guard(tag, function):
    """Run a check and turn every failure to run into a non-zero exit."""
    try:
        status = function()
    except CheckError as error:
        say(tag, f"ERROR {error}")
        say(tag, "RESULT FAIL (check could not run)")
        sys.exit(2)
    sys.exit(status)


def bench_ports(netlist):
    """Declarations for a testbench that drives every input of the netlist."""
    inputs = [port for port, kind in netlist.ports.items() if kind == "input"]
    outputs = [port for port, kind in netlist.ports.items() if kind == "output"]
    lines = []
    for port in inputs + outputs:
        kind = "reg" if port in inputs else "wire"
        width = "[{}:{}] ".format(*netlist.ranges[port]) if port in netlist.ranges else ""
        lines.append(f"  {kind} {width}{port};")
    instance = "  ds_fec dut (" + ", ".join(f".{port}({port})" for port in inputs + outputs) + ");"
    return lines, inputs, outputs, instance


def simulate(tag, work, bench, top, netlist_path, model_files, timeout):
    """Compile with Icarus and run, echoing the bench's progress lines."""
    import subprocess
    import threading
    import time

    work = Path(work)
    binary = work / f"{top}.vvp"
    started = time.time()
    say(tag, f"compile {netlist_path} with Icarus")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", top, str(bench),
                               str(netlist_path)] + [str(path) for path in model_files],
                              capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed: {compiled.stderr.strip().splitlines()[-1:]}")
    say(tag, f"compiled in {time.time() - started:.0f} s")
    started = time.time()
    log = work / "simulation.log"
    with open(log, "w") as stream:
        process = subprocess.Popen(["vvp", "-n", str(binary)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        timer = threading.Timer(timeout, process.kill)
        timer.start()
        for line in process.stdout:
            stream.write(line)
            if line.startswith(f"[{tag}]"):
                print(line, end="", flush=True)
        process.wait()
        timer.cancel()
    if process.returncode != 0:
        raise CheckError(f"vvp ended with status {process.returncode} after {time.time() - started:.0f} s (log {log})")
    say(tag, f"simulated in {time.time() - started:.0f} s")
    return log.read_text()


BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")


def clock_root(netlist, net):
    """Follow a clock pin back through buffers and clock gates to its port."""
    for _ in range(64):
        if net.startswith("<"):
            return f"constant {net}"
        cell, pin = netlist.driver(net)
        if cell == "<port>":
            return pin
        cell_type, _ = netlist.cells[cell]
        if BUFFER.match(cell_type) or INVERTER.match(cell_type):
            net = netlist.pin_net[(cell, "A")]
        elif cell_type.startswith("ICG"):
            net = netlist.pin_net[(cell, "CLK")]
        else:
            return f"{cell_type} {cell}"
    return "no port within 64 cells"
