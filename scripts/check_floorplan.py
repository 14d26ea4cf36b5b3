#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.5
WIDTH_OVER_HEIGHT = 1.5
HALO = 40.0
CLOCK_CHANNEL = 60.0
ROUTING_LAYERS = ("Metal1", "Metal5")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# macro rows of the floorplan, each from the west corner
NORTH = ["u_lb_ref*u_hi*", "u_lb_ref*u_lo*"]
NORTH_EAST = ["u_winner*"]
SOUTH = ["u_lb_tgt*u_hi*", "u_lb_tgt*u_lo*"]
NORTH_ORIENT = "N"
SOUTH_ORIENT = "FS"

CHANNEL_PINS = ["clk", "aclk", "rst_n", "aresetn"]
WEST_PINS = ["pix_in_*"]
EAST_PINS = ["disp_out_*"]
SOUTH_EAST_PINS = ["s_axi_*", "scan_en", "scan_mode", "scan_in*", "scan_out*"]

CHAIN_CLOCKS = ["clk"] * 7 + ["aclk"]
ASYNC_INPUTS = ["rst_n", "aresetn"]
SCAN_MASTER = "sg13g2_sdfrbpq_"

def box_ratio(value):
    x0, y0, x1, y1 = [float(v) for v in value.split()]
    return (x1 - x0) / (y1 - y0)


def inside(core, die):
    core = [float(v) for v in core.split()]
    die = [float(v) for v in die.split()]
    return len(die) == 4 and die[0] < core[0] < core[2] < die[2] and die[1] < core[1] < core[3] < die[3]


SETTINGS = {
    "DIE_AREA": lambda v: abs(box_ratio(v) - WIDTH_OVER_HEIGHT) < 0.02,
    "CORE_AREA": lambda v: inside(v, os.environ.get("DIE_AREA", "")),
    "MACRO_PLACE_HALO": lambda v: [float(x) for x in v.split()] == [HALO, HALO],
    "CLOCK_CHANNEL_WIDTH": lambda v: float(v) == CLOCK_CHANNEL,
    "MACRO_ORIENT_NORTH": lambda v: v == "R0",
    "MACRO_ORIENT_SOUTH": lambda v: v == "MX",
    "MACROS_NORTH": lambda v: v.split() == NORTH,
    "MACROS_NORTH_EAST": lambda v: v.split() == NORTH_EAST,
    "MACROS_SOUTH": lambda v: v.split() == SOUTH,
    "MIN_ROUTING_LAYER": lambda v: v == ROUTING_LAYERS[0],
    "MAX_ROUTING_LAYER": lambda v: v == ROUTING_LAYERS[1],
    "SCAN_CHAINS_CLK": lambda v: int(v) == CHAIN_CLOCKS.count("clk"),
    "SCAN_CHAINS_ACLK": lambda v: int(v) == CHAIN_CLOCKS.count("aclk"),
}

failures = []
passes = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    passes.append(message)
    print("pass " + message)


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.unit for v in die.groups()]
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
            x0 = int(x) / self.unit
            self.rows.append((x0, int(y) / self.unit, x0 + int(count) * int(step) / self.unit))
        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            match = re.search(r"- (\S+) (\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            location = None
            if place:
                location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit, place.group(4))
            self.components[match.group(1)] = (match.group(2), location)
        self.pins = {}
        for entry in section(text, "PINS").split(";"):
            match = re.search(r"- (\S+) \+ NET (\S+)", entry)
            if not match or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit) if place else None
            self.pins[match.group(1)] = (match.group(2), layer.group(1) if layer else None, location)
        self.blockages = []
        for component, x0, y0, x1, y1 in re.findall(
                r"- PLACEMENT \+ COMPONENT (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES")):
            self.blockages.append((component, [int(v) / self.unit for v in (x0, y0, x1, y1)]))
        self.nets = {}
        self.wire_layers = set()
        for entry in section(text, "NETS").split(";\n"):
            match = re.search(r"- (\S+)", entry)
            if not match:
                continue
            head = entry.split("+")[0]
            self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", entry))
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section(text, "SPECIALNETS")))


def macro_box(layout, masters, name):
    master, (x, y, orient) = layout.components[name]
    width, height, _ = masters[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height], orient


def core_box(layout, macros):
    boxes = [[x0, y, x1, y] for x0, y, x1 in layout.rows] + [box for box, _ in macros.values()]
    top_rows = max(y for _, y, _ in layout.rows) + 3.78 if layout.rows else 0
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max([b[3] for b in boxes] + [top_rows])]


def check_settings():
    for name, good in SETTINGS.items():
        value = os.environ.get(name)
        if value is None:
            fail("setting %s is missing from the environment" % name)
        elif not good(value.strip()):
            fail("setting %s = %s is not the floorplan's" % (name, value))
        else:
            passed("setting %s = %s" % (name, value))


def check_utilization(layout, masters):
    macros = find_macros(layout, masters)
    if not macros or not layout.rows:
        fail("the floorplan has no rows or no macros")
        return
    core = core_box(layout, macros)
    area = sum(masters[master][0] * masters[master][1] for master, _ in layout.components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    die = layout.die
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    message = "utilization %.1f%% of a %.0f x %.0f um core" % (utilization, core[2] - core[0], core[3] - core[1])
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(message + ", planned %.0f%%" % UTILIZATION)
    else:
        passed(message)
    if abs(ratio - WIDTH_OVER_HEIGHT) > 0.02:
        fail("die width over height %.3f, planned %.1f" % (ratio, WIDTH_OVER_HEIGHT))
    else:
        passed("die width over height %.3f" % ratio)


def find_macros(layout, masters):
    found = {}
    for name, (master, location) in layout.components.items():
        if master in masters and master.startswith("RM_") and location:
            found[name] = macro_box(layout, masters, name)
    return found


def match_macro(macros, pattern):
    names = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), pattern)]
    if len(names) != 1:
        fail("macro pattern %s matches %d placed macros" % (pattern, len(names)))
        return None
    return names[0]


def check_macros(layout, masters):
    macros = find_macros(layout, masters)
    if len(macros) != len(NORTH) + len(NORTH_EAST) + len(SOUTH):
        fail("%d macros placed, the floorplan has %d" % (len(macros), len(NORTH) + len(NORTH_EAST) + len(SOUTH)))
    core = core_box(layout, macros)
    row_height = 3.78
    placed = {}
    for edge, patterns, orient in (("north", NORTH, NORTH_ORIENT), ("north-east", NORTH_EAST, NORTH_ORIENT),
                                   ("south", SOUTH, SOUTH_ORIENT)):
        previous = None
        for pattern in patterns:
            name = match_macro(macros, pattern)
            if name is None:
                continue
            box, actual = macros[name]
            placed[pattern] = box
            if actual != orient:
                fail("macro %s has orientation %s, planned %s" % (name, actual, orient))
            else:
                passed("macro %s orientation %s" % (name, actual))
            at_edge = core[3] - box[3] < row_height if edge.startswith("north") else box[1] - core[1] < 0.01
            if not at_edge:
                fail("macro %s is not on the %s edge" % (name, edge.split("-")[0]))
            if edge == "north-east" and core[2] - box[2] > 1.0:
                fail("macro %s is not in the north-east corner" % name)
            if edge != "north-east" and previous is None and box[0] - core[0] > 0.01:
                fail("macro %s does not start at the west corner" % name)
            if previous is not None and box[0] < previous[2]:
                fail("macro %s is not east of the one before it" % name)
            previous = box
    if SOUTH[0] in placed and SOUTH[1] in placed:
        channel = placed[SOUTH[1]][0] - placed[SOUTH[0]][2]
        if abs(channel - CLOCK_CHANNEL) > 1.0:
            fail("clock channel between the target macros is %.2f um, planned %.0f" % (channel, CLOCK_CHANNEL))
        else:
            passed("clock channel %.2f um" % channel)

    # halos
    blocked = defaultdict(list)
    for component, box in layout.blockages:
        blocked[component].append(box)
    for name, (box, _) in macros.items():
        halo = [max(box[0] - HALO, core[0]), max(box[1] - HALO, core[1]),
                min(box[2] + HALO, core[2]), min(box[3] + HALO, core[3])]
        if not any(all(abs(a - b) < 0.01 for a, b in zip(halo, other)) for other in blocked[name]):
            fail("macro %s has no %.0f um placement halo" % (name, HALO))
        else:
            passed("macro %s halo %.0f um" % (name, HALO))
        inner = [box[0] - HALO + 0.01, box[1] - HALO + 0.01, box[2] + HALO - 0.01, box[3] + HALO - 0.01]
        for x0, y, x1 in layout.rows:
            if x0 < inner[2] and x1 > inner[0] and y + row_height > inner[1] and y < inner[3]:
                fail("a row at y %.2f runs into the halo of %s" % (y, name))
                break
    return placed, core


def pin_side(layout, location):
    x, y = location
    die = layout.die
    sides = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(sides, key=sides.get)


def check_pins(layout, placed):
    die = layout.die
    height = die[3] - die[1]
    south_start = placed[SOUTH[-1]][2] if SOUTH[-1] in placed else die[2]
    channel = (placed[SOUTH[0]][2], placed[SOUTH[1]][0]) if SOUTH[0] in placed and SOUTH[1] in placed else (0, 0)
    rules = [
        (CHANNEL_PINS, "south", lambda x, y: channel[0] <= x <= channel[1], "in the clock channel"),
        (WEST_PINS, "west", lambda x, y: height / 3 <= y - die[1] <= 2 * height / 3, "in the middle third"),
        (EAST_PINS, "east", lambda x, y: y - die[1] >= height / 2, "in the upper half"),
        (SOUTH_EAST_PINS, "south", lambda x, y: x >= south_start, "east of the target macros"),
    ]
    checked = set()
    for patterns, side, where, place in rules:
        names = [name for name in layout.pins if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if not names:
            fail("no pins match %s" % " ".join(patterns))
            continue
        wrong = []
        for name in names:
            _, layer, location = layout.pins[name]
            checked.add(name)
            if location is None or pin_side(layout, location) != side or not where(*location):
                wrong.append(name)
        if wrong:
            fail("%d pins of %s are not on the %s edge %s, such as %s" % (len(wrong), " ".join(patterns), side,
                                                                          place, " ".join(wrong[:4])))
        else:
            passed("%d pins of %s on the %s edge %s" % (len(names), " ".join(patterns), side, place))
    others = [name for name in layout.pins if name not in checked]
    if others:
        fail("pins without a planned side: %s" % " ".join(others[:8]))


def check_layers(layout):
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(ROUTING_LAYERS[0]):SIGNAL_LAYERS.index(ROUTING_LAYERS[1]) + 1]
    bad_pins = [name for name, (_, layer, _) in layout.pins.items() if layer not in allowed]
    if bad_pins:
        fail("signal pins outside %s to %s: %s" % (ROUTING_LAYERS + (" ".join(bad_pins[:8]),)))
    else:
        passed("signal pins on %s" % " ".join(sorted({layer for _, layer, _ in layout.pins.values()})))
    bad_wires = sorted(layout.wire_layers - set(allowed))
    if bad_wires:
        fail("signal wires on %s" % " ".join(bad_wires))
    if "TopMetal2" in layout.special_layers:
        fail("the power grid uses TopMetal2")


def check_chains(layout, masters):
    driver = {}
    sinks = defaultdict(list)
    pin_net = {}
    for net, terms in layout.nets.items():
        for component, pin in terms:
            pin_net[(component, pin)] = net
            if component == "PIN":
                if layout.port_directions.get(pin) == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    sinks[net].append(("PIN", pin))
                continue
            master = layout.components[component][0]
            if masters[master][2].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
            else:
                sinks[net].append((component, pin))

    def master_of(component):
        return layout.components[component][0]

    def through(component):
        master = master_of(component)
        if master.startswith("sg13g2_buf_"):
            return "A", "X"
        if master.startswith("sg13g2_inv_"):
            return "A", "Y"
        if master.startswith("sg13g2_slgcp_"):
            return "CLK", "GCLK"
        return None

    def source_port(net):
        for _ in range(64):
            if net not in driver:
                return None
            component, pin = driver[net]
            if component == "PIN":
                return pin
            step = through(component)
            if step is None:
                return None
            net = pin_net.get((component, step[0]))
        return None

    def next_loads(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in sinks[current]:
                if component == "PIN" or pin == "SCD":
                    found.append((component, pin))
                elif master_of(component).startswith(("sg13g2_buf_", "sg13g2_inv_")) and pin == "A":
                    queue.append(pin_net.get((component, through(component)[1])))
        return found

    flops = [name for name, (master, _) in layout.components.items() if master.startswith(SCAN_MASTER)]
    chained = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        start = "scan_in[%d]" % index
        net = pin_net.get(("PIN", start))
        loads = next_loads(net) if net else []
        chain = []
        end = None
        while True:
            scan_loads = [load for load in loads if load[1] == "SCD"]
            ports = [load for load in loads if load[0] == "PIN" and load[1].startswith("scan_out")]
            if len(scan_loads) == 1 and not ports:
                flop = scan_loads[0][0]
                if flop in chained or flop in chain:
                    break
                chain.append(flop)
                loads = next_loads(pin_net.get((flop, "Q")))
                continue
            if ports and not scan_loads:
                end = ports[0][1]
            break
        if not chain or end != "scan_out[%d]" % index:
            fail("chain %d from %s does not reach scan_out[%d] (%d flops traced)" % (index, start, index, len(chain)))
            continue
        clocks = {source_port(pin_net.get((flop, "CLK"))) for flop in chain}
        if clocks != {clock}:
            fail("chain %d runs on %s, planned %s" % (index, " ".join(sorted(map(str, clocks))), clock))
        elif source_port(pin_net.get((chain[-1], "D"))) in ASYNC_INPUTS:
            fail("chain %d ends on the first stage of a synchronizer, %s" % (index, chain[-1]))
        else:
            passed("chain %d: %d flops on %s" % (index, len(chain), clock))
        chained.update(chain)
    extra = [name for name in layout.pins if name.startswith("scan_in[") and
             int(name[8:-1]) >= len(CHAIN_CLOCKS)]
    if extra:
        fail("more scan inputs than the %d planned chains" % len(CHAIN_CLOCKS))
    missing = len(flops) - len(chained)
    if missing:
        fail("%d of %d scan flops are on no chain" % (missing, len(flops)))
    else:
        passed("all %d scan flops are on a chain" % len(flops))


def read_port_directions(path):
    text = open(path).read()
    directions = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", entry, re.S)
        if match:
            directions[match.group(1)] = match.group(2)
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    args = parser.parse_args()

    lefs = []
    for name in ("SC_LEF", "ADDITIONAL_LEFS"):
        if name not in os.environ:
            fail("setting %s is missing from the environment" % name)
        else:
            lefs += os.environ[name].split()
    for path in (args.placed, args.floorplan_def):
        if not os.path.exists(path):
            fail("no layout %s" % path)
    if failures:
        return 1
    masters = read_lef_masters(lefs)

    check_settings()
    floorplan = Def(args.floorplan_def)
    check_utilization(floorplan, masters)
    layout = Def(args.placed)
    layout.port_directions = read_port_directions(args.placed)
    unknown = sorted({master for master, _ in layout.components.values() if master not in masters})
    if unknown:
        fail("cells without a LEF view: %s" % " ".join(unknown[:8]))
        return 1
    placed, _ = check_macros(layout, masters)
    check_pins(layout, placed)
    check_layers(layout)
    check_chains(layout, masters)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
