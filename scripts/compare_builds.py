#!/usr/bin/env python3
"""Compare two builds of the project, level by level.

Usage: compare_builds.py BEFORE AFTER [LEVEL ...]

BEFORE and AFTER are project roots (each with its build/ folder). For each level the script compares the
final layout files by SHA-256 (dates of writing left out) and every figure of the level's sign-off report (build/signoff/LEVEL/report.json),
and prints one line for each. A file or report that is missing in either build stops the script with exit
status 1, since nothing can be said of it; differences are printed, not judged.
"""
import hashlib
import json
import sys
from pathlib import Path

LEVELS = ["lfib_lane", "lfib_update", "lfib_top"]
FILES = {
    "lfib_lane": ["6_final.gds", "6_final.v", "6_final.def", "6_final.spef",
                  "abstract/lfib_lane.lef", "abstract/lfib_lane_ss.lib", "abstract/lfib_lane_tt.lib",
                  "abstract/lfib_lane_ff.lib"],
    "lfib_update": ["6_final.gds", "6_final.v", "6_final.def", "6_final.spef",
                    "abstract/lfib_update.lef", "abstract/lfib_update_ss.lib", "abstract/lfib_update_tt.lib",
                    "abstract/lfib_update_ff.lib"],
    "lfib_top": ["6_final.gds", "6_final.v", "6_final.def", "6_final_SS.spef", "6_final_TT.spef",
                 "6_final_FF.spef"],
}


def gds_without_dates(data):
    """The stream with the modification and access dates of the library and of every structure (the records
    BGNLIB and BGNSTR) set to zero, since they hold the time of writing."""
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length = int.from_bytes(out[offset:offset + 2], "big")
        if length < 4:
            raise SystemExit(f"compare_builds: unreadable GDS record at byte {offset}")
        if out[offset + 2] in (0x01, 0x05):
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(out)


def digest(path):
    """SHA-256 of a file, leaving out what records only the time of writing: the *DATE line of a SPEF and the
    dates of a GDS."""
    if not path.is_file():
        raise SystemExit(f"compare_builds: missing {path}")
    data = path.read_bytes()
    if path.suffix == ".spef":
        data = b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))
    elif path.suffix == ".gds":
        data = gds_without_dates(data)
    return hashlib.sha256(data).hexdigest()


def figures(root, level):
    path = root / "build" / "signoff" / level / "report.json"
    if not path.is_file():
        raise SystemExit(f"compare_builds: missing {path}")
    report = json.loads(path.read_text())
    return report["verdict"], report["figures"]


def show(value):
    if isinstance(value, float):
        return f"{value:.6g}"
    return str(value)


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    before, after = Path(sys.argv[1]), Path(sys.argv[2])
    levels = sys.argv[3:] or LEVELS
    differing = 0
    for level in levels:
        print(f"== {level}")
        for name in FILES[level]:
            old = digest(before / "build" / "flow" / level / name)
            new = digest(after / "build" / "flow" / level / name)
            same = old == new
            differing += not same
            print(f"file   {name:<40} {'identical' if same else 'differs'}  {old[:12]} {new[:12]}")
        old_verdict, old_figures = figures(before, level)
        new_verdict, new_figures = figures(after, level)
        print(f"verdict {old_verdict} -> {new_verdict}")
        for key in sorted(set(old_figures) | set(new_figures)):
            old = old_figures.get(key, "absent")
            new = new_figures.get(key, "absent")
            if old == new:
                note = "equal"
            elif isinstance(old, (int, float)) and isinstance(new, (int, float)):
                note = f"differs by {new - old:+.6g}"
            else:
                note = "differs"
            differing += note != "equal"
            print(f"figure {key:<40} {show(old):>14} {show(new):>14}  {note}")
    print(f"{differing} files or figures differ")


if __name__ == "__main__":
    main()
