#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_BUILD = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# the kit's own clock gate model serves in Icarus, so only the SRAM models come from the project
PROJECT_MODELS = sorted((ROOT / "tb" / "models").glob("fakeram*.sv"))
PARTITIONS = ["lfib_lane", "lfib_update"]
PARTITION_INSTANCES = [f"u_lane{k}/" for k in range(4)] + ["u_update/"]

# chain clocks and owners by level
# At the top, bits 2k+1:2k pass through u_lane{k}, 10:8 through u_update, and 12:11 hold the top's own flops.
CHAINS = {
    "lfib_lane": [("clk", "")] * 2,
    "lfib_update": [("clk", ""), ("clk", ""), ("hclk", "")],
    "lfib_top": [("clk", f"u_lane{k // 2}/") for k in range(8)]
    + [("clk", "u_update/"), ("clk", "u_update/"), ("hclk", "u_update/"), ("clk", ""), ("clk", "")],
}
# each chain puts out at least this many pattern bits after it has filled
EXTRA_BITS = 128
SIM_TIMEOUT = 1500


class CheckError(Exception):
    pass


# verilog netlist reader

TOKEN = re.compile(
    r"\\(\S+)|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", int(number))
        elif other is not None:
            yield ("p", other)


def constant_bits(text):
    width, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz?" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz?" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    size = int(width) if width else len(bits)
    bits = bits.rjust(size, bits[0] if bits[0] in "xz" else "0")[-size:]
    return bits.replace("?", "z")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def expand(self, expression):
        kind = expression[0]
        if kind == "ref":
            _, name, msb, lsb = expression
            if msb is None:
                return self.bits(name)
            if lsb is None:
                return [f"{name}[{msb}]"]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if kind == "const":
            return [f"'{bit}" for bit in expression[1]]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.expand(part)]
        if kind == "repeat":
            return self.expand(expression[2]) * expression[1]
        raise CheckError(f"unknown expression {expression}")


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise CheckError(f"{self.source}: expected {value!r}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def skip_parentheses(self):
        depth = 0
        while True:
            _, value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return (msb, lsb)

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "num" and self.items[self.position + 1][1] == "{":
                count = self.take()[1]
                self.take("{")
                inner = self.expression()
                self.take("}")
                self.take("}")
                return ("repeat", count, inner)
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "const":
            self.take()
            return ("const", constant_bits(value))
        if kind == "num":
            self.take()
            return ("const", format(value, "032b"))
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                msb = self.take()[1]
                lsb = None
                if self.peek()[1] == ":":
                    self.take(":")
                    lsb = self.take()[1]
                self.take("]")
                return ("ref", value, msb, lsb)
            return ("ref", value, None, None)
        raise CheckError(f"{self.source}: unexpected {value!r} in an expression at token {self.position}")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if value in ("input", "output", "inout") and self.peek()[1] == "wire":
                    self.take()
                width = self.range()
                while True:
                    name = self.take()[1]
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if width is not None or name not in module.ranges:
                        module.ranges[name] = width
                    if value.startswith("supply"):
                        module.assigns.append(([name], [f"'{value[-1]}"]))
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = value
                if self.peek()[1] == "#":
                    self.take("#")
                    self.skip_parentheses()
                name = self.take()[1]
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = None if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, connections))
            else:
                raise CheckError(f"{self.source}: cannot read {value!r} at token {self.position}")


def read_netlist(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    reader = Reader(text, path)
    modules = {}
    while reader.peek()[0] is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# cell pin directions from the kit models and the project's own models

def read_directions():
    directions = {}
    for path in [KIT_MODELS / name for name in KIT_FILES] + PROJECT_MODELS:
        try:
            text = path.read_text()
        except OSError as error:
            raise CheckError(f"cannot read cell models: {error}")
        for body in re.findall(r"\bmodule\s+(.*?)\bendmodule", text, re.S):
            name = re.match(r"\s*(\w+)", body).group(1)
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(r"\b(input|output)\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body):
                names = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", names)
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    pins[pin] = direction
    return directions


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# flat view of a level

class Design:
    def __init__(self, modules, top):
        self.parent = {}
        self.cells = []
        self.modules = modules
        self.top = modules[top]
        self.constants = 0
        self.walk(self.top, "")
        self.port_nets = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.port_nets[bit] = self.find(bit)
        for cell in self.cells:
            for pin, bits in cell["pins"].items():
                cell["pins"][pin] = [self.find(bit) for bit in bits]

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def net(self, prefix, bit):
        if bit.startswith("'"):
            self.constants += 1
            return f"{bit}#{self.constants}"
        return prefix + bit

    def walk(self, module, prefix):
        for left, right in module.assigns:
            left_bits = module.expand(left) if isinstance(left, tuple) else left
            right_bits = module.expand(right) if isinstance(right, tuple) else right
            right_bits = right_bits[-len(left_bits):] if len(right_bits) >= len(left_bits) else \
                ["'0"] * (len(left_bits) - len(right_bits)) + right_bits
            for first, second in zip(left_bits, right_bits):
                self.union(self.net(prefix, first), self.net(prefix, second))
        for cell, name, connections in module.instances:
            path = f"{prefix}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    if pin not in child.directions:
                        raise CheckError(f"{path}: {cell} has no port {pin}")
                    outer = module.expand(expression)
                    inner = child.bits(pin)
                    if len(outer) != len(inner):
                        raise CheckError(f"{path}.{pin}: {len(outer)} bits on a {len(inner)}-bit port")
                    for first, second in zip(outer, inner):
                        self.union(self.net(prefix, first), f"{path}/{second}")
                self.walk(child, f"{path}/")
            else:
                pins = {}
                for pin, expression in connections.items():
                    if expression is not None:
                        pins[pin] = [self.net(prefix, bit) for bit in module.expand(expression)]
                self.cells.append({"path": path, "cell": cell, "pins": pins})


def kind(cell):
    cell = base_cell(cell)
    if re.match(r"SDF[HL]x", cell):
        return "scan"
    if re.match(r"(DFF|DHL|DLL|ASYNC)", cell):
        return "storage"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    if re.match(r"ICG", cell):
        return "gate"
    return "other"


class Chains:
    def __init__(self, design, directions):
        self.design = design
        self.loads = {}
        self.drivers = {}
        for index, cell in enumerate(design.cells):
            pins = directions.get(base_cell(cell["cell"]), {})
            for pin, nets in cell["pins"].items():
                direction = pins.get(pin)
                table = self.loads if direction == "input" else self.drivers if direction == "output" else None
                if table is None:
                    continue
                for net in nets:
                    table.setdefault(net, []).append((index, pin))
        self.output_ports = {}
        self.input_ports = {}
        for port in design.top.ports:
            direction = design.top.directions.get(port)
            for bit in design.top.bits(port):
                table = self.output_ports if direction == "output" else self.input_ports
                table.setdefault(design.port_nets[bit], []).append(bit)
        self.clock_of = {}

    def sinks(self, net):
        found = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for index, pin in self.loads.get(net, []):
                cell = self.design.cells[index]
                cell_kind = kind(cell["cell"])
                if cell_kind == "scan" and pin == "SI":
                    found.append(("flop", index, inversions))
                elif cell_kind in ("buffer", "inverter") and pin == "A" and "Y" in cell["pins"]:
                    pending.append((cell["pins"]["Y"][0], inversions + (cell_kind == "inverter")))
        return found

    def clock(self, net, depth=0):
        if net in self.clock_of:
            return self.clock_of[net]
        result = None
        if net in self.input_ports:
            result = self.input_ports[net][0]
        elif depth < 200:
            for index, pin in self.drivers.get(net, []):
                cell = self.design.cells[index]
                cell_kind = kind(cell["cell"])
                source = "CLK" if cell_kind == "gate" else "A" if cell_kind in ("buffer", "inverter") else None
                if source in cell["pins"]:
                    result = self.clock(cell["pins"][source][0], depth + 1)
        self.clock_of[net] = result
        return result

    def trace(self, chain):
        port_in = f"scan_in[{chain}]"
        if port_in not in self.design.port_nets:
            return {"error": f"no port {port_in}", "flops": []}
        net = self.design.port_nets[port_in]
        flops = []
        inversions = 0
        seen = set()
        while True:
            found = self.sinks(net)
            if not found:
                where = f"after {self.design.cells[flops[-1]]['path']}" if flops else f"at {port_in}"
                return {"error": f"chain breaks {where}: no scan input or port follows", "flops": flops}
            if len(found) > 1:
                names = [self.design.cells[item[1]]["path"] if item[0] == "flop" else item[1] for item in found[:4]]
                return {"error": f"chain forks after {len(flops)} flops into {', '.join(names)}", "flops": flops}
            what, target, more = found[0]
            inversions += more
            if what == "port":
                if target != f"scan_out[{chain}]":
                    return {"error": f"chain ends on {target}", "flops": flops}
                return {"error": None, "flops": flops, "inversions": inversions}
            if target in seen:
                return {"error": "chain loops", "flops": flops}
            seen.add(target)
            flops.append(target)
            inversions += 1
            net = self.design.cells[target]["pins"].get("QN", [None])[0]
            if net is None:
                return {"error": f"{self.design.cells[target]['path']} has no QN connection", "flops": flops}


# inputs of a level

def write_placed(level, work):
    database = FLOW_BUILD / level / "4_2_place_detail.odb"
    if not database.exists():
        raise CheckError(f"{level}: neither {FLOW_BUILD / level / '6_final.v'} nor {database} exists")
    netlist = work / "netlists" / f"{level}_4_2_place_detail.v"
    if netlist.exists() and netlist.stat().st_mtime > database.stat().st_mtime:
        return netlist
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = f"""read_db {database}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[$master getType] in {{CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST}} && [$master getName] ni $physical}} {{
    lappend physical [$master getName]
  }}
}}
write_verilog -remove_cells $physical {netlist}.part
"""
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2"],
                            input=script, capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not Path(f"{netlist}.part").exists():
        raise CheckError(f"{level}: writing the placed netlist failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    os.replace(f"{netlist}.part", netlist)
    return netlist


def netlist_of(level, work, overrides):
    if level in overrides:
        return Path(overrides[level]), "given"
    final = FLOW_BUILD / level / "6_final.v"
    if final.exists():
        return final, "final"
    return write_placed(level, work), "placed (no 6_final.v yet)"


def simulation_copy(source, target):
    # The kit has Verilog for its RVT cells only, so LVT and SLVT cells take the RVT model of the same function.
    text = Path(source).read_text()
    text = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", text)
    target.write_text(text)
    return target


# shift bench

def write_bench(path, top, phases):
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;"]
    connections = []
    for port in top.ports:
        width = top.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions.get(port) == "output":
            lines.append(f"  wire {declared}{port};")
        else:
            value = "1'b1" if port == "scan_en" else "0"
            lines.append(f"  reg {declared}{port} = {value};")
        connections.append(f".{port}({port})")
    lines.append(f"  {top.name} dut ({', '.join(connections)});")
    lines.append("  integer t;")
    for clock, count, pattern in phases:
        lines.append(f"  reg [{len(top.bits('scan_in')) - 1}:0] {clock}_pattern [0:{count - 1}];")
    lines.append("  initial begin")
    for clock, count, pattern in phases:
        lines += [
            f'    $readmemb("{pattern}", {clock}_pattern);',
            f"    for (t = 0; t < {count}; t = t + 1) begin",
            f"      scan_in = {clock}_pattern[t];",
            f"      #5 {clock} = 1;",
            f'      #3 $display("{clock} %0d %b", t, scan_out);',
            f"      #2 {clock} = 0;",
            "    end",
        ]
    lines += ['    $display("shift done");', "    $finish(0);", "  end", "endmodule", ""]
    path.write_text("\n".join(lines))


def compare(outputs, pattern, length, inversions):
    wanted = inversions % 2
    compared = 0
    for t in range(length - 1, len(outputs)):
        if outputs[t] not in "01" or int(outputs[t]) != pattern[t - length + 1] ^ wanted:
            return False, compared
        compared += 1
    return compared > 0, compared


def observed_delay(outputs, pattern):
    for delay in range(1, len(outputs) - 31):
        for parity in (0, 1):
            if compare(outputs, pattern, delay, parity)[0]:
                return delay, parity
    return None, None


def check_level(level, work, overrides, seed):
    start = time.time()
    folder = work / level
    folder.mkdir(parents=True, exist_ok=True)
    failures = []

    # netlists
    sources = {}
    netlist, what = netlist_of(level, work, overrides)
    sources[level] = netlist
    print(f"{level}: netlist {netlist}, {what}")
    if level == "lfib_top":
        for partition in PARTITIONS:
            sources[partition], what = netlist_of(partition, work, overrides)
            print(f"{level}: {partition} from its own netlist {sources[partition]}, {what}")
    modules = {}
    for path in sources.values():
        for name, module in read_netlist(path).items():
            if name in modules:
                raise CheckError(f"module {name} is defined twice")
            modules[name] = module
    if level not in modules:
        raise CheckError(f"{netlist} has no module {level}")
    for partition in PARTITIONS if level == "lfib_top" else []:
        if partition not in modules:
            raise CheckError(f"{sources[partition]} has no module {partition}")

    # chains traced in the netlist
    design = Design(modules, level)
    chains = Chains(design, read_directions())
    expected = CHAINS[level]
    width = len(design.top.bits("scan_in")) if "scan_in" in design.top.ranges else 0
    if width != len(expected) or len(design.top.bits("scan_out")) != len(expected):
        failures.append(f"scan_in/scan_out are {width} bits wide, the specification has {len(expected)} chains")
    traced = {}
    on_chain = set()
    for chain, (clock, owner) in enumerate(expected):
        result = chains.trace(chain)
        traced[chain] = result
        on_chain.update(result["flops"])
        problems = [result["error"]] if result["error"] else []
        if not result["flops"] and not result["error"]:
            problems.append("chain is missing: no flop between its ports")
        clocks = {}
        for index in result["flops"]:
            cell = design.cells[index]
            found = chains.clock(cell["pins"].get("CLK", [None])[0])
            clocks[found] = clocks.get(found, 0) + 1
            inside = next((name for name in PARTITION_INSTANCES if cell["path"].startswith(name)), "")
            if level == "lfib_top" and inside != owner:
                problems.append(f"{cell['path']} does not belong to {owner.rstrip('/') or 'the top itself'}")
                break
        wrong = {name: count for name, count in clocks.items() if name != clock}
        if wrong:
            problems.append(f"flops on other clocks than {clock}: {wrong}")
        result["problems"] = problems
    scan_flops = [index for index, cell in enumerate(design.cells) if kind(cell["cell"]) == "scan"]
    storage = [cell for cell in design.cells if kind(cell["cell"]) == "storage"]
    off_chain = [design.cells[index]["path"] for index in scan_flops if index not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    falling = [design.cells[index]["path"] for index in scan_flops if base_cell(design.cells[index]["cell"]).startswith("SDFL")]
    if falling:
        failures.append(f"{len(falling)} falling-edge scan flops, which this bench does not shift, first {falling[0]}")

    # patterns
    generator = random.Random(f"{seed}-{level}")
    phases = []
    patterns = {}
    for clock in ("clk", "hclk"):
        members = [chain for chain, (name, _) in enumerate(expected) if name == clock]
        if not members:
            continue
        longest = max([len(traced[chain]["flops"]) for chain in members] + [1])
        count = longest + EXTRA_BITS
        rows = [[0] * len(expected) for _ in range(count)]
        for chain in members:
            patterns[chain] = [generator.randrange(2) for _ in range(count)]
            for t in range(count):
                rows[t][chain] = patterns[chain][t]
        pattern_file = folder / f"{clock}.pattern"
        pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
        phases.append((clock, count, pattern_file))

    # simulation
    bench = folder / "scan_shift_bench.v"
    write_bench(bench, design.top, phases)
    copies = [simulation_copy(path, folder / f"{name}.v") for name, path in sources.items()]
    command = ["iverilog", "-g2012", "-o", str(folder / "shift.vvp"), str(bench)] + [str(copy) for copy in copies]
    command += [str(model) for model in PROJECT_MODELS]
    for name in KIT_FILES:
        command += ["-l", str(KIT_MODELS / name)]
    log = folder / "shift.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=SIM_TIMEOUT)
    if result.returncode != 0:
        raise CheckError(f"iverilog failed, see {log}")
    try:
        result = subprocess.run(["vvp", "-n", str(folder / "shift.vvp")], capture_output=True, text=True,
                                timeout=SIM_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation did not end in {SIM_TIMEOUT} s")
    (folder / "shift.out").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"vvp stopped with {result.returncode}, see {folder / 'shift.out'}")
    outputs = {}
    finished = False
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"(clk|hclk) (\d+) ([01xz]+)", line)
        if match and not finished:
            rows = outputs.setdefault(match.group(1), [])
            if int(match.group(2)) != len(rows) or len(match.group(3)) != len(expected):
                raise CheckError(f"out of order or short sample: {line}")
            rows.append(match.group(3)[::-1])
        elif line == "shift done" and not finished:
            finished = True
        else:
            raise CheckError(f"unexpected simulator line: {line}")
    if not finished:
        raise CheckError("simulation ended before the shift was done")
    for clock, count, _ in phases:
        if len(outputs.get(clock, [])) != count:
            raise CheckError(f"{len(outputs.get(clock, []))} {clock} samples, {count} expected")

    # comparison
    for chain, (clock, owner) in enumerate(expected):
        result = traced[chain]
        length = len(result["flops"])
        sequence = "".join(row[chain] for row in outputs[clock])
        problems = result["problems"]
        if not result["error"] and length:
            matched, compared = compare(sequence, patterns[chain], length, result["inversions"])
            if matched:
                shift = f"{compared} bits out after {length} edges, {'inverted' if result['inversions'] % 2 else 'true'}"
            else:
                problems.append("pattern does not come out after the chain's length")
        if problems:
            delay, parity = observed_delay(sequence, patterns[chain])
            shift = f"pattern seen after {delay} edges" if delay else "pattern never comes out"
            if parity is not None:
                shift += ", inverted" if parity else ", true"
        verdict = "FAIL" if problems else "PASS"
        where = f" in {owner.rstrip('/')}" if owner else ""
        print(f"  chain {chain:2d} on {clock}{where}: {length} flops traced, {shift}  {verdict}")
        for problem in problems:
            print(f"    {problem}")
            failures.append(f"chain {chain}: {problem}")

    print(f"  {len(scan_flops)} scan flops, {len(on_chain)} on chains, {len(design.cells)} cells")
    if storage:
        names = ", ".join(cell["path"] for cell in storage[:6])
        print(f"  {len(storage)} flops without scan, kept off the chains: {names}{' ...' if len(storage) > 6 else ''}")
    for failure in failures:
        if not failure.startswith("chain "):
            print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {level} in {time.time() - start:.0f} s")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=sorted(CHAINS))
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--work", default=str(ROOT / "build" / "checks" / "scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.netlist)
    work = Path(arguments.work)
    passed = True
    for level in arguments.levels:
        try:
            passed &= check_level(level, work, overrides, arguments.seed)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
