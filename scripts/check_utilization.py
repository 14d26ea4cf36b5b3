#!/usr/bin/env python3
import argparse
import os
import sys

from check_floorplan import Def, core_box, find_macros, read_lef_masters

UTILIZATION = 53.0
TOLERANCE = 1.0

# filler would count the free area as used
PHYSICAL_ONLY = ("sg13g2_fill_", "sg13g2_decap_")


def utilization(path, masters):
    layout = Def(path)
    macros = find_macros(layout, masters)
    if not macros or not layout.rows:
        raise ValueError("%s has no rows or no macros" % path)
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    if unknown:
        raise ValueError("%s has cells without a LEF view: %s" % (path, " ".join(unknown[:8])))
    core = core_box(layout, macros)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [master for master, _ in layout.components.values() if not master.startswith(PHYSICAL_ONLY)]
    area = sum(masters[master][0] * masters[master][1] for master in cells)
    print("%s: %d cells and macros, %.0f um2 over a %.1f x %.1f um core" % (path, len(cells), area, core[2] - core[0],
                                                                          core[3] - core[1]))
    return 100.0 * area / core_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed", required=True)
    args = parser.parse_args()

    for path in [args.floorplan_def, args.placed] + os.environ.get("ADDITIONAL_LEFS", "").split():
        if not os.path.exists(path):
            print("FAIL no file %s" % path)
            return 1
    if "SC_LEF" not in os.environ or "ADDITIONAL_LEFS" not in os.environ:
        print("FAIL SC_LEF and ADDITIONAL_LEFS must be set")
        return 1
    masters = read_lef_masters([os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split())

    try:
        floorplan = utilization(args.floorplan_def, masters)
        placed = utilization(args.placed, masters)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1

    # the outline is fixed in the settings, so the utilization is read against that box
    failed = False
    fixed = [float(v) for v in os.environ.get("DIE_AREA", "").split()]
    die = Def(args.placed).die
    print("FIGURE die_area_um2 %.0f" % ((die[2] - die[0]) * (die[3] - die[1])))
    if len(fixed) != 4 or any(abs(a - b) > 0.005 for a, b in zip(die, fixed)):
        print("FAIL die %s differs from the fixed outline %s" % (" ".join("%.2f" % v for v in die),
                                                                 os.environ.get("DIE_AREA", "(unset)")))
        failed = True
    print("FIGURE utilization_floorplan_pct %.2f" % floorplan)
    print("FIGURE utilization_placed_pct %.2f" % placed)
    if abs(floorplan - UTILIZATION) > TOLERANCE:
        print("FAIL floorplan utilization %.2f%%, planned %.0f%% +- %.0f" % (floorplan, UTILIZATION, TOLERANCE))
        return 1
    if failed:
        return 1
    print("PASS floorplan utilization %.2f%% within %.0f%% +- %.0f, placed %.2f%%" % (floorplan, UTILIZATION, TOLERANCE,
                                                                                   placed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
