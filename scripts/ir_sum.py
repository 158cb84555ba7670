#!/usr/bin/env python3
"""Static IR drop of each partition's own grid plus the top grid's drop at its supply pins."""
import argparse
import csv
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0
PARTITIONS = {
    "lfib_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
    "lfib_update": ["u_update"],
}
RAILS = {"VDD": "power", "VSS": "ground"}


class Missing(Exception):
    pass


def figure(report, name):
    try:
        data = json.loads(report.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"{report}: {error}")
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Missing(f"{report} has no figure {name}")
    return float(value)


def pin_voltages(path, instances):
    """Lowest (power) and highest (ground) voltage on each instance's supply pin."""
    try:
        with open(path, newline="") as stream:
            rows = list(csv.DictReader(stream))
    except OSError as error:
        raise Missing(f"{path}: {error}")
    found = {}
    for row in rows:
        try:
            instance = row["Instance"].strip()
            voltage = float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            raise Missing(f"{path}: unreadable row {row}")
        if instance in instances:
            found.setdefault(instance, []).append(voltage)
    absent = [instance for instance in instances if instance not in found]
    if absent:
        raise Missing(f"{path} has no supply pin of {', '.join(absent)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", type=Path, default=ROOT / "build" / "signoff",
                        help="folder holding each level's sign-off run")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit per rail in percent of the supply")
    arguments = parser.parse_args()

    try:
        own = {level: figure(arguments.signoff / level / "report.json", "ir_drop_pct") for level in PARTITIONS}
        top_report = arguments.signoff / "lfib_top" / "report.json"
        top_pct = figure(top_report, "ir_drop_pct")
        top_mv = figure(top_report, "ir_drop_mv")
        if top_pct <= 0:
            raise Missing(f"{top_report} gives no drop to scale by")
        supply = top_mv / 1000.0 / (top_pct / 100.0)
        instances = [instance for copies in PARTITIONS.values() for instance in copies]
        voltages = {rail: pin_voltages(arguments.signoff / "lfib_top" / "ir" / f"{rail}.voltage.csv", instances)
                    for rail in RAILS}
    except Missing as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    print(f"supply {supply:.3f} V, top grid worst {top_pct:.2f} %, limit {arguments.limit:.2f} % per rail")
    print(f"{'rail':<5} {'instance':<10} {'own %':>7} {'top %':>7} {'sum %':>7}")
    failed = 0
    for rail, kind in RAILS.items():
        for level, copies in PARTITIONS.items():
            for instance in copies:
                if kind == "power":
                    drop = supply - min(voltages[rail][instance])
                else:
                    drop = max(voltages[rail][instance])
                top_at_pins = 100.0 * drop / supply
                total = own[level] + top_at_pins
                verdict = "ok" if total <= arguments.limit else "over"
                failed += total > arguments.limit
                print(f"{rail:<5} {instance:<10} {own[level]:7.2f} {top_at_pins:7.2f} {total:7.2f} {verdict}")
    if failed:
        print(f"FAIL ir_sum: {failed} sums over {arguments.limit:.2f} %")
        return 1
    print("PASS ir_sum: every rail within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
