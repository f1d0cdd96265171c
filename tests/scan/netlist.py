import os
import re
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]
PDK = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
CELL_PRIMITIVES = PDK / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_DIR = PDK / "sg13g2_sram" / "verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

FLOP_MASTERS = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
OTHER_SEQUENTIAL = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfbbp|sdfrbp|dlh|dll|lgcp)")
CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class Failure(Exception):
    pass


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].rstrip()
    return token


def split_connection(text):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return [net_name(part) for part in split_top(text[1:-1])]
    return [net_name(text)] if text else []


def split_top(text):
    parts = []
    current = []
    escaped = False
    for char in text:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ",":
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_statements(text):
    # an escaped name ends at white space, so a ';' inside it does not end the statement
    start = 0
    escaped = False
    for position, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
        elif char == "\\":
            escaped = True
        elif char == ";":
            yield start, position + 1
            start = position + 1


def parse_pins(body):
    pins = {}
    raw = {}
    position = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, position)
        if not match:
            return pins, raw
        depth = 1
        index = match.end()
        escaped = False
        while depth:
            char = body[index]
            if escaped:
                if char.isspace():
                    escaped = False
            elif char == "\\":
                escaped = True
            elif char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        raw[match.group(1)] = body[match.end():index - 1].strip()
        pins[match.group(1)] = split_connection(raw[match.group(1)])
        position = index


def model_outputs():
    outputs = {}
    files = [CELL_MODELS] + sorted(SRAM_DIR.glob("RM_IHPSG13_*_c2_bm_bist.v"))
    for path in files:
        master = None
        for line in path.read_text(errors="replace").splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                master = found.group(1)
                outputs.setdefault(master, set())
                continue
            found = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if found and master:
                outputs[master].update(name.strip() for name in found.group(2).split(","))
    return outputs


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise Failure(f"netlist {self.path} does not exist")
        self.text = self.path.read_text()
        self.outputs = model_outputs()
        self.instances = {}
        self.spans = {}
        self.raw = {}
        self.inputs = set()
        self.output_ports = set()
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        for start, end in read_statements(self.text):
            self.read_statement(start, end)
        self.connect()

    def read_statement(self, start, end):
        statement = self.text[start:end].strip()
        if not statement:
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output"):
            found = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+);", statement, re.S)
            names = [name.strip() for name in found.group(5).split(",")]
            for name in names:
                if found.group(2):
                    high = int(found.group(3))
                    low = int(found.group(4))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if word == "input" else self.output_ports).update(bits)
            return
        if word == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;$", statement, re.S)
            self.alias[net_name(found.group(1))] = net_name(found.group(2))
            return
        if word in KEYWORDS or word.startswith("module"):
            return
        found = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement, re.S)
        if not found:
            raise Failure(f"cannot read the statement at offset {start}: {statement[:80]}")
        master = found.group(1)
        name = net_name(found.group(2))
        if master not in self.outputs:
            raise Failure(f"instance {name} has master {master}, which has no model")
        pins, raw = parse_pins(found.group(3))
        self.instances[name] = (master, pins)
        self.raw[name] = raw
        self.spans[name] = (start, end)

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self):
        for name, (master, pins) in self.instances.items():
            outputs = self.outputs[master]
            for pin, nets in pins.items():
                for net in nets:
                    net = self.root(net)
                    if pin in outputs:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(self.root(port), []).append((None, port))
        for port in self.output_ports:
            self.loads.setdefault(self.root(port), []).append((None, port))

    def master(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.instances[name][1].get(pin)
        if not nets:
            return None
        return self.root(nets[0])

    def flops(self):
        return sorted(name for name, (master, pins) in self.instances.items() if master in FLOP_MASTERS)

    def other_sequential(self):
        return sorted(name for name, (master, pins) in self.instances.items()
                      if OTHER_SEQUENTIAL.match(master) and master not in FLOP_MASTERS)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    def trace_back(self, net, through_gates=False):
        # source of a net through buffers and inverters (and clock gates), with the inversion count
        inversions = 0
        for _ in range(1000):
            driver = self.driver(net)
            if driver is None:
                return None, inversions
            name, pin = driver
            if name is None:
                return pin, inversions
            master = self.master(name)
            if BUFFER.match(master):
                net = self.pin_net(name, "A")
            elif INVERTER.match(master):
                net = self.pin_net(name, "A")
                inversions += 1
            elif through_gates and master == CLOCK_GATE:
                net = self.pin_net(name, "CLK")
            else:
                return f"{name}/{pin}", inversions
        return None, inversions

    def reach(self, net, wanted):
        # pins in `wanted` reachable from a net through buffers and inverters, with their inversion counts
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    if wanted(None, pin):
                        found.append((None, pin, inversions))
                    continue
                master = self.master(name)
                if wanted(name, pin):
                    found.append((name, pin, inversions))
                elif BUFFER.match(master) and pin == "A":
                    stack.append((self.pin_net(name, "X"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    stack.append((self.pin_net(name, "Y"), inversions + 1))
        return found

    def replace_pin(self, text, name, pin, new_net):
        if new_net.startswith("\\"):
            new_net += " "
        start, end = self.spans[name]
        statement = text[start:end]
        changed, count = re.subn(r"(\.%s\s*\()(\\\S+\s|[^()]*?)(\))" % re.escape(pin),
                                 lambda match: match.group(1) + new_net + match.group(3), statement, count=1)
        if count != 1:
            raise Failure(f"pin {pin} of {name} not found")
        return text[:start] + changed + text[end:]


def write_netlist(database, netlist, timeout):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    if not Path(database).is_file():
        raise Failure(f"database {database} does not exist")
    environment = dict(os.environ, NETLIST_DB=str(database), NETLIST_OUT=str(netlist))
    run(["openroad", "-threads", "1", "-no_init", "-exit", str(REPO / "tests/scan/write_netlist.tcl")],
        environment, timeout, netlist.parent / "write_netlist.log")
    if not netlist.is_file():
        raise Failure(f"openroad wrote no netlist from {database}")


def run(command, environment, timeout, log):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=REPO)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")


def simulation_netlist(netlist, path):
    # flops become the wrappers of cells.v, which keep the kit's model and delay q
    text = netlist.text
    for master in FLOP_MASTERS:
        text = re.sub(r"^(\s*)%s(\s)" % master, r"\g<1>%s_delayed\2" % master, text, flags=re.M)
    path.write_text(text)


def compile_simulation(sources, binary, top, defines, timeout, log):
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-s", top, "-o", str(binary)]
    command += [f"-D{define}" for define in defines]
    command += [str(source) for source in sources]
    command += [str(REPO / "tests/scan/cells.v"), str(CELL_PRIMITIVES), str(CELL_MODELS)]
    command += [str(SRAM_DIR / name) for name in SRAM_CORES]
    command += [str(SRAM_DIR / f"{master}.v") for master in
                ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
                 "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    run(command, os.environ, timeout, log)


def report(line):
    print(line, flush=True)
