#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
SRAMS = ("fakeram7_256x32", "fakeram_256x64", "fakeram7_256x34")
CLOCK_PORTS = ("clk", "hclk")
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SCAN_PINS = ("SE", "SI")
PHYSICAL = re.compile(r"(FILLER|TAPCELL|DECAP)")
TOLERANCE_PCT = 0.05
LARGEST = 15

# units by instance name, first match wins
UNITS = {
    "lfib_lane": [
        # valid_r7 keeps the name of its alias range_busy after synthesis
        (r"^range_busy\$", "pipeline"),
        (r"exception|corrected|uncorrectable", "ECC"),
        (r"^hash_r1\[", "hash"),
        (r"^descriptor_", "descriptor"),
        (r"^(member_|index_r4\[|u_member_index\.)", "member"),
        (r"^(range_|u_range_check\.|u_range_sram\.)", "range"),
        (r"^(u_write_buffer\.|bc_credit\$)", "write buffer"),
        (r"^(u_table_clear\.|clear_)", "table clear"),
        (r"^(valid_r\d|tag_r\d|key_r0\[|fec_r0\[)", "pipeline"),
        (r"^\w+_r\d+[\[$]", "pipeline"),
        (r"^res_", "pipeline"),
        (r"^(req_ready|holdoff)\b", "request control"),
        (r"^scan_", "scan"),
    ],
    "lfib_update": [
        (r"_sync\.", "synchronizers"),
        (r"^u_ahb_slave\.", "AHB slave"),
        (r"^u_registers\.", "registers"),
        (r"^u_sequencer\.u_\w+_bank\d*\.", "SRAMs"),
        (r"^u_sequencer\.(bc_|broadcast_)", "broadcast"),
        (r"^u_sequencer\.clear_", "table clear"),
        (r"^u_sequencer\.", "sequencer"),
        (r"^u_command_port\.", "command port"),
    ],
    "lfib_top": [
        (r"^u_header_stage_[ab]/", "header stages"),
        (r"^u_broadcast_stage\d+/", "broadcast stages"),
        (r"^u_core_reset_sync/", "reset synchronizer"),
        (r"^crossing_repeater_", "crossing repeaters"),
        (r"^hold\d", "hold buffers"),
        (r"^clock_", "clock tree"),
        (r"^(load_slew\d|\w+_port\d+$)", "ports"),
    ],
}
# the top holds little besides buffers named after the step that placed them, so its table claims logic cells by
# name as well, and only the unnamed rest is shared by cone
NAMED_LOGIC = {"lfib_top"}


class BreakdownError(Exception):
    pass


def need(path, what):
    if not Path(path).exists():
        raise BreakdownError(f"{what} is missing: {path}")
    return Path(path)


# liberty pins

LIBERTY_ITEM = re.compile(
    r'^[ \t]*(?:(cell|pin|bus)[ \t]*\([ \t]*"?([^"\s)]+)"?[ \t]*\)'
    r'|direction[ \t]*:[ \t]*"?(\w+)|clock[ \t]*:[ \t]*"?(true))',
    re.M,
)


def read_liberty():
    if not LIBERTY.is_dir():
        raise BreakdownError(f"the kit's Liberty folder is missing: {LIBERTY}")
    paths = [path for path in sorted(LIBERTY.glob("asap7sc7p5t_*_TT_nldm_*.lib*")) if "_SRAM_" not in path.name]
    paths += [need(LIBERTY / f"{name}.lib", "SRAM Liberty") for name in SRAMS]
    cells = {}
    for path in paths:
        raw = path.read_bytes()
        if path.suffix == ".gz":
            raw = gzip.decompress(raw)
        cell = pin = None
        for match in LIBERTY_ITEM.finditer(raw.decode()):
            group, name, direction, clock = match.groups()
            if group == "cell":
                cell, pin = cells.setdefault(name, {}), None
            elif group and cell is not None:
                pin = cell.setdefault(name.split("[")[0], {"direction": None, "clock": False})
            elif pin is not None and direction:
                pin["direction"] = direction
            elif pin is not None and clock:
                pin["clock"] = True
    return cells


# flat verilog

TOKEN = re.compile(
    r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|//[^\n]*|/\*.*?\*/|\s+|(.)", re.S
)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if self.ranges.get(name) is None:
                return [name]
            msb, lsb = self.ranges[name]
        if lsb is None:
            return [f"{name}[{msb}]"]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.items = []
        for match in TOKEN.finditer(self.text):
            escaped, name, constant, number, other = match.groups()
            if escaped is not None or name is not None:
                self.items.append(("id", escaped if escaped is not None else name, match.start()))
            elif constant is not None:
                self.items.append(("const", constant, match.start()))
            elif number is not None:
                self.items.append(("num", int(number), match.start()))
            elif other is not None:
                self.items.append(("p", other, match.start()))
        self.at = 0

    def fail(self, what):
        position = self.items[min(self.at, len(self.items) - 1)][2] if self.items else 0
        line = self.text.count("\n", 0, position) + 1
        source = self.text.splitlines()[line - 1].strip() if self.text else ""
        raise BreakdownError(f"{self.path} line {line} cannot be parsed, {what}: {source[:100]}")

    def peek(self):
        return self.items[self.at][:2] if self.at < len(self.items) else (None, None)

    def take(self, value=None, kind=None):
        found = self.peek()
        if found[0] is None or (value is not None and found[1] != value) or (kind is not None and found[0] != kind):
            self.fail(f"expected {value or kind or 'more'}")
        self.at += 1
        return found[1]

    def index(self):
        self.take("[")
        msb = self.take(kind="num")
        lsb = None
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.take(kind="num")
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            width = value.split("'")[0]
            return [None] * (int(width) if width else 1)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                return module.bits(value, *self.index())
            return module.bits(value)
        self.fail(f"unexpected {value!r}")

    def module(self):
        self.take("module")
        module = Module(self.take(kind="id"))
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
            module.ports[self.take(kind="id")] = None
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.take()
                width = self.index() if self.peek()[1] == "[" else None
                while True:
                    name = self.take(kind="id")
                    module.ranges[name] = width
                    if value != "wire":
                        if name not in module.ports:
                            self.fail(f"{name} is not in the port list")
                        module.ports[name] = value
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("the sides of the assignment differ in width")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = self.take()
                name = self.take(kind="id")
                pins = {}
                self.take("(")
                while self.peek()[1] == ".":
                    self.take(".")
                    pin = self.take(kind="id")
                    self.take("(")
                    pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                self.fail(f"unexpected {value!r}")

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            module = self.module()
            found[module.name] = module
        return found


def read_netlist(path, level):
    modules = Reader(need(path, f"netlist of {level}")).modules()
    if level not in modules:
        raise BreakdownError(f"{path} holds no module {level}")
    if len(modules) > 1:
        raise BreakdownError(f"{path} is not flat: it also defines {', '.join(sorted(set(modules) - {level}))}")
    module = modules[level]
    if undeclared := [port for port, direction in module.ports.items() if direction is None]:
        raise BreakdownError(f"{path}: ports without a direction: {', '.join(undeclared[:5])}")
    return module


# sign-off outputs

def read_table(path):
    lines = need(path, "power table").read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise BreakdownError(f"{path} line 1 is not the header {header!r}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] in rows:
            raise BreakdownError(f"{path} line {number} repeats {fields[0]}")
        try:
            if len(fields) != 6:
                raise ValueError
            rows[fields[0]] = (fields[1], *(float(field) for field in fields[2:]))
        except ValueError:
            raise BreakdownError(f"{path} line {number} is not an instance row: {line[:100]!r}") from None
    return rows


def read_report(path):
    try:
        figures = json.loads(need(path, "sign-off report").read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise BreakdownError(f"{path} holds no figures: {error}") from None
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
        raise BreakdownError(f"{path} lacks the figures {', '.join(missing)}")
    return {name: figures[name] for name in names}


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', re.M)


def read_activity(path):
    text = need(path, "activity").read_text()
    rates = {match[0].replace("\\", ""): float(match[1]) for match in ACTIVITY.findall(text)}
    if not rates:
        raise BreakdownError(f"{path} sets no activity")
    return rates


def read_components(path):
    with need(path, "layout").open(errors="replace") as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                return int(line.split()[1])
    raise BreakdownError(f"{path} has no COMPONENTS section")


def read_macro_mw(path):
    try:
        limits = tomllib.loads(need(path, "limits").read_text())
    except tomllib.TOMLDecodeError as error:
        raise BreakdownError(f"{path}: {error}") from None
    return dict(limits.get("power", {}).get("macro_mw", {}))


# analysis of one level

def port_unit(name):
    base = name.split("[")[0]
    return "scan" if base.startswith("scan_") else "port " + base.split("_")[0]


def register_group(name):
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    return FLAVORS[match[1]] if match else "other"


class Level:
    def __init__(self, name, signoff, netlist, limits):
        self.name = name
        self.signoff = need(signoff, f"sign-off folder of {name}")
        self.netlist_path = Path(netlist)
        self.limits_path = Path(limits) / f"{name}.limits.toml"
        for path, what in ((self.signoff / "report.json", "sign-off report"),
                           (self.signoff / "power" / "instances.tsv", "power table"),
                           (self.signoff / "activity" / "activity.tcl", "activity"),
                           (self.signoff / "layout" / "final.def", "layout"),
                           (self.netlist_path, "netlist"), (self.limits_path, "limits")):
            need(path, f"{what} of {name}")
        self.module = None
        self.result = {}

    def read(self):
        self.module = read_netlist(self.netlist_path, self.name)
        self.report = read_report(self.signoff / "report.json")
        self.table = read_table(self.signoff / "power" / "instances.tsv")
        self.activity = read_activity(self.signoff / "activity" / "activity.tcl")
        self.components = read_components(self.signoff / "layout" / "final.def")
        self.macro_mw = read_macro_mw(self.limits_path)

    # netlist graph

    def build(self, library, partitions):
        self.partitions = partitions
        self.cells, self.names, self.kinds = [], [], []
        parent = {}

        def find(net):
            root = net
            while parent.get(root, root) != root:
                root = parent[root]
            while net != root:
                parent[net], net = root, parent.get(net, net)
            return root

        for left, right in self.module.assigns:
            for first, second in zip(left, right):
                if first is not None and second is not None and find(first) != find(second):
                    parent[find(second)] = find(first)

        self.pins = []
        self.outputs = []
        self.sinks = defaultdict(list)
        for index, (cell, name, pins) in enumerate(self.module.instances):
            if cell in partitions:
                kind = "partition"
                model = {port: {"direction": direction, "clock": port in CLOCK_PORTS}
                         for port, direction in partitions[cell].module.ports.items()}
            elif cell in library:
                model = library[cell]
                kind = ("macro" if cell in SRAMS else "register" if re.match(r"(DFF|SDF|DHL|DLL)", cell)
                        else "clock gate" if cell.startswith("ICG") else "logic")
            else:
                raise BreakdownError(f"{self.netlist_path}: {name} ({cell}) has no Liberty in {LIBERTY}, "
                                     f"and no --level names {cell}")
            self.cells.append(cell)
            self.names.append(name)
            self.kinds.append(kind)
            outputs = []
            for pin, bits in pins.items():
                if pin not in model:
                    raise BreakdownError(f"{self.netlist_path}: {name} connects {pin}, which {cell} lacks")
                direction = model[pin]["direction"]
                if direction not in ("input", "output", "inout"):
                    raise BreakdownError(f"{cell} gives its pin {pin} no direction")
                for bit in bits:
                    if bit is None:
                        continue
                    net = find(bit)
                    if direction in ("output", "inout"):
                        outputs.append(net)
                    if direction in ("input", "inout"):
                        self.sinks[net].append((index, pin))
            self.pins.append(model)
            self.outputs.append(sorted(set(outputs)))

        self.port_nets = defaultdict(list)
        self.port_sinks = defaultdict(list)
        for port, direction in self.module.ports.items():
            for bit in self.module.bits(port):
                net = find(bit)
                self.port_nets[port].append(net)
                if direction in ("output", "inout"):
                    self.port_sinks[net].append(bit)

    def is_clock_pin(self, index, pin):
        return self.pins[index][pin]["clock"]

    def passes_clock(self, index, pin):
        cell, kind = self.cells[index], self.kinds[index]
        if kind == "clock gate":
            return self.is_clock_pin(index, pin)
        return kind == "logic" and re.match(r"(BUF|INV|HB)", cell) is not None

    # clock network

    def trace_clocks(self):
        self.clock_of = {}
        self.sink_clock = {}
        self.clock_conflicts = []
        order = []
        for clock in CLOCK_PORTS:
            if clock not in self.module.ports:
                continue
            queue = list(self.port_nets[clock])
            while queue:
                net = queue.pop()
                for index, pin in self.sinks[net]:
                    if self.passes_clock(index, pin):
                        if index in self.clock_of:
                            if self.clock_of[index] != clock:
                                self.clock_conflicts.append(self.names[index])
                            continue
                        self.clock_of[index] = clock
                        order.append(index)
                        queue.extend(self.outputs[index])
                    elif self.is_clock_pin(index, pin):
                        self.sink_clock.setdefault(index, clock)

        # keep the buffers that lead to a clock pin
        useful = set()
        changed = True
        while changed:
            changed = False
            for index in reversed(order):
                if index in useful:
                    continue
                for net in self.outputs[index]:
                    if any(other in useful or (not self.passes_clock(other, pin) and self.is_clock_pin(other, pin))
                           for other, pin in self.sinks[net]):
                        useful.add(index)
                        changed = True
                        break
        self.clock_of = {index: clock for index, clock in self.clock_of.items() if index in useful}
        for index, clock in self.clock_of.items():
            if self.kinds[index] == "clock gate":
                self.sink_clock[index] = clock

    # units

    def name_unit(self, name):
        for pattern, unit in self.unit_table:
            if pattern.search(name):
                return unit
        return None

    def assign_units(self):
        self.unit_table = [(re.compile(pattern), unit) for pattern, unit in UNITS.get(self.name, [])]
        self.unit = {}
        self.gate_unit = {}
        self.unnamed = []
        for index, name in enumerate(self.names):
            kind = self.kinds[index]
            if kind == "clock gate":
                self.gate_unit[index] = self.name_unit(name) or "other"
            if index in self.clock_of:
                self.unit[index] = f"clock tree {self.clock_of[index]}"
            elif kind == "partition":
                self.unit[index] = name
            elif kind in ("register", "macro", "clock gate"):
                self.unit[index] = self.name_unit(name) or "other"
                if self.unit[index] == "other":
                    self.unnamed.append(name)
            elif self.name in NAMED_LOGIC and (unit := self.name_unit(name)):
                self.unit[index] = unit

    def endpoints(self, index, pin, partition_clocks):
        kind = self.kinds[index]
        if kind == "partition":
            return {(self.unit[index], clock) for clock in partition_clocks[self.cells[index]].get(pin, {None})}
        if kind in ("register", "clock gate", "macro"):
            unit = "scan" if pin in SCAN_PINS and kind != "macro" else self.gate_unit.get(index, self.unit[index])
            return {(unit, self.sink_clock.get(index))}
        if index in self.clock_of:
            return {(self.unit[index], self.clock_of[index])}
        return None

    def cones(self, partition_clocks):
        memo = {}
        interned = {}
        active = set()

        def through(index):
            return self.kinds[index] == "logic" and index not in self.clock_of

        def solve(start):
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net not in active:
                    active.add(net)
                    stack.extend(out for index, _ in self.sinks[net] if through(index)
                                 for out in self.outputs[index] if out not in memo and out not in active)
                    continue
                reached = set()
                for index, pin in self.sinks[net]:
                    ends = self.endpoints(index, pin, partition_clocks)
                    if ends is None:
                        for out in self.outputs[index]:
                            reached |= memo.get(out, frozenset())
                    else:
                        reached |= ends
                reached |= {(port_unit(bit), None) for bit in self.port_sinks.get(net, [])}
                key = frozenset(reached)
                memo[net] = interned.setdefault(key, key)
                active.discard(net)
                stack.pop()
            return memo[start]

        self.cone = {}
        for index in range(len(self.names)):
            if through(index):
                reached = frozenset().union(*(solve(net) for net in self.outputs[index]))
                self.cone[index] = reached or frozenset({("no load", None)})

        # clocks behind each input port, for the level above
        self.port_clocks = {}
        for port, direction in self.module.ports.items():
            if direction == "input" and port not in CLOCK_PORTS:
                reached = frozenset().union(*(solve(net) for net in self.port_nets[port]))
                self.port_clocks[port] = {clock for _, clock in reached if clock} or {None}

    # figures

    def check_table(self):
        netlist = {name: self.cells[index] for index, name in enumerate(self.names)}
        if len(netlist) < len(self.names):
            raise BreakdownError(f"{self.netlist_path} names {len(self.names) - len(netlist)} instances twice")
        extra = [name for name in self.table if name not in netlist]
        physical = [name for name in extra if PHYSICAL.match(self.table[name][0])]
        if live := [name for name in physical if self.table[name][4] != 0.0]:
            raise BreakdownError(f"{self.name}: the table gives power to {len(live)} fill or tap cells, e.g. {live[0]}")
        if unknown := sorted(set(extra) - set(physical)):
            raise BreakdownError(f"{self.name}: {len(unknown)} cells of the table are not in {self.netlist_path}, "
                                 f"e.g. {', '.join(unknown[:3])}")
        if absent := sorted(name for name in netlist if name not in self.table):
            raise BreakdownError(f"{self.name}: {len(absent)} cells of {self.netlist_path} are not in the table, "
                                 f"e.g. {', '.join(absent[:3])}")
        if differ := [name for name, cell in netlist.items() if self.table[name][0] != cell]:
            name = differ[0]
            raise BreakdownError(f"{self.name}: {len(differ)} cells differ between the table and the netlist, e.g. "
                                 f"{name} is a {self.table[name][0]} in the table and a {netlist[name]} in the netlist")
        # fill and tap cells are only in the layout, so its count is what shows a table cut among them
        if len(self.table) != self.components:
            raise BreakdownError(f"{self.name}: the table holds {len(self.table)} instances and the layout "
                                 f"{self.components}")
        self.physical = physical

    def fixed_mw(self, index):
        cell = self.cells[index]
        if cell in self.macro_mw:
            return float(self.macro_mw[cell])
        if self.kinds[index] == "partition":
            return self.partitions[cell].report["power_mw"]
        return 0.0

    def check_total(self):
        table_mw = sum(row[4] for row in self.table.values()) * 1e3
        fixed_mw = sum(self.fixed_mw(index) for index in range(len(self.names)))
        reported = self.report["power_mw"]
        error_pct = abs(table_mw + fixed_mw - reported) / reported * 100
        if error_pct > TOLERANCE_PCT:
            raise BreakdownError(f"{self.name}: the table's {table_mw:.4f} mW and the macros' fixed {fixed_mw:.4f} mW "
                                 f"make {table_mw + fixed_mw:.4f} mW, {error_pct:.3f} % off the report's "
                                 f"power_mw {reported:.4f} (limit {TOLERANCE_PCT} %)")
        self.table_mw, self.fixed_total_mw, self.error_pct = table_mw, fixed_mw, error_pct

    def breakdown(self):
        def blank():
            return {"cells": 0, "shared": 0.0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "fixed": 0.0}

        groups = defaultdict(blank)
        units = defaultdict(blank)
        flavors = defaultdict(blank)
        clocks = defaultdict(blank)
        clock_groups = defaultdict(lambda: defaultdict(float))
        registers = defaultdict(lambda: {"bits": 0, "power": 0.0, "units": set()})
        spread = defaultdict(lambda: {"cells": 0, "power": 0.0})
        shared = []
        fixed_row = "partitions, own runs" if self.partitions else "macros, fixed power"

        def add(record, parts, share=1.0, count=1):
            record["cells"] += count
            if share != 1.0:
                record["shared"] += share
            for key, value in zip(("internal", "switching", "leakage"), parts):
                record[key] += value * share * 1e3

        for index, name in enumerate(self.names):
            cell, kind = self.cells[index], self.kinds[index]
            parts = self.table[name][1:4]
            power = sum(parts) * 1e3
            fixed = self.fixed_mw(index)
            if index in self.clock_of:
                group = "clock network"
            else:
                group = {"register": "registers", "macro": "macros", "partition": "macros"}.get(kind, "combinational")
            add(groups[group], parts)
            vt = "partition" if kind == "partition" else "macro" if kind == "macro" else flavor(cell)
            add(flavors[vt], parts)
            if fixed:
                groups[fixed_row]["cells"] += 1
                groups[fixed_row]["fixed"] += fixed
                flavors[fixed_row]["cells"] += 1
                flavors[fixed_row]["fixed"] += fixed

            if index in self.cone:
                reached = self.cone[index]
                clocks_reached = sorted({clock for _, clock in reached if clock}) or ["no clock"]
                clock_shares = [(clock, 1.0 / len(clocks_reached)) for clock in clocks_reached]
            elif kind == "partition":
                own = self.partitions[cell].result["clocks"]
                whole = sum(record["total"] for record in own.values())
                clock_shares = [(clock, record["total"] / whole) for clock, record in own.items()]
            else:
                clock_shares = [(self.clock_of.get(index, self.sink_clock.get(index)) or "no clock", 1.0)]
            if index in self.unit:
                shares = [(self.unit[index], 1.0)]
            else:
                names = sorted({unit for unit, _ in self.cone[index]})
                shares = [(unit, 1.0 / len(names)) for unit in names]
                bucket = "1" if len(names) == 1 else "2" if len(names) == 2 else "3 to 5" if len(names) <= 5 \
                    else "6 or more"
                spread[bucket]["cells"] += 1
                spread[bucket]["power"] += power
                if len(names) > 1:
                    shared.append((power, name, names))
            for unit, share in shares:
                add(units[unit], parts, share, 1 if share == 1.0 else 0)
                units[unit]["fixed"] += fixed * share
            for clock, share in clock_shares:
                add(clocks[clock], parts, share, 0)
                clocks[clock]["fixed"] += fixed * share
                clock_groups[clock][group] += (power + fixed) * share
            if kind == "register":
                key = register_group(name)
                registers[key]["bits"] += 1
                registers[key]["power"] += power
                registers[key]["units"].add(self.unit[index])

        for name in self.physical:
            cell, *parts = self.table[name][:4]
            add(groups["combinational"], parts)
            flavors[flavor(cell)]["fill"] = flavors[flavor(cell)].get("fill", 0) + 1
            add(units["fill and tap"], parts)

        for table in (groups, units, flavors, clocks):
            for record in table.values():
                record["total"] = record["internal"] + record["switching"] + record["leakage"] + record["fixed"]

        frequencies = {}
        gated = {}
        for clock in CLOCK_PORTS:
            rate = self.activity.get(clock)
            if clock in self.module.ports:
                frequencies[clock] = rate / 2e6 if rate else None
                gated[clock] = sum(1 for index, source in self.clock_of.items() if source == clock and rate
                                   and (self.output_rate(index) or rate) < 0.99 * rate)

        self.result = {
            "inputs": {"signoff": str(self.signoff), "netlist": str(self.netlist_path),
                       "limits": str(self.limits_path)},
            "report": self.report,
            "table_mw": self.table_mw,
            "fixed_mw": self.fixed_total_mw,
            "error_pct": self.error_pct,
            "fixed_row": fixed_row,
            "groups": dict(groups),
            "units": dict(units),
            "flavors": dict(flavors),
            "clocks": {clock: dict(record, groups=dict(clock_groups[clock]), mhz=frequencies.get(clock),
                                   gated_cells=gated.get(clock)) for clock, record in clocks.items()},
            "other_registers": sorted(self.unnamed),
            "untraced_registers": sorted(self.names[index] for index, kind in enumerate(self.kinds)
                                         if kind in ("register", "clock gate", "macro")
                                         and index not in self.sink_clock),
            "clock_conflicts": sorted(set(self.clock_conflicts)),
            "register_groups": {key: {"bits": value["bits"], "power": value["power"], "units": sorted(value["units"])}
                                for key, value in registers.items()},
            "cone_spread": dict(spread),
            "widest_cone": max((len(names) for _, _, names in shared), default=1),
            "largest_shared": [{"cell": name, "power": power, "units": names}
                               for power, name, names in sorted(shared, reverse=True)[:5]],
            "partitions": {self.names[index]: self.fixed_mw(index) for index, kind in enumerate(self.kinds)
                           if kind == "partition"},
            "fixed_by_cell": self.fixed_by_cell(),
        }

    def output_rate(self, index):
        model = self.pins[index]
        rates = [self.activity.get(f"{self.names[index]}.{pin}") for pin, info in model.items()
                 if info["direction"] == "output"]
        rates = [rate for rate in rates if rate is not None]
        return max(rates) if rates else None

    def fixed_by_cell(self):
        fixed = defaultdict(lambda: {"count": 0, "each": 0.0})
        for index in range(len(self.names)):
            if self.kinds[index] == "macro":
                record = fixed[self.cells[index]]
                record["count"] += 1
                record["each"] = self.fixed_mw(index)
        return dict(fixed)


# restructuredtext

def number(value, digits=4):
    return "n/a" if value is None else f"{value:.{digits}f}"


def rst_table(header, rows):
    text = [[str(cell) for cell in header]] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, heading=False):
        cells = []
        for column, cell in enumerate(row):
            numeric = not heading and column > 0 and re.fullmatch(r"-?[\d.]+|n/a", cell)
            cells.append(cell.rjust(widths[column]) if numeric else cell.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0], True), rule] + [line(row) for row in text[1:]] + [rule, ""])


def heading(title, mark):
    return f"{title}\n{mark * len(title)}\n"


def parts_row(label, record, *extra):
    if record["fixed"] and not (record["internal"] or record["switching"] or record["leakage"]):
        return [label, record["cells"], *extra, "", "", "", number(record["total"])]
    return [label, record["cells"], *extra, number(record["internal"]), number(record["switching"]),
            number(record["leakage"]), number(record["total"])]


def render(level):
    result = level.result
    report = result["report"]
    groups = result["groups"]
    inputs = result["inputs"]
    out = [heading(level.name, "="), f":sign-off: {inputs['signoff']}\n:netlist: {inputs['netlist']}\n"]

    # totals
    out.append(heading("Totals", "-"))
    rows = [[part, number(sum(record[part] for record in groups.values())), number(report[f"{part}_power_mw"])]
            for part in ("internal", "switching", "leakage")]
    for cell, record in sorted(result["fixed_by_cell"].items()):
        rows.append([f"fixed, {record['count']} x {cell} at {record['each']:g} mW",
                     number(record["count"] * record["each"]), ""])
    for name, power in sorted(result["partitions"].items()):
        rows.append([f"partition {name}, its own run", number(power), ""])
    if result["partitions"]:
        rows.append(["own cells", number(result["table_mw"]), ""])
    rows.append(["total", number(result["table_mw"] + result["fixed_mw"]), number(report["power_mw"])])
    out.append(rst_table(["part", "mW", "report mW"], rows))
    out.append(f"The table and the fixed power differ from the report's power_mw by {result['error_pct']:.4f} %.\n")

    # groups
    out.append(heading("Groups", "-"))
    order = ["clock network", "registers", "combinational", "macros", result["fixed_row"]]
    rows = [parts_row(group, groups[group]) for group in order if group in groups]
    out.append(rst_table(["group", "cells", "internal", "switching", "leakage", "total mW"], rows))
    compare = [("clock network", ["clock network"], "clock_power_mw"),
               ("registers", ["registers"], "sequential_power_mw"),
               ("combinational", ["combinational"], "combinational_power_mw"),
               ("macros with fixed", ["macros", result["fixed_row"]], "macro_power_mw")]
    rows = []
    for label, members, figure in compare:
        mine = sum(groups[group]["total"] for group in members if group in groups)
        rows.append([label, number(mine), figure, number(report[figure]), number(mine - report[figure])])
    out.append(rst_table(["group", "mW", "report figure", "report mW", "difference"], rows))
    out.append("The report's clock group is every cell with an output on which the timer propagates a clock, and its "
               "sequential group every other register, whereas here the clock network is traced from clk and hclk "
               "through buffers, inverters and clock gates to clock pins and registers are known by cell name.\n")

    # units
    out.append(heading("Units", "-"))
    units = result["units"]
    rows = [[unit, record["cells"], number(record["shared"], 1), number(record["internal"]),
             number(record["switching"]), number(record["leakage"]), number(record["fixed"]), number(record["total"])]
            for unit, record in sorted(units.items(), key=lambda item: -item[1]["total"])]
    out.append(rst_table(["unit", "cells", "shared", "internal", "switching", "leakage", "fixed", "total mW"], rows))
    out.append("Cells counts the cells a unit holds alone, and shared the sum of its shares in logic cells whose cone "
               "reaches more than one unit.\n")
    other = result["other_registers"]
    out.append(f"Registers and macros that match no unit, counted as other: {len(other)}"
               f"{' (' + ', '.join(other) + ')' if other else ''}.\n")
    spread = result["cone_spread"]
    rows = [[bucket, spread[bucket]["cells"], number(spread[bucket]["power"])]
            for bucket in ("1", "2", "3 to 5", "6 or more") if bucket in spread]
    if rows:
        out.append("Logic cells shared by cone, by the number of units that the cone reaches:\n")
        out.append(rst_table(["units", "cells", "mW"], rows))
    if result["largest_shared"]:
        out.append("Largest shared cells: " + ", ".join(
            f"{item['cell']} ({item['power']:.4f} mW over {', '.join(item['units'])})"
            for item in result["largest_shared"]) + ".\n")
    if result["clock_conflicts"]:
        out.append(f"Clock-network cells reached from both clocks, kept with the first: "
                   f"{', '.join(result['clock_conflicts'])}.\n")

    # threshold voltage
    out.append(heading("Threshold voltage", "-"))
    flavors = result["flavors"]
    rows = [parts_row(name, flavors[name], flavors[name].get("fill", 0))
            for name in ("LVT", "RVT", "SLVT", "other", "macro", "partition", result["fixed_row"]) if name in flavors]
    out.append(rst_table(["class", "cells", "fill and tap", "internal", "switching", "leakage", "total mW"], rows))

    # clocks
    out.append(heading("Clocks", "-"))
    clocks = result["clocks"]
    rows = []
    for clock in sorted(clocks, key=lambda name: (name not in CLOCK_PORTS, name)):
        record = clocks[clock]
        parts = record["groups"]
        rows.append([clock, number(record["mhz"], 1), number(parts.get("clock network", 0.0)),
                     number(parts.get("registers", 0.0)), number(parts.get("combinational", 0.0)),
                     number(parts.get("macros", 0.0)), number(record["total"]),
                     "n/a" if record["gated_cells"] is None else record["gated_cells"]])
    out.append(rst_table(["clock", "MHz", "clock network", "registers", "combinational", "macros", "total mW",
                          "gated cells"], rows))
    untraced = result["untraced_registers"]
    partitions = " At the top, each partition's power is split by clock as in its own breakdown." \
        if result["partitions"] else ""
    out.append(f"The macros column holds the fixed power as well.{partitions} Gated cells are clock-network cells that "
               "toggle below their clock port in the activity. Registers, clock gates and macros whose clock pin "
               f"traces to no clock port: {len(untraced)}{' (' + ', '.join(untraced[:5]) + ')' if untraced else ''}.\n")

    # largest
    out.append(heading("Largest consumers", "-"))
    registers = sorted(result["register_groups"].items(), key=lambda item: -item[1]["power"])[:LARGEST]
    out.append(rst_table(["register group", "bits", "unit", "mW"],
                         [[name, record["bits"], ", ".join(record["units"]), number(record["power"])]
                          for name, record in registers]))
    largest = sorted(units.items(), key=lambda item: -item[1]["total"])[:LARGEST]
    out.append(rst_table(["unit", "mW", "share %"],
                         [[unit, number(record["total"]), number(100 * record["total"] / report["power_mw"], 2)]
                          for unit, record in largest]))
    return "\n".join(out)


# command line

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of the sign-off runs by group, unit, threshold "
                                                 "voltage and clock.")
    parser.add_argument("--level", action="append", required=True, metavar="LEVEL=SIGNOFF,NETLIST",
                        help="a level, its sign-off folder and its final netlist")
    parser.add_argument("--limits", required=True, help="folder of the LEVEL.limits.toml files")
    parser.add_argument("--json", help="write the breakdown to this file as well")
    arguments = parser.parse_args()
    started = time.time()

    levels = {}
    for text in arguments.level:
        match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", text)
        if not match:
            raise BreakdownError(f"--level {text} is not LEVEL=SIGNOFF,NETLIST")
        levels[match[1]] = Level(match[1], match[2], match[3], arguments.limits)
    for level in levels.values():
        level.read()

    # partitions before the levels that hold them
    order = []
    while len(order) < len(levels):
        ready = [name for name, level in levels.items() if name not in order
                 and all(cell in order for cell, _, _ in level.module.instances if cell in levels)]
        if not ready:
            raise BreakdownError("the levels instantiate each other")
        order += sorted(ready)

    library = read_liberty()
    sections = [heading("Power breakdown", "#")]
    for name in order:
        level = levels[name]
        held = {cell for cell, _, _ in level.module.instances if cell in levels}
        level.build(library, {cell: levels[cell] for cell in held})
        level.check_table()
        level.check_total()
        level.trace_clocks()
        level.assign_units()
        level.cones({cell: levels[cell].port_clocks for cell in held})
        level.breakdown()
        sections.append(render(level))
    print("\n".join(sections))
    if arguments.json:
        Path(arguments.json).write_text(json.dumps({name: levels[name].result for name in order}, indent=1) + "\n")
    print(f"Read {len(levels)} levels in {time.time() - started:.1f} s.")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
