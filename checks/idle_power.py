#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power.py : idle standard-cell power against the sustained workload
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 15.0
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
RUN_NAME = re.compile(r" mW on the run (.+), mode \S+, corner \S+$")


class InputError(Exception):
    pass


class Run:
    """One sign-off run of the power check, from its output folder."""

    def __init__(self, folder):
        self.folder = folder
        path = os.path.join(folder, "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise InputError(f"{path}: {error}")
        if not isinstance(report, dict) or "checks" not in report:
            raise InputError(f"{path}: not a sign-off report")
        self.level = report.get("top") or report.get("name")
        power = report["checks"].get("power")
        if "power" in report.get("not_run", []) or power is None:
            raise InputError(f"{path}: the run of {self.level} did not include the power check")
        if power.get("status") != "pass":
            raise InputError(f"{path}: the power check of {self.level} did not pass ({power.get('status')})")
        figures = power.get("figures", {})
        try:
            self.figures = {name: float(figures[name]["value"])
                            for name in ("power_mw", "macro_power_mw", "pad_power_mw")}
        except (KeyError, TypeError, ValueError):
            raise InputError(f"{path}: {self.level} lacks power_mw, macro_power_mw or pad_power_mw")
        totals = [RUN_NAME.search(item.get("text", "")) for item in power.get("items", []) if item.get("name") == "total"]
        if not totals or not totals[0]:
            raise InputError(f"{path}: {self.level} does not name its workload run")
        self.run = totals[0].group(1)
        self.layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith((".odb", ".def"))}
        if not self.layout:
            raise InputError(f"{path}: {self.level} names no layout among its inputs")
        self._rows = None

    def standard_cell_mw(self):
        return self.figures["power_mw"] - self.figures["macro_power_mw"] - self.figures["pad_power_mw"]

    def rows(self):
        """(instance, cell, leakage in W) of every instance in power/instances.tsv."""
        if self._rows is None:
            path = os.path.join(self.folder, "power", "instances.tsv")
            try:
                with open(path) as handle:
                    lines = handle.read().splitlines()
            except OSError as error:
                raise InputError(f"{path}: {error}")
            if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
                raise InputError(f"{path}: not the power check's instance table")
            self._rows = []
            for number, line in enumerate(lines[1:], 2):
                fields = line.split("\t")
                try:
                    self._rows.append((fields[0], fields[1], float(fields[4])))
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: {line[:80]!r} is not an instance row")
        return self._rows

    def standard_cell_leakage_mw(self):
        leakage = [watts for _, cell, watts in self.rows() if KIT_CELL.search(cell)]
        if not leakage:
            raise InputError(f"{self.folder}: {self.level} has no kit cell in its instance table")
        return 1e3 * sum(leakage)


def by_level(folders, kind):
    runs = {}
    for folder in folders:
        run = Run(folder)
        if run.level in runs:
            raise InputError(f"{folder}: a second {kind} run of {run.level}")
        runs[run.level] = run
    return runs


def measure(args):
    workload = by_level(args.workload, "workload")
    idle = by_level(args.idle, "idle")

    # Every level has its workload, and an idle run unless its clock stops
    if extra := sorted(idle.keys() - workload.keys()):
        raise InputError(f"{extra[0]} has an idle run and no workload run")
    for level in args.stopped:
        if level not in workload:
            raise InputError(f"{level} is named as stopped but has no workload run")
        if level in idle:
            raise InputError(f"{level} is named as stopped but has an idle run as well")
    for level in workload:
        if level not in idle and level not in args.stopped:
            raise InputError(f"{level} has no idle run")
        # The idle run must have read every layout file with the digest that
        # the workload run read. A whole run may read more (the B1 chip's
        # [frozen] table reads the A0 top's DEF), an idle run of the power
        # check alone reads only the database.
        if level in idle:
            differing = sorted(name for name, digest in idle[level].layout.items()
                               if workload[level].layout.get(name) != digest)
            if differing:
                raise InputError(f"{level}: the workload and idle runs are not on the same layout ({', '.join(differing)})")
        if level in idle and idle[level].run == workload[level].run:
            raise InputError(f"{level}: the workload and idle runs are both {workload[level].run}")

    # The top is the level whose instances are the other levels
    copies = {}
    top = None
    for level, run in workload.items():
        placed = {other: sum(cell == other for _, cell, _ in run.rows()) for other in workload if other != level}
        if any(placed.values()):
            if top is not None:
                raise InputError(f"both {top} and {level} hold other levels")
            top = level
            copies = placed
    if top is None and len(workload) > 1:
        raise InputError("no level holds the others")
    for level, count in copies.items():
        if count == 0:
            raise InputError(f"{level} is not placed in {top}")
    copies[top or next(iter(workload))] = 1

    # Standard-cell power of each level in both states. A hardened block
    # counts in the top's figure with its own run's power whatever the top's
    # workload does, so only the top's own cells are taken from the top.
    table = []
    for level, run in sorted(workload.items(), key=lambda entry: entry[0] != top):
        if level in idle:
            idle_mw, source = idle[level].standard_cell_mw(), idle[level].run
        else:
            idle_mw, source = run.standard_cell_leakage_mw(), "leakage, clock stopped"
        table.append((level, copies[level], run.standard_cell_mw(), idle_mw, run.run, source))
    return table


def main():
    parser = argparse.ArgumentParser(description="idle standard-cell power of the chip against its workload power")
    parser.add_argument("--workload", nargs="+", required=True, help="sign-off folders of the workload's power runs")
    parser.add_argument("--idle", nargs="*", default=[], help="sign-off folders of the idle power runs")
    parser.add_argument("--stopped", nargs="*", default=[],
                        help="levels whose clock is gated off when idle, taken at their standard-cell leakage")
    args = parser.parse_args()

    try:
        table = measure(args)
    except InputError as error:
        print(f"FAIL  idle_power/read         {error}")
        print("idle power: 1 checks failed")
        return 1

    # Figures by level
    print(f"      {'level':<10} {'copies':>6} {'workload mW':>12} {'idle mW':>10}  workload run / idle source")
    for level, count, workload_mw, idle_mw, run, source in table:
        print(f"      {level:<10} {count:>6} {workload_mw:12.4f} {idle_mw:10.4f}  {run} / {source}")
    workload_mw = sum(count * value for _, count, value, _, _, _ in table)
    idle_mw = sum(count * value for _, count, _, value, _, _ in table)
    print(f"      {'chip':<10} {'':>6} {workload_mw:12.4f} {idle_mw:10.4f}")

    # Verdict
    if workload_mw <= 0:
        print(f"FAIL  idle_power               the workload's standard-cell power is {workload_mw:.4f} mW")
        print("idle power: 1 checks failed")
        return 1
    share = 100.0 * idle_mw / workload_mw
    ok = share <= LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL':<5} idle_power               {share:.2f} % of the workload's standard-cell power "
          f"(at most {LIMIT_PCT:g} %)")
    print("idle power: all checks passed" if ok else "idle power: 1 checks failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
