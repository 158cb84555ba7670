#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from scan_shift import CheckError, read_netlist

ROOT = Path(__file__).resolve().parent.parent
FLOW_BUILD = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))
LEVELS = ["lfib_lane", "lfib_update", "lfib_top"]
LIMIT_PCT = 35.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# master counts of a database
COUNT_SCRIPT = """read_db {database}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}}
dict for {{key count}} $counts {{
  puts "master $key $count"
}}
puts "masters done"
"""


def source_of(level, overrides):
    if level in overrides:
        return Path(overrides[level]), "given"
    for name, what in (("6_final.odb", "final"), ("4_2_place_detail.odb", "placed (no 6_final.odb yet)")):
        path = FLOW_BUILD / level / name
        if path.exists():
            return path, what
    raise CheckError(f"neither 6_final.odb nor 4_2_place_detail.odb in {FLOW_BUILD / level}")


def database_masters(path):
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2"],
                            input=COUNT_SCRIPT.format(database=path), capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise CheckError(f"openroad could not read {path}: {(result.stdout + result.stderr)[-1500:]}")
    counts = {}
    finished = False
    for line in result.stdout.splitlines():
        match = re.fullmatch(r"master (\S+) (\S+) (\d+)", line)
        if match:
            counts[(match.group(1), match.group(2))] = int(match.group(3))
        elif line == "masters done":
            finished = True
    if not finished:
        raise CheckError(f"openroad stopped before listing the cells of {path}")
    return counts


def netlist_masters(path, level):
    modules = read_netlist(path)
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    counts = {}

    def walk(module, repeat):
        for cell, _, _ in module.instances:
            if cell in modules:
                walk(modules[cell], repeat)
            else:
                key = (cell, "CORE" if "_ASAP7_75t_" in cell else "BLOCK")
                counts[key] = counts.get(key, 0) + repeat

    walk(modules[level], 1)
    return counts


def group_of(master, kind):
    if kind == "BLOCK":
        return "macro"
    if kind == "CORE_SPACER" or master.startswith("FILLER"):
        return "fill"
    if kind in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.startswith("TAPCELL"):
        return "tap"
    if master.startswith("DECAP"):
        return "decap"
    return "cell"


def check_level(level, overrides, limit):
    path, what = source_of(level, overrides)
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    if path.suffix == ".odb":
        counts = database_masters(path)
    else:
        counts = netlist_masters(path, level)
    if not counts:
        raise CheckError(f"{path} holds no cells")

    # counts by group and flavor
    groups = {}
    unknown = []
    for (master, kind), count in counts.items():
        group = group_of(master, kind)
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if group != "macro" and not match:
            unknown.append(master)
            continue
        flavor = FLAVORS[match.group(1)] if match else master
        tally = groups.setdefault(group, {})
        tally[flavor] = tally.get(flavor, 0) + count
    if unknown:
        raise CheckError(f"cells of no known threshold voltage: {', '.join(sorted(unknown)[:6])}")
    cells = groups.get("cell", {})
    total = sum(cells.values())
    if total == 0:
        raise CheckError(f"{path} holds no standard cells")
    slvt = cells.get("SLVT", 0)
    share = 100.0 * slvt / total

    print(f"{level}: {path}, {what}")
    print(f"  standard cells: {total} ({', '.join(f'{flavor} {cells.get(flavor, 0)}' for flavor in FLAVORS.values())})")
    for group, label in (("fill", "fill cells"), ("tap", "tap cells"), ("decap", "decap cells"), ("macro", "macros")):
        if group in groups:
            detail = ", ".join(f"{flavor} {count}" for flavor, count in sorted(groups[group].items()))
            print(f"  left out, {label}: {sum(groups[group].values())} ({detail})")
    if level == "lfib_top" and "macro" in groups:
        print("  the partitions' own cells count at their own level")
    physical = sum(sum(groups.get(group, {}).values()) for group in ("fill", "tap", "decap"))
    if physical:
        physical_slvt = sum(groups.get(group, {}).get("SLVT", 0) for group in ("fill", "tap", "decap"))
        print(f"  with fill, tap and decap cells counted too: {100.0 * (slvt + physical_slvt) / (total + physical):.1f}%")
    verdict = "FAIL" if share > limit else "PASS"
    print(f"{verdict} {level} SLVT {slvt} of {total} standard cells = {share:.1f}% (limit {limit:g}%)")
    return share <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=LEVELS)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=PATH", help="database or netlist")
    arguments = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in arguments.source)
    passed = True
    for level in arguments.levels:
        try:
            passed &= check_level(level, overrides, arguments.limit)
        except (CheckError, subprocess.TimeoutExpired, OSError) as error:
            print(f"FAIL {level}: {error}")
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
