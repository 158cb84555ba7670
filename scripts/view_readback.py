#!/usr/bin/env python3
"""Read the top's hand-off views back as chip integration will, against the top's own layout."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "view_readback.tcl"
SHOWN = 5

# port groups in the order of the port budgets table; the first match counts
GROUPS = [
    ("requests", "input", r"req\d_(valid|fec|key|tag)"),
    ("request ready", "output", r"req\d_ready"),
    ("results", "output", r"res\d_\w+"),
    ("hdr_in", "input", r"hdr_in"),
    ("hdr_out", "output", r"hdr_out"),
    ("AHB inputs, hresetn", "input", r"ahb_\w+|hresetn"),
    ("AHB outputs", "output", r"ahb_\w+"),
    ("scan_in[7:0]", "input", r"scan_in\[[0-7]\]"),
    ("scan_out[7:0]", "output", r"scan_out\[[0-7]\]"),
    ("scan_in[10:8]", "input", r"scan_in\[(8|9|10)\]"),
    ("scan_out[10:8]", "output", r"scan_out\[(8|9|10)\]"),
    ("scan_in[12:11]", "input", r"scan_in\[(11|12)\]"),
    ("scan_out[12:11]", "output", r"scan_out\[(11|12)\]"),
    ("rst_n", "input", r"rst_n"),
    ("clocks, scan_en", "input", r"clk|hclk|scan_en"),
]
# clock ports, and scan_en, which func holds at 0
UNTIMED = {"clocks, scan_en"}


class Failure(Exception):
    pass


def group_of(port, direction):
    bare = re.sub(r"\[\d+\]$", "", port)
    for name, group_direction, pattern in GROUPS:
        if direction == group_direction and (re.fullmatch(pattern, port) or re.fullmatch(pattern, bare)):
            return name
    raise Failure(f"port {port} ({direction}) belongs to no port group")


def run_step(step, arguments, corner=None):
    log = arguments.work / (f"{step}_{corner}.log" if corner else f"{step}.log")
    environment = dict(os.environ, READBACK_STEP=step, VIEW_BUILD=str(arguments.build),
                       READBACK_WORK=str(arguments.work), VIEW_PARTITIONS=str(arguments.partitions),
                       READBACK_SDC=str(arguments.sdc))
    if corner:
        environment["CORNER"] = corner
    # The wrapper has no layout, which OpenROAD's Verilog reader requires, so the view is timed in OpenSTA.
    tool = "sta" if step == "view_timing" else "openroad"
    with open(log, "w") as handle:
        status = subprocess.run([tool, "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), str(SCRIPT)],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    if status != 0 or "FAIL view read-back" in text:
        tail = "\n".join(line for line in text.splitlines() if not line.startswith("Warning"))[-2000:]
        raise Failure(f"{step} {corner or ''} stopped (exit {status}), see {log}:\n{tail}")


def read_pins(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    size = None
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "size" and len(fields) == 3:
                size = (int(fields[1]), int(fields[2]))
            elif fields[0] == "pin" and len(fields) == 9:
                name, direction, use, layer = fields[1:5]
                pin = pins.setdefault(name, {"direction": direction, "use": use, "shapes": set()})
                pin["shapes"].add((layer, *(int(value) for value in fields[5:9])))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    if size is None or not pins:
        raise Failure(f"{path} holds no size or no pins")
    return size, pins


def read_slacks(path):
    if not path.is_file():
        raise Failure(f"{path} was not written")
    ports = {}
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "port" and len(fields) == 5:
                ports[fields[1]] = (fields[2], *(float(value) if value else None for value in fields[3:5]))
            elif fields[0] == "worst" and len(fields) == 3:
                worst = (float(fields[1]), float(fields[2]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
    if worst is None or not ports:
        raise Failure(f"{path} holds no worst slack or no ports")
    return ports, worst


def microns(shape):
    layer, *box = shape
    return f"{layer} " + " ".join(f"{value / 1000:.3f}" for value in box)


def compare_pins(layout_path, view_path):
    layout_size, layout = read_pins(layout_path)
    view_size, view = read_pins(view_path)
    problems = []
    if layout_size != view_size:
        problems.append(f"size: layout {layout_size}, view {view_size} (dbu)")
    missing = sorted(set(layout) - set(view))
    extra = sorted(set(view) - set(layout))
    moved = sorted(name for name in set(layout) & set(view) if layout[name]["shapes"] != view[name]["shapes"])
    turned = sorted(name for name in set(layout) & set(view)
                    if (layout[name]["direction"], layout[name]["use"]) != (view[name]["direction"], view[name]["use"]))
    for label, names in (("missing from the view", missing), ("extra in the view", extra), ("moved", moved),
                         ("direction or use changed", turned)):
        if names:
            problems.append(f"{len(names)} pins {label}: " + ", ".join(names[:SHOWN]) + (" ..." if len(names) > SHOWN else ""))
    for name in moved[:SHOWN]:
        problems.append(f"  {name}: layout " + "; ".join(microns(shape) for shape in sorted(layout[name]["shapes"] - view[name]["shapes"]))
                        + ", view " + "; ".join(microns(shape) for shape in sorted(view[name]["shapes"] - layout[name]["shapes"])))
    shapes = sum(len(pin["shapes"]) for pin in layout.values())
    print(f"pins: layout {len(layout)} pins with {shapes} shapes, view {len(view)} pins, "
          f"{len(missing)} missing, {len(extra)} extra, {len(moved)} moved, {len(turned)} changed direction or use")
    return view, problems


def write_wrapper(pins, path):
    buses = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"])
        if direction is None:
            raise Failure(f"pin {name} has direction {pin['direction']}")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(bus, {"direction": direction, "bits": []})
        if entry["direction"] != direction:
            raise Failure(f"bus {bus} mixes directions")
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module lfib_chip ({', '.join(sorted(buses))});"]
    for bus, entry in sorted(buses.items()):
        width = f" [{max(entry['bits'])}:{min(entry['bits'])}]" if entry["bits"] else ""
        lines.append(f"  {entry['direction']}{width} {bus};")
    connections = ",\n    ".join(f".{bus}({bus})" for bus in sorted(buses))
    lines += [f"  lfib_top u_top (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def worst_of(entries, index):
    timed = [entry[index] for _, entry in entries if entry[index] is not None]
    return min(timed) if timed else None


def figure(value):
    return "-" if value is None else f"{value:+.1f}"


def compare_timing(arguments, corner):
    view, view_worst = read_slacks(arguments.work / f"view_timing_{corner}.tsv")
    layout, layout_worst = read_slacks(arguments.work / f"layout_timing_{corner}.tsv")
    problems = []
    if set(view) != set(layout):
        problems.append(f"{corner}: ports differ between view and layout: "
                        + ", ".join(sorted(set(view) ^ set(layout))[:SHOWN]))
    groups = {name: {"view": [], "layout": []} for name, _, _ in GROUPS}
    for side, ports in (("view", view), ("layout", layout)):
        for port, entry in ports.items():
            groups[group_of(port, entry[0])][side].append((port, entry[1:]))
    for side_index, side in ((0, "setup"), (1, "hold")):
        lost = sorted(port for port, entry in layout.items() if group_of(port, entry[0]) not in UNTIMED
                      and entry[1 + side_index] is not None and port in view and view[port][1 + side_index] is None)
        if lost:
            problems.append(f"{corner}: {len(lost)} ports have {side} paths on the layout but none through the view: "
                            + ", ".join(lost[:SHOWN]) + (" ..." if len(lost) > SHOWN else ""))
    rows = []
    for name, sides in groups.items():
        row = [name, str(len(sides["layout"]))]
        if name in UNTIMED:
            rows.append(row + ["-"] * 6)
            continue
        for index in (0, 1):
            view_slack = worst_of(sides["view"], index)
            layout_slack = worst_of(sides["layout"], index)
            difference = None if view_slack is None or layout_slack is None else view_slack - layout_slack
            row += [figure(view_slack), figure(layout_slack), figure(difference)]
        rows.append(row)
    heading = ["ports", "count", "setup view", "layout", "diff", "hold view", "layout", "diff"]
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    print(f"\n{corner}: worst slack in ps, view against layout (diff = view - layout)")
    for row in [heading] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))
    print(f"{corner} worst of all paths: view setup {view_worst[0]:+.1f} hold {view_worst[1]:+.1f}, "
          f"layout setup {layout_worst[0]:+.1f} hold {layout_worst[1]:+.1f}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path, help="the top's build folder, holding 6_final.odb and abstract/")
    parser.add_argument("--work", type=Path, help="folder for the sessions' files (default BUILD/readback)")
    parser.add_argument("--partitions", type=Path, help="folder of the partitions' builds (default BUILD/..)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "lfib_top.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.work = (arguments.work or arguments.build / "readback").resolve()
    arguments.partitions = (arguments.partitions or arguments.build.parent).resolve()

    try:
        views = [arguments.build / "abstract" / name for name in
                 ["lfib_top.lef"] + [f"lfib_top_{corner}.{kind}" for corner in ("ss", "tt", "ff") for kind in ("lib", "clock")]]
        inputs = [arguments.build / "6_final.odb", arguments.sdc]
        inputs += [arguments.build / f"6_final_{corner}.spef" for corner in arguments.corners]
        inputs += [arguments.partitions / level / "abstract" / f"{level}_{corner.lower()}.lib"
                   for level in ("lfib_lane", "lfib_update") for corner in arguments.corners]
        missing = [str(path) for path in views + inputs if not path.is_file()]
        if missing:
            raise Failure("missing: " + ", ".join(missing))
        for variable in ["TECH_LEF_FILE"] + [f"LIB_FILES_{corner}" for corner in arguments.corners]:
            if not os.environ.get(variable):
                raise Failure(f"{variable} is not set (make view-readback sets it)")
        arguments.work.mkdir(parents=True, exist_ok=True)
        print(f"view read-back of {arguments.build}, sessions in {arguments.work}")

        run_step("layout_pins", arguments)
        run_step("view_pins", arguments)
        view_pins, problems = compare_pins(arguments.work / "layout_pins.tsv", arguments.work / "view_pins.tsv")

        write_wrapper(view_pins, arguments.work / "lfib_chip.v")
        for corner in arguments.corners:
            run_step("view_timing", arguments, corner)
            for line in (arguments.work / f"view_timing_{corner}.log").read_text(errors="replace").splitlines():
                if line.startswith("reference "):
                    print(line)
            run_step("layout_timing", arguments, corner)
            problems += compare_timing(arguments, corner)
    except Failure as failure:
        print(f"FAIL view read-back: {failure}")
        return 1

    if problems:
        print("FAIL view read-back:\n  " + "\n  ".join(problems))
        return 1
    print("PASS view read-back: the LEF's pins match the layout, and every port timed on the layout is timed through the view")
    return 0


if __name__ == "__main__":
    sys.exit(main())
