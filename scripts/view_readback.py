#!/usr/bin/env python3
"""Read the top's hand-off views back as chip integration will, against the top's own layout, or compare two builds' read-backs."""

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
PARTITIONS = ("lfib_lane", "lfib_update")
# build, partitions and result of a read-back, which a later comparison needs
RECORD = "readback.tsv"


class Failure(Exception):
    pass


def group_of(port, direction):
    bare = re.sub(r"\[\d+\]$", "", port)
    for name, group_direction, pattern in GROUPS:
        if direction == group_direction and (re.fullmatch(pattern, port) or re.fullmatch(pattern, bare)):
            return name
    raise Failure(f"port {port} ({direction}) belongs to no port group")


def run_step(step, arguments, corner=None, level=None):
    log = arguments.work / (f"{step}_{corner}.log" if corner else f"{step}.log")
    environment = dict(os.environ, READBACK_STEP=step, VIEW_BUILD=str(arguments.build),
                       READBACK_WORK=str(arguments.work), VIEW_PARTITIONS=str(arguments.partitions),
                       READBACK_SDC=str(arguments.sdc))
    if corner:
        environment["CORNER"] = corner
    if level:
        environment["READBACK_LEVEL"] = level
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


def print_table(heading, rows):
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))))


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
    print(f"\n{corner}: worst slack in ps, view against layout (diff = view - layout)")
    print_table(["ports", "count", "setup view", "layout", "diff", "hold view", "layout", "diff"], rows)
    print(f"{corner} worst of all paths: view setup {view_worst[0]:+.1f} hold {view_worst[1]:+.1f}, "
          f"layout setup {layout_worst[0]:+.1f} hold {layout_worst[1]:+.1f}")
    return problems


def top_views(build):
    return [build / "abstract" / name for name in
            ["lfib_top.lef"] + [f"lfib_top_{corner}.{kind}" for corner in ("ss", "tt", "ff") for kind in ("lib", "clock")]]


def read_record(work):
    path = work / RECORD
    if not path.is_file():
        raise Failure(f"{work} holds no {RECORD}: no read-back of this script was run there")
    record = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[0] not in ("build", "partitions", "result"):
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        record[fields[0]] = fields[1]
    if "result" not in record:
        raise Failure(f"the read-back in {work} did not finish")
    if "build" not in record or "partitions" not in record:
        raise Failure(f"{path} names no build or no partitions")
    return {"work": work, "build": Path(record["build"]), "partitions": Path(record["partitions"]),
            "result": record["result"], "finished": path.stat().st_mtime}


def close_record(arguments, result):
    record = arguments.work / RECORD
    if record.is_file():
        with open(record, "a") as handle:
            handle.write(f"result\t{result}\n")


def read_clock_view(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    latencies = {}
    for number, line in enumerate(path.read_text().strip().splitlines(), 1):
        match = re.fullmatch(r"(\w+) (-?\d+(\.\d*)?)", line.strip())
        if not match:
            raise Failure(f"{path}:{number}: cannot parse '{line}'")
        latencies[match.group(1)] = float(match.group(2))
    if not latencies:
        raise Failure(f"{path} gives no clock latency")
    return latencies


def read_obstructions(lef):
    shapes = []
    for block in re.findall(r"^\s*OBS\b(.*?)^\s*END\s*$", lef.read_text(errors="replace"), re.S | re.M):
        layer = None
        for statement in block.split(";"):
            words = statement.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words:
                shapes.append((layer, *words))
    return sorted(shapes)


def shapes_text(shapes):
    shown = "; ".join(microns(shape) for shape in sorted(shapes)[:SHOWN])
    return (shown + f" ... ({len(shapes)} shapes)" if len(shapes) > SHOWN else shown) or "none"


def compare_builds_pins(level, this_path, other_path):
    this_size, this = read_pins(this_path)
    other_size, other = read_pins(other_path)
    problems = []
    if this_size != other_size:
        problems.append(f"{level} size: this build {this_size[0]} x {this_size[1]}, "
                        f"other build {other_size[0]} x {other_size[1]} (dbu)")
    common = set(this) & set(other)
    differences = [
        ("missing", "missing from this build", sorted(set(other) - set(this)),
         lambda name: "other " + shapes_text(other[name]["shapes"])),
        ("extra", "extra in this build", sorted(set(this) - set(other)),
         lambda name: "this " + shapes_text(this[name]["shapes"])),
        ("moved", "moved or reshaped", sorted(name for name in common if this[name]["shapes"] != other[name]["shapes"]),
         lambda name: "this " + shapes_text(this[name]["shapes"] - other[name]["shapes"])
         + ", other " + shapes_text(other[name]["shapes"] - this[name]["shapes"])),
        ("changed direction or use", "with another direction or use",
         sorted(name for name in common
                if (this[name]["direction"], this[name]["use"]) != (other[name]["direction"], other[name]["use"])),
         lambda name: f"this {this[name]['direction']} {this[name]['use']}, "
         f"other {other[name]['direction']} {other[name]['use']}"),
    ]
    for _, label, names, describe in differences:
        if names:
            problems.append(f"{level}: {len(names)} pins {label}" + (f", the first {SHOWN}:" if len(names) > SHOWN else ":"))
            problems += [f"  {name}: {describe(name)}" for name in names[:SHOWN]]
    shapes = sum(len(pin["shapes"]) for pin in this.values())
    sizes = " against ".join(f"{width / 1000:.3f} x {height / 1000:.3f} um"
                             for width, height in dict.fromkeys([this_size, other_size]))
    print(f"{level}: {len(this)} pins with {shapes} shapes in this build, {len(other)} pins in the other, "
          + ", ".join(f"{len(names)} {short}" for short, _, names, _ in differences)
          + f", size {sizes}" + (" in both" if this_size == other_size else ""))
    return problems


def compare_obstructions(level, this_lef, other_lef):
    this = read_obstructions(this_lef)
    other = read_obstructions(other_lef)
    if this == other:
        print(f"{level}: obstructions equal ({len(this)} shapes)")
    else:
        print(f"{level}: obstructions differ ({len(this)} shapes in this build, {len(other)} in the other), "
              "which a drop-in allows, so they are not judged")


def group_slacks(ports):
    groups = {name: [] for name, _, _ in GROUPS}
    for port, entry in ports.items():
        groups[group_of(port, entry[0])].append((port, entry[1:]))
    return groups


def compare_builds_timing(corner, this, other):
    this_ports, this_worst = read_slacks(this["work"] / f"view_timing_{corner}.tsv")
    other_ports, other_worst = read_slacks(other["work"] / f"view_timing_{corner}.tsv")
    this_groups = group_slacks(this_ports)
    other_groups = group_slacks(other_ports)
    rows = []
    for name, _, _ in GROUPS:
        counts = [len(this_groups[name]), len(other_groups[name])]
        row = [name, str(counts[0]) if counts[0] == counts[1] else f"{counts[0]}/{counts[1]}"]
        if name in UNTIMED:
            rows.append(row + ["-"] * 6)
            continue
        for index in (0, 1):
            this_slack = worst_of(this_groups[name], index)
            other_slack = worst_of(other_groups[name], index)
            difference = None if this_slack is None or other_slack is None else this_slack - other_slack
            row += [figure(this_slack), figure(other_slack), figure(difference)]
        rows.append(row)
    rows.append(["all paths", "-"] + [value for index in (0, 1) for value in
                                      (figure(this_worst[index]), figure(other_worst[index]),
                                       figure(this_worst[index] - other_worst[index]))])
    print(f"\n{corner}: worst slack through the view in ps, this build against the other (diff = this - other)")
    print_table(["ports", "count", "setup this", "other", "diff", "hold this", "other", "diff"], rows)

    name = f"lfib_top_{corner.lower()}.clock"
    this_latency = read_clock_view(this["build"] / "abstract" / name)
    other_latency = read_clock_view(other["build"] / "abstract" / name)
    problems = [f"{corner}: clock {clock} is in only one build's {name}"
                for clock in sorted(set(this_latency) ^ set(other_latency))]
    rows = [[clock, *(f"{latency[clock]:.2f}" if clock in latency else "-" for latency in (this_latency, other_latency)),
             f"{this_latency[clock] - other_latency[clock]:+.2f}" if clock in this_latency and clock in other_latency else "-"]
            for clock in sorted(set(this_latency) | set(other_latency))]
    print(f"\n{corner}: clock latency in {name} in ps")
    print_table(["clock", "this", "other", "diff"], rows)
    return problems


def compare_builds(arguments):
    this = read_record(arguments.work)
    other = read_record(arguments.against.resolve())
    if this["build"] != arguments.build:
        raise Failure(f"{arguments.work} holds the read-back of {this['build']}, not of {arguments.build}")
    if arguments.partitions:
        this["partitions"] = arguments.partitions.resolve()
    if not os.environ.get("TECH_LEF_FILE"):
        raise Failure("TECH_LEF_FILE is not set (make view-readback sets it)")
    print(f"views of {this['build']} against those of {other['build']}")
    for side, record in (("this", this), ("other", other)):
        print(f"  {side} build: read-back {record['work']} ({record['result']}), partitions {record['partitions']}")

    # both read-backs passed and are newer than the views they read
    problems = [f"the read-back in {record['work']} ended with {record['result']}"
                for record in (this, other) if record["result"] != "PASS"]
    for record in (this, other):
        lefs = [record["partitions"] / level / "abstract" / f"{level}.lef" for level in PARTITIONS]
        missing = [str(path) for path in top_views(record["build"]) + lefs if not path.is_file()]
        if missing:
            raise Failure("missing: " + ", ".join(missing))
        problems += [f"{view} changed after the read-back in {record['work']}"
                     for view in top_views(record["build"]) if view.stat().st_mtime > record["finished"]]

    # pins and size of every level
    print()
    problems += compare_builds_pins("lfib_top", this["work"] / "view_pins.tsv", other["work"] / "view_pins.tsv")
    compare_obstructions("lfib_top", this["build"] / "abstract" / "lfib_top.lef", other["build"] / "abstract" / "lfib_top.lef")
    for level in PARTITIONS:
        pins = {}
        for side, record in (("this", this), ("other", other)):
            session = argparse.Namespace(**vars(arguments))
            session.build = record["partitions"] / level
            session.partitions = record["partitions"]
            session.work = arguments.work / "comparison" / f"{side}_{level}"
            session.work.mkdir(parents=True, exist_ok=True)
            run_step("view_pins", session, level=level)
            pins[side] = session.work / "view_pins.tsv"
        problems += compare_builds_pins(level, pins["this"], pins["other"])
        compare_obstructions(level, *(record["partitions"] / level / "abstract" / f"{level}.lef" for record in (this, other)))

    for corner in arguments.corners:
        try:
            problems += compare_builds_timing(corner, this, other)
        except Failure as failure:
            problems.append(f"{corner}: {failure}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("build", type=Path, help="the top's build folder, holding 6_final.odb and abstract/")
    parser.add_argument("--work", type=Path, help="folder for the sessions' files (default BUILD/readback)")
    parser.add_argument("--partitions", type=Path, help="folder of the partitions' builds (default BUILD/.., "
                        "or in a comparison the one that the read-back in WORK used)")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints" / "lfib_top.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--against", type=Path, metavar="OTHER_WORK",
                        help="compare the finished read-back in WORK with that of another build in OTHER_WORK, "
                             "running no read-back")
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    arguments.work = (arguments.work or arguments.build / "readback").resolve()

    if arguments.against:
        try:
            problems = compare_builds(arguments)
        except Failure as failure:
            print(f"FAIL view comparison: {failure}")
            return 1
        if problems:
            print("\nFAIL view comparison:\n  " + "\n  ".join(problems))
            return 1
        print("\nPASS view comparison: every pin and the size of lfib_top, lfib_lane and lfib_update are equal "
              "in both builds; the timing differences above are not judged")
        return 0

    arguments.partitions = (arguments.partitions or arguments.build.parent).resolve()

    (arguments.work / RECORD).unlink(missing_ok=True)
    try:
        views = top_views(arguments.build)
        inputs = [arguments.build / "6_final.odb", arguments.sdc]
        inputs += [arguments.build / f"6_final_{corner}.spef" for corner in arguments.corners]
        inputs += [arguments.partitions / level / "abstract" / f"{level}_{corner.lower()}.lib"
                   for level in PARTITIONS for corner in arguments.corners]
        missing = [str(path) for path in views + inputs if not path.is_file()]
        if missing:
            raise Failure("missing: " + ", ".join(missing))
        for variable in ["TECH_LEF_FILE"] + [f"LIB_FILES_{corner}" for corner in arguments.corners]:
            if not os.environ.get(variable):
                raise Failure(f"{variable} is not set (make view-readback sets it)")
        arguments.work.mkdir(parents=True, exist_ok=True)
        (arguments.work / RECORD).write_text(f"build\t{arguments.build}\npartitions\t{arguments.partitions}\n")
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
        close_record(arguments, "FAIL")
        return 1

    if problems:
        print("FAIL view read-back:\n  " + "\n  ".join(problems))
        close_record(arguments, "FAIL")
        return 1
    print("PASS view read-back: the LEF's pins match the layout, and every port timed on the layout is timed through the view")
    close_record(arguments, "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
