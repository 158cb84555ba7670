#!/usr/bin/env python3
"""Longest M6 crossing that each buffer drives within a slew target at the slow corner.

Prints the table that flow/top/place_global.tcl holds as repeater_reach and that the
specification gives under Repeaters. Wire resistance and capacitance per micron come from the
kit's extraction rules for M6 between M5 and M7 at minimum spacing, with both neighbours
counted as ground. The driver's own slew comes from its Liberty table at the slow corner.
"""

import argparse
import bisect
import gzip
import math
import os
import re
import sys

BUFFERS = ["BUFx2", "BUFx3", "BUFx4", "BUFx5", "BUFx6f", "BUFx8", "BUFx10", "BUFx12", "BUFx16f"]


def fail(message):
    print(f"repeater_reach: {message}", file=sys.stderr)
    sys.exit(1)


def rule_rows(text, heading):
    start = text.find(heading + "\n")
    if start < 0:
        fail(f"no '{heading}' in the extraction rules")
    rows = []
    for line in text[start:].splitlines()[2:]:
        if line.startswith("END"):
            break
        rows.append([float(value) for value in line.split()])
    if len(rows) < 2:
        fail(f"'{heading}' has fewer than two rows")
    return rows


def interpolate(rows, spacing, column):
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    fail(f"spacing {spacing} lies outside the rule table")


def wire_per_micron(rules_file, spacing):
    text = open(rules_file).read()
    resistance = rule_rows(text, "Metal 6 RESOVER 0")[0][3]
    rows = rule_rows(text, "Metal 6 OVER 5 UNDER 7")
    coupling = interpolate(rows, spacing, 1)
    ground = interpolate(rows, spacing, 2)
    # resistance in kohm/um, capacitance in pF/um, returned as kohm/um and fF/um
    return resistance, 1000.0 * (ground + 2.0 * coupling)


def cell_text(library, cell):
    start = library.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in the Liberty file")
    end = library.find("\n  cell (", start + 1)
    return library[start:end if end > 0 else None]


def table(text, kind):
    start = text.find(kind + " (")
    if start < 0:
        fail(f"no {kind} table")
    block = text[start:start + 4000]
    index_1 = [float(value) for value in re.search(r'index_1 \("([^"]*)"', block).group(1).split(",")]
    index_2 = [float(value) for value in re.search(r'index_2 \("([^"]*)"', block).group(1).split(",")]
    values = re.search(r"values \((.*?)\);", block, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    return index_1, index_2, rows


def lookup(entry, slew, load):
    index_1, index_2, rows = entry

    def place(axis, value):
        position = max(0, min(len(axis) - 2, bisect.bisect(axis, value) - 1))
        return position, (value - axis[position]) / (axis[position + 1] - axis[position])

    row, row_share = place(index_1, slew)
    column, column_share = place(index_2, load)
    return (rows[row][column] * (1 - row_share) * (1 - column_share)
            + rows[row + 1][column] * row_share * (1 - column_share)
            + rows[row][column + 1] * (1 - row_share) * column_share
            + rows[row + 1][column + 1] * row_share * column_share)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--slew", type=float, default=160.0, help="far-end slew target, ps")
    parser.add_argument("--input-slew", type=float, default=100.0, help="slew at the buffer's input, ps")
    parser.add_argument("--load", type=float, default=1.5, help="pin load at the far end, fF")
    parser.add_argument("--spacing", type=float, default=0.032, help="M6 spacing to each neighbour, um")
    arguments = parser.parse_args()

    resistance, capacitance = wire_per_micron(os.path.join(arguments.kit, "rcx_patterns.rules"), arguments.spacing)
    liberty = os.path.join(arguments.kit, "lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")
    with gzip.open(liberty, "rt") as handle:
        library = handle.read()

    print(f"M6 at {arguments.spacing} um spacing: {1000 * resistance:.2f} ohm/um, {capacitance:.3f} fF/um")
    print(f"slew target {arguments.slew:.0f} ps at SS, input slew {arguments.input_slew:.0f} ps, "
          f"far-end load {arguments.load} fF")
    print(f"{'cell':8} {'reach um':>8} {'slew at 100 um':>15}")
    for name in BUFFERS:
        text = cell_text(library, f"{name}_ASAP7_75t_R")
        rise = table(text, "rise_transition")
        fall = table(text, "fall_transition")

        def far_slew(length):
            load = capacitance * length + arguments.load
            driver = max(lookup(rise, arguments.input_slew, load), lookup(fall, arguments.input_slew, load))
            elmore = resistance * length * (capacitance * length / 2 + arguments.load)
            return math.hypot(driver, math.log(9) * elmore)

        reach = 0
        while far_slew(reach + 1) <= arguments.slew:
            reach += 1
        print(f"{name:8} {reach:8d} {far_slew(100):15.1f}")


if __name__ == "__main__":
    main()
