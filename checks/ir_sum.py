#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_sum.py : static IR drop of top and partition, added
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 2.0
RAILS = ("VDD", "VSS")

# Percent and millivolts of one net, as the ir check words its item
DROP = re.compile(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")

# Each level states its drop as a share of the supply; the shares add only
# when both levels were analysed at one supply, within this tolerance.
SUPPLY_TOLERANCE = 0.02


class InputError(Exception):
    pass


def load_report(path):
    if not path.endswith(".json"):
        path = os.path.join(path, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path}: {error}")
    if not isinstance(report, dict) or "checks" not in report:
        raise InputError(f"{path}: not a sign-off report")
    return path, report


def rail_drops(path, report):
    """{rail: (percent, millivolts)} from the ir check of one report."""
    level = report.get("top") or report.get("name") or path
    if "ir" in report.get("not_run", []) or "ir" not in report["checks"]:
        raise InputError(f"{path}: the run of {level} did not include the ir check")
    items = {item.get("name"): item for item in report["checks"]["ir"].get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise InputError(f"{path}: {level} has no drop figure for {rail}")
        match = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise InputError(f"{path}: {level} {rail}: {item.get('text', '')!r} holds no figure")
        drops[rail] = (float(match.group(1)), float(match.group(2)))
    return level, drops


def main():
    parser = argparse.ArgumentParser(description="IR drop of the top added to the worst partition's, per rail")
    parser.add_argument("top", help="the top's sign-off folder or report.json")
    parser.add_argument("partitions", nargs="+", help="each partition's sign-off folder or report.json")
    args = parser.parse_args()

    # Reports
    try:
        top_level, top = rail_drops(*load_report(args.top))
        partitions = [rail_drops(*load_report(path)) for path in args.partitions]
    except InputError as error:
        print(f"FAIL  ir_sum/read             {error}")
        print("ir sum: 1 checks failed")
        return 1

    # Table of figures
    print(f"      {'level':<12} {'rail':<5} {'drop %':>8} {'drop mV':>8}")
    for level, drops in [(top_level, top)] + partitions:
        for rail in RAILS:
            print(f"      {level:<12} {rail:<5} {drops[rail][0]:8.3f} {drops[rail][1]:8.2f}")

    # Sum per rail
    failures = 0
    for rail in RAILS:
        worst_level, worst = max(((level, drops[rail]) for level, drops in partitions), key=lambda entry: entry[1][0])
        total = top[rail][0] + worst[0]
        supplies = {level: drops[rail][1] / drops[rail][0] for level, drops in [(top_level, top)] + partitions
                    if drops[rail][0] > 0}
        if supplies and max(supplies.values()) > (1 + SUPPLY_TOLERANCE) * min(supplies.values()):
            failures += 1
            shown = ", ".join(f"{level} {value / 10:.3f} V" for level, value in supplies.items())
            print(f"FAIL  ir_sum/{rail:<16} the levels' drops are shares of different supplies ({shown})")
            continue
        ok = total <= LIMIT_PCT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL':<5} ir_sum/{rail:<16} {total:.3f} % ({top_level} {top[rail][0]:.3f} + "
              f"{worst_level} {worst[0]:.3f}), at most {LIMIT_PCT:g} %")

    print(f"ir sum: {failures} checks failed" if failures else "ir sum: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
