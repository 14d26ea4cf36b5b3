#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

GROUPS = ("clock_tree", "clock_gates", "flops", "hold_delay", "spare", "other")
LIMITS = {"halfload": 60.0, "idle": 15.0}
PERIOD_TOLERANCE = 0.5


class EngineError(Exception):
    pass


def read_groups(path):
    groups = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or fields[1] not in GROUPS + ("sram",):
                raise EngineError(f"{path}:{number}: unparsed line")
            groups[fields[0]] = fields[1]
    if not groups:
        raise EngineError(f"{path}: no instance")
    return groups


def clk_periods(folder, power, grade):
    items = [item for item in power.get("items", []) if item.get("name") == "period/clk"]
    match = items and re.search(r"runs clk at ([\d.]+) ns.* signs it off at ([\d.]+) ns", items[0].get("text", ""))
    if not match:
        raise EngineError(f"{folder}: no clk period in the power check")
    periods = [float(value) for value in match.groups()]
    if grade:
        wanted = 1000.0 / grade
        for period in periods:
            if abs(period - wanted) > PERIOD_TOLERANCE / 100.0 * wanted:
                raise EngineError(f"{folder}: clk at {period:.3f} ns, not at the {grade:g} MHz grade's {wanted:.3f} ns")
    return periods


def read_run(folder, groups, grade):
    report_path = folder / "report.json"
    if not report_path.exists():
        raise EngineError(f"no report in {folder}")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise EngineError(f"{folder}: the power check did not pass")
    periods = clk_periods(folder, power, grade)
    figures = {}
    for name in ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns"):
        value = report.get("figures", {}).get(name)
        if not isinstance(value, (int, float)):
            raise EngineError(f"{folder}: no figure {name}")
        figures[name] = float(value)
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]

    by_group = defaultdict(float)
    counted = defaultdict(int)
    unknown = 0
    with open(folder / "power" / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].replace("\\", "")
            total = float(row["total_w"]) * 1000.0
            if name in groups:
                by_group[groups[name]] += total
                counted[groups[name]] += 1
            elif row["cell"].startswith("sg13g2_fill") or total == 0.0:
                continue
            else:
                unknown += 1
    if unknown:
        raise EngineError(f"{folder}: {unknown} instances that draw power are in no group")
    cell_sum = sum(by_group[group] for group in GROUPS)
    if abs(cell_sum - cells) > 0.002 * cells:
        raise EngineError(f"{folder}: groups add up to {cell_sum:.3f} mW, standard cells {cells:.3f} mW")
    return cells, figures, by_group, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True, help="groups.tsv of the project's power check")
    parser.add_argument("--run", nargs=2, action="append", metavar=("LOAD", "FOLDER"), required=True)
    parser.add_argument("--grade", type=float, help="speed grade in MHz, whose clk period every run must have")
    parser.add_argument("--figures", default="engine", help="prefix of the figure names")
    args = parser.parse_args()
    grade = f" at {args.grade:g} MHz" if args.grade else ""

    try:
        groups = read_groups(args.groups)
        results = {load: read_run(Path(folder), groups, args.grade) for load, folder in args.run}
    except (EngineError, OSError, KeyError, ValueError) as error:
        print(f"FAIL power engine: {error}")
        return 1

    loads = [load for load, _ in args.run]
    for load in loads:
        run, signed = results[load][3]
        print(f"test={load}{grade}: clk runs at {run:.3f} ns, signed off at {signed:.3f} ns")
    print(f"{'group':<12}" + "".join(f"{load:>12}" for load in loads))
    for group in GROUPS + ("sram",):
        print(f"{group:<12}" + "".join(f"{results[load][2][group]:12.3f}" for load in loads))
    print(f"{'cells':<12}" + "".join(f"{results[load][0]:12.3f}" for load in loads))
    for load in loads:
        cells, figures, by_group, _ = results[load]
        print(f"FIGURE {args.figures}_{load}_mw {cells:.3f}")
        for group in GROUPS + ("sram",):
            print(f"FIGURE {args.figures}_{load}_{group}_mw {by_group[group]:.3f}")
        print(f"FIGURE {args.figures}_{load}_workload_ns {figures['workload_ns']:.0f}")

    failures = 0
    if "fullload" not in results:
        print("FAIL no full-load run to compare with")
        return 1
    full = results["fullload"][0]
    for load, limit in LIMITS.items():
        if load not in results:
            print(f"FAIL no {load} run")
            failures += 1
            continue
        share = 100.0 * results[load][0] / full
        print(f"FIGURE {args.figures}_{load}_pct {share:.1f}")
        if share > limit:
            print(f"FAIL {load} draws {share:.1f}% of full load under the sign-off engine{grade}, over {limit:.0f}%")
            failures += 1
    if failures:
        return 1
    print(f"PASS power engine{grade}: idle and half load within their shares of full load")
    return 0


if __name__ == "__main__":
    sys.exit(main())
