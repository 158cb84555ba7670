#!/usr/bin/env python3
"""Released synthesized netlist with the input cones of the changed registers taken from a new synthesis."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, base_cell, read_directions  # noqa: E402

INSTANCE = re.compile(r"(?:\(\*[^*]*\*\)\s*)?([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class Netlist:
    def __init__(self, path, directions):
        self.text = Path(path).read_text()
        start = re.search(r"\bmodule\s+\w+\s*\(.*?\);", self.text, re.S)
        end = self.text.rfind("endmodule")
        if not start or end < 0:
            raise CheckError(f"{path}: no module")
        self.body_start = start.end()
        self.body_end = end
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", self.text, re.M))
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        self.outputs = {}
        for match in INSTANCE.finditer(self.text, self.body_start, self.body_end):
            cell, name = match.group(1), match.group(2).strip()
            if cell in ("wire", "input", "output", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            known = directions.get(cell) or directions.get(base_cell(cell))
            if known is None:
                raise CheckError(f"{path}: no model of {cell} ({name})")
            self.cells[name] = (cell, pins, match.span())
            self.outputs[name] = {pin for pin in pins if known.get(pin) == "output"}
            for pin, net in pins.items():
                if pin in self.outputs[name]:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return "CLK" in self.cells[name][1] or self.cells[name][0].startswith("fakeram")

    def cone(self, net):
        """Combinational cells behind a net, up to registers, macros, ports and constants."""
        found = set()
        stack = [net]
        while stack:
            net = stack.pop()
            driver = self.drivers.get(net)
            if driver is None or driver[0] in found or self.is_register(driver[0]):
                continue
            found.add(driver[0])
            stack.extend(net for pin, net in self.cells[driver[0]][1].items() if pin not in self.outputs[driver[0]])
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("fresh", help="synthesized netlist of the patched RTL")
    parser.add_argument("output")
    parser.add_argument("--registers", type=Path, required=True,
                        help="file of instance name patterns (regular expressions), one a line, of the registers whose RTL changed")
    arguments = parser.parse_args()

    try:
        patterns = [line.strip() for line in arguments.registers.read_text().splitlines() if line.strip()]
    except OSError as error:
        print(f"FAIL splice: {error}")
        return 1
    try:
        directions = read_directions()
        released = Netlist(arguments.released, directions)
        fresh = Netlist(arguments.fresh, directions)
    except CheckError as error:
        print(f"FAIL splice: {error}")
        return 1

    targets = sorted(name for name in released.cells
                     if any(re.fullmatch(pattern, name) for pattern in patterns))
    missing = [name for name in targets if name not in fresh.cells]
    if not targets or missing:
        print(f"FAIL splice: registers not found in both netlists: {missing or patterns}")
        return 1

    # the changed cones of the new synthesis
    fresh_cone = set()
    for name in targets:
        fresh_cone |= fresh.cone(fresh.cells[name][1]["D"])

    # released cells that only the changed registers read
    removed = set()
    for name in targets:
        removed |= released.cone(released.cells[name][1]["D"])
    target_pins = {(name, "D") for name in targets}
    changed = True
    while changed:
        changed = False
        for name in sorted(removed):
            cell, pins, _ = released.cells[name]
            for net in (pins[pin] for pin in released.outputs[name]):
                if any(load not in target_pins and load[0] not in removed for load in released.loads.get(net, [])):
                    removed.discard(name)
                    changed = True
                    break

    # nets of the new cones: inner ones renamed, boundary ones mapped onto the released netlist by driver name
    renamed = {}

    def mapped(net):
        if net in renamed:
            return renamed[net]
        driver = fresh.drivers.get(net)
        if driver is None:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net) or net.split("[")[0] in fresh.ports:
                renamed[net] = net
                return net
            raise CheckError(f"net {net} of the new cone has no driver")
        name, pin = driver
        if name in fresh_cone:
            renamed[net] = f"eco1_synth_n{len(renamed)}"
            return renamed[net]
        if name not in released.cells or pin not in released.cells[name][1]:
            raise CheckError(f"boundary {name}/{pin} of the new cone is not in the released netlist")
        renamed[net] = released.cells[name][1][pin]
        return renamed[net]

    try:
        blocks = []
        for name in sorted(fresh_cone):
            cell, pins, _ = fresh.cells[name]
            connections = ",\n".join(f"    .{pin}({mapped(net)})" for pin, net in pins.items())
            blocks.append(f"  {cell} eco1_synth_c{len(blocks)} (\n{connections}\n  );\n")
        d_nets = {name: mapped(fresh.cells[name][1]["D"]) for name in targets}
    except CheckError as error:
        print(f"FAIL splice: {error}")
        return 1

    # new text: removed cells dropped, target D pins moved, new cells and wires before endmodule
    spans = sorted(released.cells[name][2] for name in removed)
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(released.text[position:start])
        position = end
    pieces.append(released.text[position:released.body_end])
    body = "".join(pieces)
    for name, net in d_nets.items():
        escaped = re.escape(name if not name.startswith("\\") else name + " ")
        pattern = re.compile(r"(" + escaped + r"\s*\(.*?\.D\()\s*(\\\S+\s|[^()\s]+)\s*(\))", re.S)
        body, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), body, count=1)
        if count != 1:
            print(f"FAIL splice: cannot move the D pin of {name}")
            return 1
    # the new wires are declared ahead of every cell, since the moved D pins use them
    wires = "".join(f"  wire {net};\n" for net in sorted(set(renamed.values())) if net.startswith("eco1_synth_n"))
    header = released.text[:released.body_start] + "\n"
    text = header + wires + body[len(released.text[:released.body_start]):] + "".join(blocks) + \
        released.text[released.body_end:]
    Path(arguments.output).write_text(text)
    print(f"splice: {len(targets)} registers, {len(removed)} released cells removed, {len(fresh_cone)} cells of the "
          f"new synthesis added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
