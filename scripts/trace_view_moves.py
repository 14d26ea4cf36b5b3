#!/usr/bin/env python3
"""Traces each port's change of worst slack between two releases to the nets of the metal-only change.

Both releases' worst paths come from scripts/view_paths.tcl, run on the same constraints and corner. Nets are
sorted by what the change did to them, from the two final DEFs: added by the patch, given or relieved of a pin
(a clock leaf with a new sink, or a reused net), rerouted by the router with the same pins, or left as they were.
A stage whose delay moved is put down to its own net or the one that feeds it, in that order of kinds, and a net
that was left as it was and still changed its load is put down to coupling with the new wires beside it. A move
that no stage accounts for is untraced, and fails the check.
"""
import argparse
import re
import sys

STAGE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){2,4})[v^]\s+(\S+)\s+\((\S+)\)\s*$")
NET = re.compile(r"^\s+(\S+) \(net\)\s*$")


def read_paths(path):
    paths = {}
    current = None
    section = "data"
    for line in open(path):
        if line.startswith("PATH "):
            _, port, direction, kind = line.split()
            current = {"stages": [], "slack": None, "endpoint": None, "startpoint": None, "edge": None, "library": 0.0}
            paths[(port, direction, kind)] = current
            section = "data"
            continue
        if current is None:
            continue
        if line.startswith("Startpoint:"):
            current["startpoint"] = line.split()[1]
        elif line.startswith("Endpoint:"):
            current["endpoint"] = line.split()[1]
        elif "data arrival time" in line:
            section = "capture"
        elif line.startswith("ENDCLOCK "):
            _, pin, net, slow, fast = line.split()
            current["clock"] = {"pin": pin, "net": net.replace("\\", ""), "slew": (float(slow), float(fast))}
        elif "library setup time" in line or "library hold time" in line:
            current["library"] = float(line.split()[0])
        elif "input external delay" in line or "output external delay" in line:
            current["edge"] = current["edge"] or line.split()[2]
        elif "slack (" in line:
            current["slack"] = float(line.split()[0])
        elif "No paths found" in line:
            current["slack"] = None
        else:
            match = STAGE.match(line)
            if match:
                values = [float(value) for value in match.group(1).split()]
                current["stages"].append({"section": section, "pin": match.group(2), "delay": values[-2],
                                          "cap": values[0] if len(values) == 4 else None,
                                          "slew": values[-3] if len(values) >= 3 else None, "net": None})
                continue
            match = NET.match(line)
            if match and current["stages"]:
                current["stages"][-1]["net"] = match.group(1)
    return paths


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    body = text[start:text.index("END NETS", start)]
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", body, flags=re.S):
        routed = match.group(2).find("+ ROUTED")
        pins = match.group(2)[:routed] if routed >= 0 else match.group(2)
        nets[match.group(1).replace("\\", "")] = (" ".join(pins.split()), match.group(2))
    return nets


def kinds_of(old_def, new_def):
    old, new = read_nets(old_def), read_nets(new_def)
    kinds = {}
    for name, (pins, whole) in new.items():
        if name not in old:
            kinds[name] = "net added by the patch"
        elif pins != old[name][0]:
            kinds[name] = "clock leaf with a new sink" if name.startswith("clknet") else "reused net with new pins"
        elif whole != old[name][1]:
            kinds[name] = "rerouted beside the patch's wires"
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-paths", required=True)
    parser.add_argument("--new-paths", required=True)
    parser.add_argument("--old-def", required=True)
    parser.add_argument("--new-def", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--noise-ps", type=float, default=0.5)
    args = parser.parse_args()

    old, new = read_paths(args.old_paths), read_paths(args.new_paths)
    kinds = kinds_of(args.old_def, args.new_def)
    if not old or set(old) != set(new):
        print(f"FAIL {args.corner}: the two path reports do not name the same ports and checks")
        return 1

    untraced = 0
    moved = 0
    for key in sorted(new):
        port, direction, kind = key
        check = {"from": {"max": "setup", "min": "hold"}, "to": {"max": "late", "min": "early"}}[direction][kind]
        before, after = old[key], new[key]
        if before["slack"] is None or after["slack"] is None:
            if before["slack"] != after["slack"]:
                print(f"FAIL {args.corner} {port} {check}: timed in one release only")
                untraced += 1
            continue
        change = 1000 * (after["slack"] - before["slack"])
        if abs(change) <= args.noise_ps:
            continue
        moved += 1
        label = f"{args.corner} {port} {check} slack {change:+.1f} ps"
        if after["endpoint"] != before["endpoint"] or after["startpoint"] != before["startpoint"]:
            print(f"TRACED {label}: the worst path moved from {before['startpoint']} -> {before['endpoint']} "
                  f"to {after['startpoint']} -> {after['endpoint']}")
            continue
        stages_before = {(stage["section"], stage["pin"]): stage for stage in before["stages"]}
        stages_after = {(stage["section"], stage["pin"]) for stage in after["stages"]}
        causes = []
        previous = None
        traced_before = False
        for stage in after["stages"]:
            was = stages_before.get((stage["section"], stage["pin"]))
            delta = 1000 * (stage["delay"] - (was["delay"] if was else 0))
            if abs(delta) >= 0.1:
                # a later arrival costs setup slack and gives hold slack, and the capture clock the other way
                sign = -1 if stage["section"] == "data" else 1
                sign = sign if kind == "max" else -sign
                cause = None
                for net in (stage["net"], previous["net"] if previous else None):
                    if cause is None and net in kinds:
                        cause = f"{net}, {kinds[net]}"
                if cause is None and was is None:
                    cause = f"{stage['net']}, on the path only since the patch"
                for item in (stage, previous):
                    if cause is None and item is not None:
                        old_item = stages_before.get((item["section"], item["pin"]))
                        if old_item and item["cap"] is not None and old_item["cap"] is not None \
                                and abs(item["cap"] - old_item["cap"]) >= 0.00005:
                            cause = f"{item['net']}, coupling to new or moved wires " \
                                    f"({1000 * (item['cap'] - old_item['cap']):+.1f} fF)"
                if cause is None and traced_before:
                    cause = "slew from the stages before"
                traced_before = traced_before or cause is not None
                causes.append((sign * delta, stage["pin"], cause))
            previous = stage
        library = 1000 * (after["library"] - before["library"])
        if abs(library) >= 0.1:
            sign = 1 if kind == "max" else -1
            if after["edge"] != before["edge"]:
                cause = f"the worst edge at the port turned from {before['edge']} to {after['edge']}"
            else:
                cause = "slew from the stages before" if traced_before else None
                # the check's setup or hold time follows the slew that the last data net brings to the pin
                data = [stage for stage in after["stages"] if stage["section"] == "data" and stage["cap"] is not None]
                last = data[-1] if data else None
                old_last = stages_before.get(("data", last["pin"])) if last else None
                clock, old_clock = after.get("clock"), before.get("clock")
                if cause is None and clock and old_clock and clock["pin"] == old_clock["pin"]:
                    change_ps = 1000 * max(abs(new - old) for new, old in zip(clock["slew"], old_clock["slew"]))
                    if change_ps >= 0.1:
                        kind_of = kinds.get(clock["net"], "coupling to new or moved wires")
                        cause = f"clock slew at {clock['pin']} ({change_ps:.1f} ps) on {clock['net']}, {kind_of}"
                pins = [stage for stage in after["stages"] if stage["cap"] is None and stage["slew"] is not None]
                for pin in pins:
                    old_pin = stages_before.get((pin["section"], pin["pin"]))
                    if cause is None and old_pin and abs(pin["slew"] - old_pin["slew"]) >= 0.0001:
                        cause = f"slew at {pin['pin']} ({1000 * (pin['slew'] - old_pin['slew']):+.1f} ps), " \
                                f"coupling to new or moved wires"
                if cause is None and last and last["net"] in kinds:
                    cause = f"slew at the endpoint from {last['net']}, {kinds[last['net']]}"
                elif cause is None and old_last and abs(last["cap"] - old_last["cap"]) >= 0.00005:
                    cause = f"slew at the endpoint from {last['net']}, coupling to new or moved wires " \
                            f"({1000 * (last['cap'] - old_last['cap']):+.1f} fF)"
            causes.append((sign * library, "the endpoint's library check", cause))
        for (section, pin), stage in stages_before.items():
            if (section, pin) not in stages_after:
                sign = -1 if section == "data" else 1
                sign = sign if kind == "max" else -sign
                causes.append((-sign * 1000 * stage["delay"], pin, f"{stage['net']}, off the path since the patch"))
        explained = sum(effect for effect, _, cause in causes if cause)
        # a stage that joined or left the path often pairs with one of the other kind (a swapped clock branch
        # or reference register), so the stages that moved on both paths are named first
        causes.sort(key=lambda item: (bool(item[2]) and "the path" in item[2] and "since the patch" in item[2],
                                      -abs(item[0])))
        named = [f"{effect:+.1f} ps at {pin} ({cause})" for effect, pin, cause in causes if cause][:3]
        if not named or abs(explained - change) > max(0.5 * abs(change), 2 * args.noise_ps):
            print(f"FAIL {label}: untraced, stages account for {explained:+.1f} ps; "
                  + "; ".join(f"{effect:+.1f} ps at {pin}" for effect, pin, _ in causes[:3]))
            untraced += 1
        else:
            print(f"TRACED {label}: " + "; ".join(named))
    print(f"{args.corner}: {moved} port checks moved beyond {args.noise_ps} ps, {untraced} untraced")
    return 1 if untraced else 0


if __name__ == "__main__":
    sys.exit(main())
