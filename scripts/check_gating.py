#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import read_lef_masters

LIMIT = 90.0
GATE = re.compile(r"sg13g2_slgcp_\d+$")
FLOP = re.compile(r"sg13g2_s?df\w+$")
THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
SPARE = re.compile(r"spare_\w+$")
TIE = re.compile(r"sg13g2_tie(lo|hi)$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def bare(name):
    return name.strip().lstrip("\\")


def read_netlist(path, masters):
    text = open(path).read()
    instances = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in masters:
            raise ValueError("cell %s of %s has no LEF view" % (master, bare(name)))
        pins = {pin: bare(net) for pin, net in CONNECTION.findall(body)}
        instances[bare(name)] = (master, pins)
        for pin, net in pins.items():
            if masters[master][2].get(pin) == "OUTPUT":
                driver[net] = (bare(name), pin)
    for target, source in ASSIGN.findall(text):
        driver[bare(target)] = ("assign", bare(source))
    return instances, driver


def clock_gate_of(net, instances, driver):
    for _ in range(64):
        if net not in driver:
            return None
        name, pin = driver[net]
        if name == "assign":
            net = pin
            continue
        master, pins = instances[name]
        if GATE.match(master):
            return name
        if not THROUGH.match(master):
            return None
        net = pins.get("A")
    return None


# spare flops have their clock pin on a tie cell and hold a constant, so they are left out of the share. One
# that a metal change has clocked counts again.
def is_spare(name, instances, driver):
    clock = instances[name][1].get("CLK")
    if not SPARE.match(name) or clock not in driver:
        return False
    source = driver[clock][0]
    return source in instances and TIE.match(instances[source][0]) is not None


def module_prefix(name):
    parts = name.split(".")[:-1]
    if not parts:
        return "(top)"
    if parts[0].startswith("g_") and len(parts) > 1:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    if "SC_LEF" not in os.environ:
        print("FAIL SC_LEF must be set")
        return 1
    for path in [args.netlist, os.environ["SC_LEF"]]:
        if not os.path.exists(path):
            print("FAIL no file %s" % path)
            return 1
    masters = read_lef_masters([os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split())
    try:
        instances, driver = read_netlist(args.netlist, masters)
    except ValueError as error:
        print("FAIL %s" % error)
        return 1

    flops = [name for name, (master, _) in instances.items() if FLOP.match(master)]
    spares = [name for name in flops if is_spare(name, instances, driver)]
    flops = [name for name in flops if name not in spares]
    if not flops:
        print("FAIL no flip-flops in %s" % args.netlist)
        return 1
    ungated = Counter()
    gates = set()
    for name in flops:
        clock = instances[name][1].get("CLK")
        gate = clock_gate_of(clock, instances, driver) if clock else None
        if gate is None:
            ungated[module_prefix(name)] += 1
        else:
            gates.add(gate)

    gated = len(flops) - sum(ungated.values())
    share = 100.0 * gated / len(flops)
    print("%s: %d flip-flops, %d behind %d clock gates" % (args.netlist, len(flops), gated, len(gates)))
    print("spare flip-flops left out of the share: %d" % len(spares))
    for prefix, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print("ungated %6d %s" % (count, prefix))
    print("FIGURE clock_gated_flops_pct %.2f" % share)
    if share < LIMIT:
        print("FAIL %.2f%% of flip-flops behind clock gates, under %.0f%%" % (share, LIMIT))
        return 1
    print("PASS %.2f%% of flip-flops behind clock gates, at least %.0f%%" % (share, LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
