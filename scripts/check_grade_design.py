#!/usr/bin/env python3
"""Holds a speed grade's design file to the main one: equal but for the clocks' periods."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--main", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="the grade's period of a clock port, for each clock")
    args = parser.parse_args()

    try:
        main_design = json.load(open(args.main))
        grade_design = json.load(open(args.grade))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the design files: {error}")
        return 1

    failures = []
    periods = {}
    for entry in args.period:
        port, _, value = entry.partition("=")
        periods[port] = float(value)

    for key in sorted(set(main_design) | set(grade_design)):
        if key == "clocks":
            continue
        if main_design.get(key) != grade_design.get(key):
            failures.append(f"{key} differs from {args.main}")

    main_clocks = {clock["port"]: clock for clock in main_design.get("clocks", [])}
    grade_clocks = {clock["port"]: clock for clock in grade_design.get("clocks", [])}
    if list(main_clocks) != list(grade_clocks):
        failures.append(f"clock ports {list(grade_clocks)}, {args.main} has {list(main_clocks)}")
    for port, clock in grade_clocks.items():
        if port not in periods:
            failures.append(f"no period given for clock {port}")
            continue
        for field in ("period_ns", "target_ns"):
            if clock.get(field) != periods[port]:
                failures.append(f"clock {port} {field} {clock.get(field)}, the grade's is {periods[port]}")
        rest = {k: v for k, v in clock.items() if k not in ("period_ns", "target_ns")}
        main_rest = {k: v for k, v in main_clocks.get(port, {}).items() if k not in ("period_ns", "target_ns")}
        if rest != main_rest:
            failures.append(f"clock {port} differs from {args.main} beyond its period")

    for failure in failures:
        print(f"FAIL {args.grade}: {failure}")
    if failures:
        return 1
    print(f"PASS {args.grade} equals {args.main} but for the periods {', '.join(args.period)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
