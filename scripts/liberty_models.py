#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells that a netlist uses, from the kit's Liberty."""
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(R|L|SL))\b")


class ModelError(Exception):
    pass


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def block_end(text, start):
    depth = 0
    for match in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ModelError("unbalanced braces in Liberty")


def groups(body):
    """Direct subgroups of a group body as (kind, argument, body)."""
    found = []
    position = body.index("{") + 1
    header = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = header.search(body, position)
        if match is None:
            return found
        end = block_end(body, match.end() - 1)
        found.append((match.group(1), match.group(2).strip().strip('"'), body[match.end():end - 1]))
        position = end


def own_attributes(body):
    flat = body
    while True:
        shorter = re.sub(r"\{[^{}]*\}", "", flat)
        if shorter == flat:
            break
        flat = shorter
    return {name: value.strip().strip('"') for name, value in re.findall(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*);", flat)}


# liberty boolean expressions to verilog
def expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']|\S", text)
    out = []
    previous_ends_operand = False
    for token in tokens:
        starts_operand = token == "(" or token == "!" or re.fullmatch(r"[A-Za-z_]\w*|[01]", token)
        if previous_ends_operand and starts_operand:
            out.append("&")
        if token == "'":
            raise ModelError(f"postfix negation in '{text}' is not handled")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_ends_operand = token == ")" or bool(re.fullmatch(r"[A-Za-z_]\w*|[01]", token))
    return " ".join(out).replace("( ", "(").replace(" )", ")").replace("~ ", "~")


def cell_model(name, body):
    pins = {}
    flops = []
    for kind, argument, inner in groups(body):
        if kind == "pin":
            pins[argument] = own_attributes(inner)
        elif kind == "ff":
            flops.append((argument, own_attributes(inner)))
        elif kind in ("latch", "statetable", "bus", "bundle"):
            raise ModelError(f"{name}: a {kind} group is not handled, give the cell a model of its own")

    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    lines += [f"  input {pin};" for pin in inputs]

    for argument, attributes in flops:
        state, inverted = [part.strip() for part in argument.split(",")]
        if "clear" in attributes or "preset" in attributes:
            raise ModelError(f"{name}: asynchronous clear or preset is not handled")
        clock = attributes["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines += [
            f"  reg {state};",
            f"  wire {inverted};",
            f"  always @({edge} {clock.lstrip('!').strip()}) {state} <= {expression(attributes['next_state'])};",
            f"  assign {inverted} = ~{state};",
        ]

    for pin in outputs:
        if "function" not in pins[pin]:
            raise ModelError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(pins[pin]['function'])};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def find_cells(names):
    wanted = {}
    for name in names:
        wanted.setdefault(THRESHOLDS[CELL.fullmatch(name).group(2)], []).append(name)
    models = {}
    for threshold, cells in sorted(wanted.items()):
        for path in sorted(LIBERTY.glob(f"asap7sc7p5t_*_{threshold}_TT_*.lib*")):
            if all(name in models for name in cells):
                break
            text = read_text(path)
            for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
                name = match.group(1)
                if name in cells and name not in models:
                    models[name] = cell_model(name, text[match.start():block_end(text, match.end() - 1)])
    missing = sorted(set(names) - set(models))
    if missing:
        raise ModelError(f"no Liberty cell for {', '.join(missing)} under {LIBERTY}")
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--skip", default="", help="comma-separated cells that have models of their own")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    skip = {name for name in args.skip.split(",") if name}
    names = set()
    for netlist in args.netlist:
        names |= {match.group(1) for match in CELL.finditer(Path(netlist).read_text())}
    names -= skip
    try:
        models = find_cells(sorted(names))
    except ModelError as error:
        print(f"liberty_models: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text("".join(models[name] for name in sorted(models)))
    print(f"liberty_models: {len(models)} cells from {LIBERTY} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
