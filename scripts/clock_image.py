# klayout -zz -r scripts/clock_image.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG -rd title=RELEASE
#   [-rd width=PIXELS] [-rd links=0, no lines from the leaf buffers to their flip-flops]
import fnmatch
import math
import os
import re
from collections import Counter, defaultdict

import pya

TREE_NAMES = ["clkbuf_*", "clock_balance*", "sram_clock_tap*", "sram_branch*"]
LEAF_NAMES = ["clkbuf_*"]
TAP_NAMES = ["sram_clock_tap*"]
LATE_NAMES = ["clkbuf_capture_late*"]
BRANCH_NAMES = ["sram_branch*"]
CLOCK_GATE_MASTERS = ["sg13g2_slgcp_*", "sg13g2_lgcp_*"]
SKIPPED_MASTERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
CELL_CLOCK_PINS = {"CLK"}
MACRO_CLOCK_PINS = {"A_CLK", "B_CLK"}

SPARE_NAMES = ["spare_*"]
FLOP_DRIVERS = [("leaf", "on leaves"), ("late", "on late capture buffers"), ("gate", "on clock gates"),
                ("other", "on other buffers"), ("cell", "on other cells"), ("spare", "spare"), ("none", "unclocked")]

CELL_GREY = "#d4d4d4"
FLOP_COLOUR = "#a8d5a0"
LINK_COLOUR = "#2b5d9b"
GATE_COLOUR = "#e41a1c"
OTHER_COLOUR = "#ff9900"
TAP_COLOUR = "#ff00ff"
LATE_COLOUR = "#7a0dbf"
BRANCH_COLOUR = "#00876c"

# marker half widths, in text heights
GATE_MARKER = 0.45
OTHER_MARKER = 0.34
TAP_MARKER = 0.5
LATE_MARKER = 0.45
BRANCH_MARKER = 0.8
BRANCH_GATE_MARKER = 1.0
# leaf style by drive strength
LEAF_STYLES = {
    1: ("#9ecae1", 0.17),
    2: ("#6baed6", 0.21),
    4: ("#3182bd", 0.25),
    8: ("#08519c", 0.30),
    16: ("#061f4a", 0.38),
}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            spots = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
                rects = [[float(v) for v in rect] for rect in
                         re.findall(r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", pin_body)]
                if rects:
                    spots[pin] = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                                  (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = (float(size.group(1)), float(size.group(2)), pins, block, spots)
    if not masters:
        raise RuntimeError("no MACRO in %s" % " ".join(paths))
    return masters


def plain(name):
    return name.replace("\\", "")


# line by line, since the routed NETS section is most of the file
def read_def(path):
    design = None
    unit = None
    die = None
    components = {}
    ports = {}
    nets = {}
    sections = set()
    section = None
    net = None
    port = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                sections.add(section)
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if not match:
                    continue
                place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not place:
                    raise RuntimeError("component %s is not placed on its line of the DEF" % match.group(1))
                components[plain(match.group(1))] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                     place.group(3))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) \+ NET (\S+)", line)
                if match:
                    port = None if "+ SPECIAL" in line else match.group(1)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", line)
                if port and place:
                    ports[port] = (int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    line = line.split("- " + net, 1)[1]
                elif words[0] in ("+", "NEW"):
                    net = None
                if net:
                    head = line.split(" + ")[0]
                    nets[net] += [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if " + " in line or line.rstrip().endswith(";"):
                        net = None
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise RuntimeError("the DEF %s has no complete %s section" % (path, name))
    if design is None or unit is None or die is None:
        raise RuntimeError("the DEF %s lacks its DESIGN, UNITS or DIEAREA line" % path)
    if not components or not nets:
        raise RuntimeError("the DEF %s has no components or no nets" % path)
    scale = 1.0 / unit
    die = [value * scale for value in die]
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    ports = {name: (x * scale, y * scale) for name, (x, y) in ports.items()}
    return design, die, components, ports, nets


def cell_box(masters, master, x, y, orient):
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# a point of a master in die coordinates, for the DEF orientations
def placed_point(masters, master, x, y, orient, point):
    width, height = masters[master][:2]
    px, py = point
    moved = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + moved[0], y + moved[1]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def drive(master):
    strength = re.search(r"_(\d+)$", master)
    return int(strength.group(1)) if strength else 0


def is_flop(masters, master):
    pins = masters[master][2]
    return not masters[master][3] and not matches(master, CLOCK_GATE_MASTERS) and bool(CELL_CLOCK_PINS & set(pins))


def clock_sink(masters, components, inst, pin):
    master = components[inst][0]
    if masters[master][3]:
        return pin in MACRO_CLOCK_PINS
    return pin in CELL_CLOCK_PINS


# leaves are the clkbuf_ cells whose output net reaches a clock pin of a flip-flop, clock gate or SRAM.
# The sram clock taps, the late capture buffers and the sram branch buffers are kinds of their own.
def classify(masters, components, nets):
    kind = {}
    for name, (master, _, _, _) in components.items():
        if masters[master][3]:
            kind[name] = "macro"
        elif matches(master, SKIPPED_MASTERS):
            continue
        elif matches(master, CLOCK_GATE_MASTERS):
            kind[name] = "gate"
        elif matches(name, TAP_NAMES):
            kind[name] = "tap"
        elif matches(name, LATE_NAMES):
            kind[name] = "late"
        elif matches(name, BRANCH_NAMES):
            kind[name] = "branch"
        elif matches(name, TREE_NAMES):
            kind[name] = "other"
        elif is_flop(masters, master):
            kind[name] = "flop"
        else:
            kind[name] = "cell"
    links = defaultdict(list)
    tap_pins = defaultdict(list)
    branch_loads = defaultdict(list)
    clocked_by = {}
    clock_nets = set()
    for net, connections in nets.items():
        drivers = []
        sinks = []
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in components:
                raise RuntimeError("net %s connects the unknown component %s" % (net, inst))
            pins = masters[components[inst][0]][2]
            if pin not in pins:
                raise RuntimeError("%s has no pin %s" % (components[inst][0], pin))
            if pins[pin] == "OUTPUT":
                drivers.append(inst)
            elif clock_sink(masters, components, inst, pin):
                sinks.append(inst)
        if any(inst in kind and (matches(inst, TREE_NAMES) or kind[inst] == "gate") for inst, _ in connections):
            clock_nets.add(net)
        for driver in drivers:
            if kind.get(driver) == "branch":
                branch_loads[driver] += [inst for inst, pin in connections
                                         if inst != "PIN" and inst != driver]
        if not sinks:
            continue
        for driver in drivers:
            if kind.get(driver) == "tap":
                tap_pins[driver] += [(inst, pin) for inst, pin in connections
                                     if kind.get(inst) == "macro" and pin in MACRO_CLOCK_PINS]
            elif kind.get(driver) == "late":
                links[driver] += [sink for sink in sinks if kind[sink] == "flop"]
            elif matches(driver, LEAF_NAMES):
                kind[driver] = "leaf"
                links[driver] += [sink for sink in sinks if kind[sink] == "flop"]
            clocked_by.update((sink, driver) for sink in sinks if kind[sink] == "flop")
    return kind, links, tap_pins, branch_loads, clocked_by, clock_nets


def colour(value):
    return int(value[1:], 16)


def text_region(string, size, dbu):
    generator = pya.TextGenerator.default_generator()
    return generator.text(string, dbu, size / generator.dheight())


def place_text(region, x, y, dbu, centred=False):
    if centred:
        box = region.bbox()
        region = region.moved(-box.center().x, -box.center().y)
    return region.moved(int(round(x / dbu)), int(round(y / dbu)))


def thousands(number):
    return "{:,}".format(number)


if "title" not in globals():
    raise RuntimeError("no release given, pass -rd title=\"release 1.4\"")
lef_files = lefs.split()
def_file = globals()["def"]
width_px = int(globals().get("width", "1200"))
draw_links = globals().get("links", "1") != "0"
for path in lef_files + [def_file]:
    if not os.path.isfile(path):
        raise RuntimeError("missing input %s" % path)

masters = read_lefs(lef_files)
design, die, components, ports, nets = read_def(def_file)
missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
if missing:
    raise RuntimeError("no LEF view of %s" % " ".join(missing))

kind, links, tap_pins, branch_loads, clocked_by, clock_nets = classify(masters, components, nets)
boxes = {name: cell_box(masters, *components[name]) for name in kind}
counts = Counter(kind.values())
if not counts["gate"] or not counts["leaf"]:
    raise RuntimeError("%s has %d clock gates and %d leaf buffers, is it a layout after clock tree synthesis?" % (
        def_file, counts["gate"], counts["leaf"]))
if not counts["tap"]:
    raise RuntimeError("no sram_clock_tap* cell in %s" % def_file)
if not counts["branch"]:
    raise RuntimeError("no sram_branch* cell in %s" % def_file)
branch_gates = sorted({load for loads in branch_loads.values() for load in loads if kind[load] == "gate"})

leaf_masters = sorted({components[name][0] for name, value in kind.items() if value == "leaf"}, key=drive)
unstyled = [master for master in leaf_masters if drive(master) not in LEAF_STYLES]
if unstyled:
    raise RuntimeError("no shade for the leaf buffer masters %s" % " ".join(unstyled))
leaf_counts = Counter(components[name][0] for name, value in kind.items() if value == "leaf")
other_counts = Counter(next(pattern for pattern in TREE_NAMES if fnmatch.fnmatchcase(name, pattern))
                       for name, value in kind.items() if value == "other")
flop_drivers = Counter()
for flop, value in kind.items():
    if value != "flop":
        continue
    if matches(flop, SPARE_NAMES):
        flop_drivers["spare"] += 1
    elif flop in clocked_by:
        flop_drivers[kind.get(clocked_by[flop], "cell")] += 1
    else:
        flop_drivers["none"] += 1
flop_text = ", ".join("%s %s" % (thousands(flop_drivers[key]), words) for key, words in FLOP_DRIVERS
                      if flop_drivers[key])
clock_ports = sorted({inst_pin[1] for net in clock_nets for inst_pin in nets[net] if inst_pin[0] == "PIN"})

summary = "%s, %s: %d clock gates, %d leaf buffers (%s), %d other tree buffers (%s), %d flip-flops (%s)" % (
    design, title, counts["gate"], counts["leaf"], ", ".join("%s %d" % (m, leaf_counts[m]) for m in leaf_masters),
    counts["other"], ", ".join("%s %d" % item for item in sorted(other_counts.items())), counts["flop"],
    flop_text)
print(summary)
for tap in sorted(name for name, value in kind.items() if value == "tap" and not tap_pins[name]):
    print("%s drives no SRAM clock pin" % tap)
for branch in sorted(name for name, value in kind.items() if value == "branch"):
    if not any(kind[load] == "gate" for load in branch_loads[branch]):
        print("%s drives no clock gate" % branch)
tapped_pins = sum(len(pins) for pins in tap_pins.values())
print("%d sram_clock_tap* cells marked, %d joined to SRAM clock pins, %d clkbuf_capture_late* cells marked, "
      "%d sram_branch* cells marked, %d joined to their loads, %d capture gates on branches" % (
          counts["tap"], tapped_pins, counts["late"], counts["branch"],
          sum(len(loads) for loads in branch_loads.values()), len(branch_gates)))

# drawing
dbu = 0.001
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("clock_tree")
die_x0, die_y0, die_x1, die_y1 = die
die_width = die_x1 - die_x0
text_size = die_width / 75.0


def um_box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))


def um_edge(x0, y0, x1, y1):
    return pya.Edge(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))


def square(x, y, half):
    return um_box(x - half, y - half, x + half, y + half)


def triangle(x, y, half):
    points = [(x - half, y - half * 0.8), (x + half, y - half * 0.8), (x, y + half)]
    return pya.Polygon([pya.Point(int(round(px / dbu)), int(round(py / dbu))) for px, py in points])


def circle(x, y, half, points=24):
    steps = [2 * math.pi * index / points for index in range(points)]
    return pya.Polygon([pya.Point(int(round((x + half * math.cos(angle)) / dbu)),
                                  int(round((y + half * math.sin(angle)) / dbu))) for angle in steps])


def diamond(x, y, half):
    points = [(x - half, y), (x, y + half), (x + half, y), (x, y - half)]
    return pya.Polygon([pya.Point(int(round(px / dbu)), int(round(py / dbu))) for px, py in points])


def diamond_ring(x, y, half):
    ring = diamond(x, y, half)
    ring.insert_hole(list(diamond(x, y, half * 0.78).each_point_hull()))
    return ring


def star(x, y, half, points=5):
    corners = []
    for index in range(2 * points):
        angle = math.pi / 2 + math.pi * index / points
        reach = half if index % 2 == 0 else half * 0.45
        corners.append(pya.Point(int(round((x + reach * math.cos(angle)) / dbu)),
                                 int(round((y + reach * math.sin(angle)) / dbu))))
    return pya.Polygon(corners)


# the loads of a branch lie in one row along the macros, so straight lines would cover one another. Each
# line bows away from the die centre by a sixth of its length instead.
def bowed(x0, y0, x1, y1, steps=24):
    length = math.hypot(x1 - x0, y1 - y0)
    normal_x, normal_y = (y0 - y1) / length, (x1 - x0) / length
    if normal_y * ((y0 + y1) / 2 - (die_y0 + die_y1) / 2) < 0:
        normal_x, normal_y = -normal_x, -normal_y
    bend = length / 3
    control_x = (x0 + x1) / 2 + normal_x * bend
    control_y = (y0 + y1) / 2 + normal_y * bend
    points = []
    for index in range(steps + 1):
        t = index / steps
        points.append(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * control_x + t ** 2 * x1,
                       (1 - t) ** 2 * y0 + 2 * t * (1 - t) * control_y + t ** 2 * y1))
    return [um_edge(*points[index], *points[index + 1]) for index in range(steps)]


layer_names = ["outline", "cell", "flop", "link", "other", "gate", "macro", "text", "tap", "tap_link", "late",
               "late_link", "branch", "branch_link", "branch_gate"] + leaf_masters
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(layer_names)}

top.shapes(layers["outline"]).insert(um_box(*die))
for name, value in kind.items():
    if value in ("cell", "flop"):
        top.shapes(layers[value]).insert(um_box(*boxes[name]))

if draw_links:
    for leaf, sinks in links.items():
        x0, y0 = centre(boxes[leaf])
        layer = layers["late_link" if kind[leaf] == "late" else "link"]
        for sink in sinks:
            x1, y1 = centre(boxes[sink])
            top.shapes(layer).insert(um_edge(x0, y0, x1, y1))

# each sram clock tap to the macro clock pin it drives
for tap, pins in tap_pins.items():
    x0, y0 = centre(boxes[tap])
    for macro, pin in pins:
        master, x, y, orient = components[macro]
        spot = masters[master][4].get(pin)
        x1, y1 = placed_point(masters, master, x, y, orient, spot) if spot else centre(boxes[macro])
        top.shapes(layers["tap_link"]).insert(um_edge(x0, y0, x1, y1))
        top.shapes(layers["tap_link"]).insert(square(x1, y1, text_size * 0.15))

# each sram branch buffer to its loads
for branch, loads in branch_loads.items():
    x0, y0 = centre(boxes[branch])
    for load in loads:
        for edge in bowed(x0, y0, *centre(boxes[load])):
            top.shapes(layers["branch_link"]).insert(edge)

for name, value in kind.items():
    x, y = centre(boxes[name])
    if value == "gate":
        top.shapes(layers["gate"]).insert(diamond(x, y, GATE_MARKER * text_size))
    elif value == "other":
        top.shapes(layers["other"]).insert(square(x, y, OTHER_MARKER * text_size))
    elif value == "leaf":
        master = components[name][0]
        half = LEAF_STYLES[drive(master)][1] * text_size
        top.shapes(layers[master]).insert(square(x, y, half))
    elif value == "tap":
        top.shapes(layers["tap"]).insert(circle(x, y, TAP_MARKER * text_size))
    elif value == "late":
        top.shapes(layers["late"]).insert(triangle(x, y, LATE_MARKER * text_size))
    elif value == "branch":
        top.shapes(layers["branch"]).insert(star(x, y, BRANCH_MARKER * text_size))
for name in branch_gates:
    top.shapes(layers["branch_gate"]).insert(diamond_ring(*centre(boxes[name]), BRANCH_GATE_MARKER * text_size))

# macros with their names
for name, value in kind.items():
    if value != "macro":
        continue
    box = boxes[name]
    top.shapes(layers["macro"]).insert(um_box(*box))
    label = text_region(name, text_size * 0.8, dbu)
    fit = min(1.0, 0.9 * (box[2] - box[0]) / (label.bbox().width() * dbu))
    label = label.transformed(pya.ICplxTrans(fit))
    top.shapes(layers["text"]).insert(place_text(label, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, dbu, True))

# clock ports on the die edge
for port in clock_ports:
    if port not in ports:
        raise RuntimeError("clock port %s has no place in the DEF" % port)
    x, y = ports[port]
    top.shapes(layers["text"]).insert(square(x, y, text_size * 0.3))
if clock_ports:
    x = sum(ports[port][0] for port in clock_ports) / len(clock_ports)
    y = sum(ports[port][1] for port in clock_ports) / len(clock_ports)
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    edge = min(distances, key=distances.get)
    label = text_region(", ".join(clock_ports), text_size * 0.8, dbu)
    half = label.bbox().width() * dbu / 2 + text_size
    spot = {"west": (die_x0 - half, y), "east": (die_x1 + half, y),
            "south": (x, die_y0 - text_size), "north": (x, die_y1 + text_size)}[edge]
    top.shapes(layers["text"]).insert(place_text(label, spot[0], spot[1], dbu, True))

# title above the die
heading = "%s, %s: clock tree over the placement" % (design, title)
top.shapes(layers["text"]).insert(place_text(text_region(heading, text_size * 1.2, dbu), die_x0,
                                             die_y1 + text_size * 1.4, dbu))

# legend below the die
gate_counts = Counter(components[name][0] for name, value in kind.items() if value == "gate")
left = [("gate", "clock gates %s: %s" % (thousands(counts["gate"]), ", ".join(
    "%s %s" % (master, thousands(number)) for master, number in sorted(gate_counts.items()))))]
left.append((None, "leaf buffers %s, by drive strength:" % thousands(counts["leaf"])))
for master in leaf_masters:
    left.append((master, "%s %s" % (master, thousands(leaf_counts[master]))))
left.append(("branch", "SRAM branch buffers %s, each to its gates and taps" % thousands(counts["branch"])))
left.append(("branch_gate", "capture gates on branches %s" % thousands(len(branch_gates))))
right = [
    ("other", "other tree buffers %s: %s" % (thousands(counts["other"]), ", ".join(
        "%s %s" % (prefix, thousands(number)) for prefix, number in sorted(other_counts.items())))),
    ("flop", "flip-flops %s: %s" % (thousands(counts["flop"]), flop_text)),
    ("cell", "other standard cells %s, fill and decap not drawn" % thousands(counts["cell"])),
    ("macro", "SRAM macros %s" % thousands(counts["macro"])),
    ("tap", "SRAM clock taps %s, each to its SRAM clock pin" % thousands(counts["tap"])),
    ("late", "late capture buffers %s" % thousands(counts["late"])),
]
if draw_links:
    right.append(("link", "leaf buffer to each flip-flop it clocks"))
if draw_links and counts["late"]:
    right.append(("late_link", "late capture buffer to each flip-flop it clocks"))

rows = max(len(left), len(right))
column_width = die_width / 2
line_height = text_size * 1.6
legend_top = die_y0 - text_size * 2.6
for column, entries in enumerate((left, right)):
    for row, (key, words) in enumerate(entries):
        x = die_x0 + column * column_width
        y = legend_top - row * line_height
        middle_x, middle_y = x + text_size * 0.8, y - text_size * 0.5
        if key == "gate":
            top.shapes(layers[key]).insert(diamond(middle_x, middle_y, GATE_MARKER * text_size))
        elif key in leaf_masters:
            top.shapes(layers[key]).insert(square(middle_x, middle_y, LEAF_STYLES[drive(key)][1] * text_size))
        elif key == "other":
            top.shapes(layers[key]).insert(square(middle_x, middle_y, OTHER_MARKER * text_size))
        elif key in ("link", "late_link"):
            top.shapes(layers[key]).insert(um_edge(x, middle_y, x + text_size * 1.6, middle_y))
        elif key == "tap":
            top.shapes(layers["tap_link"]).insert(um_edge(x, middle_y, x + text_size * 1.6, middle_y))
            top.shapes(layers[key]).insert(circle(middle_x, middle_y, TAP_MARKER * text_size))
        elif key == "late":
            top.shapes(layers[key]).insert(triangle(middle_x, middle_y, LATE_MARKER * text_size))
        elif key == "branch":
            top.shapes(layers["branch_link"]).insert(um_edge(x, middle_y, x + text_size * 1.6, middle_y))
            top.shapes(layers[key]).insert(star(middle_x, middle_y, BRANCH_MARKER * text_size))
        elif key == "branch_gate":
            top.shapes(layers["gate"]).insert(diamond(middle_x, middle_y, GATE_MARKER * text_size))
            top.shapes(layers[key]).insert(diamond_ring(middle_x, middle_y, 0.8 * text_size))
        elif key:
            top.shapes(layers[key]).insert(um_box(x, y - text_size, x + text_size * 1.6, y))
        indent = text_size * (2.2 if key else 0)
        top.shapes(layers["text"]).insert(place_text(text_region(words, text_size * 0.8, dbu),
                                                     x + indent, y - text_size * 0.9, dbu))

caption = [
    "Leaf buffers are the clkbuf_* cells whose output net reaches a clock pin: CLK of a flip-flop or clock gate,",
    "A_CLK or B_CLK of an SRAM. Other tree buffers are the other clkbuf_* and the clock_balance* cells. The",
    "sram_clock_tap* buffers clock the SRAMs early, and the clkbuf_capture_late* buffers, set apart from the leaves",
    "and other buffers, clock the registers that capture SRAM reads late. Each sram_branch* buffer drives the",
    "capture gates and SRAM clock taps of one line buffer, its lines curved so that they do not cover one another.",
    "From %s, drawn by scripts/clock_image.py (make picture-clock-tree)." % os.path.basename(def_file),
]
caption_top = legend_top - rows * line_height - text_size * 0.8
for index, line in enumerate(caption):
    top.shapes(layers["text"]).insert(place_text(text_region(line, text_size * 0.75, dbu), die_x0,
                                                 caption_top - index * text_size * 1.3, dbu))

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(name, fill, frame, width=1, hollow=False):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layers[name]
    node.source_cellview = 0
    node.fill_color = colour(fill)
    node.frame_color = colour(frame)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show("cell", CELL_GREY, CELL_GREY)
show("flop", FLOP_COLOUR, FLOP_COLOUR)
show("link", LINK_COLOUR, LINK_COLOUR)
show("outline", "#ffffff", "#404040", hollow=True)
show("macro", "#ffffff", "#000000", width=2, hollow=True)
for master in leaf_masters:
    show(master, LEAF_STYLES[drive(master)][0], "#000000")
show("late_link", LATE_COLOUR, LATE_COLOUR)
show("branch_link", BRANCH_COLOUR, BRANCH_COLOUR, width=3)
show("other", OTHER_COLOUR, "#000000")
show("gate", GATE_COLOUR, "#000000")
show("late", LATE_COLOUR, "#000000")
show("tap_link", TAP_COLOUR, TAP_COLOUR, width=3)
show("tap", TAP_COLOUR, "#000000")
show("branch_gate", BRANCH_COLOUR, "#000000")
show("branch", BRANCH_COLOUR, "#000000")
show("text", "#000000", "#000000")

picture = top.dbbox().enlarged(text_size, text_size)
height_px = int(width_px * picture.height() / picture.width())
view.save_image_with_options(out, width_px, height_px, 0, 2, 0, picture, False)
print("wrote %s, %d x %d px" % (out, width_px, height_px))
