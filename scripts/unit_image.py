# klayout -zz -r scripts/unit_image.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG [-rd width=PIXELS] [-rd table=TXT]
#   [-rd used=TXT, spare cells that a metal-only change wired, one name a line]
import fnmatch
import math
import os
import re
from collections import Counter, defaultdict

import pya

# units in legend order, with their planned region
UNITS = [
    ("u_pix_in", "pixel input", "#d62728", "west"),
    ("u_lb_ref", "reference line buffer", "#1f77b4", "north"),
    ("u_lb_tgt", "target line buffer", "#17becf", "south"),
    ("u_weight_vref", "vertical weights", "#006d2c", "centre"),
    ("u_weight_vtgt", "vertical weights", "#31a354", "centre"),
    ("u_weight_href", "horizontal weights", "#74c476", "centre"),
    ("u_weight_htgt", "horizontal weights", "#a1d99b", "centre"),
    ("g_lane[0].u_lane", "lane 0", "#ff7f0e", "centre"),
    ("g_lane[1].u_lane", "lane 1", "#9467bd", "centre"),
    ("u_winner", "winner buffer", "#e377c2", "north-east"),
    ("u_disp_out", "read-out", "#8c564b", "north-east"),
    ("u_regs", "register file", "#393b79", "south-east"),
    ("u_sched", "scheduler", "#ffd92f", None),
]
CLOCK = ("clock", "clock tree and clock gates", "#000000", None)
SPARE = ("spare", "spare cells (spare_*)", "#ff00ff", None)
USED = ("used", "spare cells in use, each ringed", "#00b050", None)
REST = ("rest", "rest (reset synchronizers)", "#9a9a9a", None)
UNATTRIBUTED = ("unattributed", "unattributed", "#dadada", None)
CLASSES = UNITS + [CLOCK, SPARE, USED, REST, UNATTRIBUTED]
CLASS_ORDER = {entry[0]: index for index, entry in enumerate(CLASSES)}
# markers drawn over the clock tree, in legend order
MARKS = [
    ("tap", "SRAM clock taps (sram_clock_tap*)"),
    ("late", "late capture buffers (clkbuf_capture_late*)"),
    ("branch", "SRAM branch buffers (sram_branch*)"),
    ("branch_gate", "capture gates on branches"),
]

CLOCK_NAMES = ["clkbuf_*", "clock_balance*", "sram_clock_tap*", "sram_branch*"]
TAP_NAMES = ["sram_clock_tap*"]
LATE_NAMES = ["clkbuf_capture_late*"]
BRANCH_NAMES = ["sram_branch*"]
SPARE_NAMES = ["spare_*"]
CLOCK_GATE_MASTERS = ["sg13g2_slgcp_*", "sg13g2_lgcp_*"]
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SKIPPED_MASTERS = ["sg13g2_fill_*", "sg13g2_decap_*"]
LEVELS = 8

PORT_GROUPS = [
    ("pix_in", ["pix_in_*"]),
    ("disp_out", ["disp_out_*"]),
    ("s_axi, scan", ["s_axi_*", "scan_*"]),
    ("clocks, resets", ["clk", "aclk", "rst_n", "aresetn"]),
]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INOUT"
            block = re.search(r"CLASS BLOCK", body) is not None
            masters[name] = (float(size.group(1)), float(size.group(2)), pins, block)
    if not masters:
        raise RuntimeError("no MACRO in %s" % " ".join(paths))
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise RuntimeError("the DEF has no %s section" % name)
    return match.group(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(v) / unit for v in die.groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            raise RuntimeError("component %s is not placed" % match.group(1))
        components[plain(match.group(1))] = (match.group(2), int(place.group(1)) / unit,
                                             int(place.group(2)) / unit, place.group(3))

    ports = {}
    for entry in section(text, "PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        if not place:
            raise RuntimeError("port %s is not placed" % match.group(1))
        ports[match.group(1)] = (int(place.group(1)) / unit, int(place.group(2)) / unit)

    nets = []
    for entry in section(text, "NETS").split(";\n"):
        if not re.search(r"- \S+", entry):
            continue
        head = entry.split(" + ")[0]
        nets.append([(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)])
    return die, components, ports, nets


def cell_box(masters, master, x, y, orient):
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def hierarchical_unit(name):
    for unit in UNITS:
        if name == unit[0] or name.startswith(unit[0] + "."):
            return unit[0]
    return "rest" if "." in name else None


# connectivity graph between cells, without clock pins
def build_graph(components, masters, nets):
    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for connections in nets:
        drivers = []
        sinks = []
        for inst, pin in connections:
            if inst == "PIN":
                continue
            if inst not in components:
                raise RuntimeError("net connects the unknown component %s" % inst)
            pins = masters[components[inst][0]][2]
            if pin not in pins:
                raise RuntimeError("%s has no pin %s" % (components[inst][0], pin))
            if pins[pin] == "OUTPUT":
                drivers.append(inst)
            elif pin not in CLOCK_PINS:
                sinks.append(inst)
        for driver in drivers:
            for sink in sinks:
                if sink != driver:
                    fanout[driver].add(sink)
                    fanin[sink].add(driver)
    return fanout, fanin


# attribution of a cell without a hierarchical name
# the search walks the fan-out level by level, through unnamed cells other than the clock tree, and stops at
# the first level that reaches named cells (registers, clock gates, macros). The most common unit there wins,
# the earlier in CLASSES on a tie. With no named cell within LEVELS levels the fan-in is searched the same way.
def nearest_unit(start, graph, unit_of, barrier):
    seen = {start}
    frontier = [start]
    for _ in range(LEVELS):
        reached = Counter()
        following = []
        for cell in frontier:
            for other in graph.get(cell, ()):
                if other in seen:
                    continue
                seen.add(other)
                if unit_of.get(other):
                    reached[unit_of[other]] += 1
                elif other not in barrier:
                    following.append(other)
        if reached:
            return min(reached, key=lambda unit: (-reached[unit], CLASS_ORDER[unit]))
        frontier = following
    return None


def attribute(components, masters, nets):
    unit_of = {name: hierarchical_unit(name) for name in components}
    clock = {name for name, (master, _, _, _) in components.items()
             if matches(name, CLOCK_NAMES) or matches(master, CLOCK_GATE_MASTERS)}
    fanout, fanin = build_graph(components, masters, nets)
    drawn = {}
    how = Counter()
    for name, (master, _, _, _) in components.items():
        if matches(master, SKIPPED_MASTERS):
            continue
        if name in clock:
            drawn[name] = "clock"
            how["clock"] += 1
            continue
        if name in USED_NAMES:
            drawn[name] = "used"
            how["used"] += 1
            continue
        if matches(name, SPARE_NAMES):
            drawn[name] = "spare"
            how["spare"] += 1
            continue
        if unit_of[name]:
            drawn[name] = unit_of[name]
            how["named"] += 1
            continue
        unit = nearest_unit(name, fanout, unit_of, clock)
        if unit:
            how["fan-out"] += 1
        else:
            unit = nearest_unit(name, fanin, unit_of, clock)
            how["fan-in" if unit else "unattributed"] += 1
        drawn[name] = unit or "unattributed"
    return drawn, unit_of, how


# planned regions, from the specification's floorplan table
# the centre band lies between the macro rows, and the east and west regions are thirds of the die width
def planned_regions(die, macros):
    x0, y0, x1, y1 = die
    width = x1 - x0
    middle = (y0 + y1) / 2
    band_bottom = max((box[3] for box in macros.values() if box[1] < middle), default=y0)
    band_top = min((box[1] for box in macros.values() if box[1] >= middle), default=y1)
    return {
        "west": (x0, band_bottom, x0 + width / 3, band_top),
        "north": (x0, middle, x1, y1),
        "south": (x0, y0, x1, middle),
        "centre": (x0, band_bottom, x1, band_top),
        "north-east": (x0 + 2 * width / 3, middle, x1, y1),
        "south-east": (x0 + 2 * width / 3, y0, x1, middle),
    }


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def placement_table(drawn, unit_of, boxes, regions):
    lines = ["%-18s %6s %6s %6s %6s %13s %13s %-10s %s" % (
        "unit", "cells", "named", "x um", "y um", "x 5-95% um", "y 5-95% um", "planned", "in plan")]
    for key, _, _, region in CLASSES:
        cells = [name for name, unit in drawn.items() if unit == key]
        if not cells:
            lines.append("%-18s %6d" % (key, 0))
            continue
        centres = [((boxes[c][0] + boxes[c][2]) / 2, (boxes[c][1] + boxes[c][3]) / 2) for c in cells]
        xs = [x for x, _ in centres]
        ys = [y for _, y in centres]
        named = sum(1 for c in cells if unit_of[c] == key)
        share = "-"
        if region:
            rx0, ry0, rx1, ry1 = regions[region]
            inside = sum(1 for x, y in centres if rx0 <= x <= rx1 and ry0 <= y <= ry1)
            share = "%.0f%%" % (100.0 * inside / len(cells))
        lines.append("%-18s %6d %6d %6.0f %6.0f %6.0f-%-6.0f %6.0f-%-6.0f %-10s %s" % (
            key, len(cells), named, sum(xs) / len(xs), sum(ys) / len(ys),
            percentile(xs, 0.05), percentile(xs, 0.95), percentile(ys, 0.05), percentile(ys, 0.95),
            region or "-", share))
    lines.append("")
    for name, (x0, y0, x1, y1) in regions.items():
        lines.append("region %-10s x %.0f-%.0f um, y %.0f-%.0f um" % (name, x0, x1, y0, y1))
    return lines


def colour(value):
    return int(value[1:], 16)


def text_region(string, size, dbu):
    generator = pya.TextGenerator.default_generator()
    return generator.text(string, dbu, size / generator.dheight())


def place_text(region, x, y, dbu, rotation=0, centred=False):
    box = region.bbox()
    if centred:
        region = region.moved(-box.center().x, -box.center().y)
    transform = pya.ICplxTrans(1.0, rotation, False, int(round(x / dbu)), int(round(y / dbu)))
    return region.transformed(transform)


USED_NAMES = set()
if "used" in globals():
    with open(globals()["used"]) as handle:
        USED_NAMES = {line.strip() for line in handle if line.strip()}
    if not USED_NAMES:
        raise RuntimeError("no cell named in %s" % globals()["used"])

lef_files = lefs.split()
def_file = globals()["def"]
width_px = int(globals().get("width", "1200"))
for path in lef_files + [def_file]:
    if not os.path.isfile(path):
        raise RuntimeError("missing input %s" % path)

masters = read_lefs(lef_files)
die, components, ports, nets = read_def(def_file)
missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
if missing:
    raise RuntimeError("no LEF view of %s" % " ".join(missing))

drawn, unit_of, how = attribute(components, masters, nets)
boxes = {name: cell_box(masters, *components[name]) for name in components}
macros = {name: boxes[name] for name, (master, _, _, _) in components.items() if masters[master][3]}

placement = placement_table(drawn, unit_of, boxes, planned_regions(die, macros))
summary = "%d cells drawn: %d named, %d by fan-out, %d by fan-in, %d clock tree, %d spare, %d spare in use, %d unattributed" % (
    len(drawn), how["named"], how["fan-out"], how["fan-in"], how["clock"], how["spare"], how["used"], how["unattributed"])
taps = sorted(name for name in drawn if matches(name, TAP_NAMES))
late = sorted(name for name in drawn if matches(name, LATE_NAMES))
branches = sorted(name for name in drawn if matches(name, BRANCH_NAMES))
if not taps:
    raise RuntimeError("no sram_clock_tap* cell in %s" % def_file)
if not branches:
    raise RuntimeError("no sram_branch* cell in %s" % def_file)

# loads on each branch output net
branch_loads = defaultdict(list)
for connections in nets:
    for driver, pin in connections:
        if driver in branches and masters[components[driver][0]][2][pin] == "OUTPUT":
            branch_loads[driver] += [inst for inst, _ in connections if inst not in ("PIN", driver)]
branch_gates = sorted({load for loads in branch_loads.values() for load in loads
                       if matches(components[load][0], CLOCK_GATE_MASTERS)})

print(summary)
print("\n".join(placement))
for name in branches:
    if not any(load in branch_gates for load in branch_loads[name]):
        print("%s drives no clock gate" % name)
print("%d sram_clock_tap* cells ringed, %d clkbuf_capture_late* cells marked, %d sram_branch* cells marked, "
      "%d joined to their loads, %d capture gates on branches" % (
          len(taps), len(late), len(branches), sum(len(loads) for loads in branch_loads.values()), len(branch_gates)))
if "table" in globals():
    with open(globals()["table"], "w") as handle:
        handle.write("generated by scripts/unit_image.py from %s\n%s\n%s\n" % (def_file, summary, "\n".join(placement)))

# drawing
dbu = 0.001
layout = pya.Layout()
layout.dbu = dbu
top = layout.create_cell("units")
die_x0, die_y0, die_x1, die_y1 = die
die_width = die_x1 - die_x0
text_size = die_width / 75.0


def um_box(x0, y0, x1, y1):
    return pya.Box(int(round(x0 / dbu)), int(round(y0 / dbu)), int(round(x1 / dbu)), int(round(y1 / dbu)))


def circle_ring(x, y, outer, inner, points=32):
    steps = [2 * math.pi * index / points for index in range(points)]
    polygon = pya.Polygon([pya.Point(int(round((x + outer * math.cos(angle)) / dbu)),
                                     int(round((y + outer * math.sin(angle)) / dbu))) for angle in steps])
    polygon.insert_hole([pya.Point(int(round((x + inner * math.cos(angle)) / dbu)),
                                   int(round((y + inner * math.sin(angle)) / dbu))) for angle in steps])
    return polygon


def triangle(x, y, half):
    points = [(x - half, y - half * 0.8), (x + half, y - half * 0.8), (x, y + half)]
    return pya.Polygon([pya.Point(int(round(px / dbu)), int(round(py / dbu))) for px, py in points])


def diamond(x, y, half):
    points = [(x - half, y), (x, y + half), (x + half, y), (x, y - half)]
    return pya.Polygon([pya.Point(int(round(px / dbu)), int(round(py / dbu))) for px, py in points])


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
def bowed(x0, y0, x1, y1, width, steps=24):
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
        points.append(pya.Point(int(round(((1 - t) ** 2 * x0 + 2 * t * (1 - t) * control_x + t ** 2 * x1) / dbu)),
                                int(round(((1 - t) ** 2 * y0 + 2 * t * (1 - t) * control_y + t ** 2 * y1) / dbu))))
    return pya.Path(points, int(round(width / dbu)))


layers = {}
for index, entry in enumerate(CLASSES):
    layers[entry[0]] = layout.layer(index + 1, 0)
marks = {key: layout.layer(110 + index, 0) for index, (key, _) in enumerate(MARKS)}
branch_layer = layout.layer(109, 0)
outline_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
text_layer = layout.layer(102, 0)

top.shapes(outline_layer).insert(um_box(*die))
for name, unit in drawn.items():
    if name not in macros:
        top.shapes(layers[unit]).insert(um_box(*boxes[name]))
missing_used = sorted(USED_NAMES - set(drawn))
if missing_used:
    raise RuntimeError("used spare cells not in the layout: %s" % " ".join(missing_used))

# a ring around each spare cell in use, since the cells themselves are a few micrometres wide
ring = text_size * 0.9
for name in sorted(USED_NAMES):
    x0, y0, x1, y1 = boxes[name]
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    outer = pya.Region(um_box(x - ring, y - ring, x + ring, y + ring))
    inner = pya.Region(um_box(x - ring * 0.6, y - ring * 0.6, x + ring * 0.6, y + ring * 0.6))
    top.shapes(layers["used"]).insert(outer - inner)

# sram clock taps ringed, late capture buffers under a triangle
tap_ring = text_size * 0.6
for name in taps:
    x, y = centre(boxes[name])
    top.shapes(marks["tap"]).insert(circle_ring(x, y, tap_ring, tap_ring * 0.55))
for name in late:
    x, y = centre(boxes[name])
    top.shapes(marks["late"]).insert(triangle(x, y, text_size * 0.45))

# each sram branch buffer to its loads, under a star, and the clock gates among the loads under a diamond
lines = pya.Region()
for name in branches:
    x, y = centre(boxes[name])
    for load in branch_loads[name]:
        lines.insert(bowed(x, y, *centre(boxes[load]), text_size * 0.12))
    top.shapes(marks["branch"]).insert(star(x, y, text_size * 0.8))
top.shapes(branch_layer).insert(lines.merged())
for name in branch_gates:
    top.shapes(marks["branch_gate"]).insert(diamond(*centre(boxes[name]), text_size * 0.6))

# macros with their names
for name, box in macros.items():
    top.shapes(macro_layer).insert(um_box(*box))
    master = components[name][0].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "")
    for line, (words, size) in enumerate([(name, text_size), (master, text_size * 0.8)]):
        label = text_region(words, size, dbu)
        fit = min(1.0, 0.9 * (box[2] - box[0]) / (label.bbox().width() * dbu))
        label = label.transformed(pya.ICplxTrans(fit))
        y = (box[1] + box[3]) / 2 + (0.7 - 1.9 * line) * text_size
        top.shapes(text_layer).insert(place_text(label, (box[0] + box[2]) / 2, y, dbu, centred=True))

# ports on the die edge, labelled by group outside it
marker = text_size * 0.35
groups = defaultdict(list)
for port, (x, y) in ports.items():
    top.shapes(text_layer).insert(um_box(x - marker, y - marker, x + marker, y + marker))
    group = next((label for label, patterns in PORT_GROUPS if matches(port, patterns)), port)
    groups[group].append((x, y))
for group, points in groups.items():
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
    edge = min(distances, key=distances.get)
    gap = text_size * 1.2
    label = text_region(group, text_size, dbu)
    if edge == "west":
        shape = place_text(label, die_x0 - gap, y, dbu, 90, True)
    elif edge == "east":
        shape = place_text(label, die_x1 + gap, y, dbu, 270, True)
    elif edge == "south":
        shape = place_text(label, x, die_y0 - gap, dbu, 0, True)
    else:
        shape = place_text(label, x, die_y1 + gap, dbu, 0, True)
    top.shapes(text_layer).insert(shape)

# title above the die
title = "cutbank_asw, %s, cells by unit" % os.path.basename(def_file)
top.shapes(text_layer).insert(place_text(text_region(title, text_size * 1.2, dbu), die_x0,
                                         die_y1 + text_size * 2.6, dbu))

# legend below the die
counts = Counter(drawn.values())
named_counts = Counter(unit_of[name] for name, unit in drawn.items() if unit_of[name] == unit)
columns = 2
unit_keys = [unit[0] for unit in UNITS]
column_width = die_width / columns
line_height = text_size * 1.7
legend_top = die_y0 - text_size * 3.4
rows = (len(CLASSES) + len(MARKS) + columns - 1) // columns
for index, (key, label, _, _) in enumerate(CLASSES):
    column, row = divmod(index, rows)
    x = die_x0 + column * column_width
    y = legend_top - row * line_height
    top.shapes(layers[key]).insert(um_box(x, y - text_size, x + text_size * 1.6, y))
    top.shapes(outline_layer).insert(um_box(x, y - text_size, x + text_size * 1.6, y))
    if key in unit_keys:
        words = "%s (%s) %s cells, %s named" % (label, key, "{:,}".format(counts[key]), "{:,}".format(named_counts[key]))
    else:
        words = "%s %s cells" % (label, "{:,}".format(counts[key]))
    top.shapes(text_layer).insert(place_text(text_region(words, text_size * 0.8, dbu),
                                             x + text_size * 2.2, y - text_size * 0.9, dbu))
for index, (key, label) in enumerate(MARKS, len(CLASSES)):
    column, row = divmod(index, rows)
    x = die_x0 + column * column_width
    y = legend_top - row * line_height
    middle_x, middle_y = x + text_size * 0.8, y - text_size * 0.5
    if key == "tap":
        top.shapes(marks[key]).insert(circle_ring(middle_x, middle_y, tap_ring, tap_ring * 0.55))
        number = len(taps)
    elif key == "late":
        top.shapes(marks[key]).insert(triangle(middle_x, middle_y, text_size * 0.45))
        number = len(late)
    elif key == "branch":
        top.shapes(marks[key]).insert(star(middle_x, middle_y, text_size * 0.8))
        number = len(branches)
    else:
        top.shapes(marks[key]).insert(diamond(middle_x, middle_y, text_size * 0.6))
        number = len(branch_gates)
    words = "%s %s cells" % (label, "{:,}".format(number))
    top.shapes(text_layer).insert(place_text(text_region(words, text_size * 0.8, dbu),
                                             x + text_size * 2.2, y - text_size * 0.9, dbu))

caption = [
    "A cell without a hierarchical name takes the most common unit among the named cells (registers, clock",
    "gates, macros) first reached in its fan-out within %d levels, else in its fan-in within %d levels." % (
        LEVELS, LEVELS),
    "Clock pins are not followed. Clock tree: clkbuf*, clock_balance*, sram_clock_tap*, sram_branch* and the clock",
    "gates. Rings mark the buffers that clock the SRAMs early (sram_clock_tap*), triangles those that clock the",
    "registers capturing SRAM reads late (clkbuf_capture_late*). Stars mark the SRAM branch buffers (sram_branch*),",
    "with a curve to each load and a diamond on each capture gate they drive.",
    "Fill and decap cells are not drawn. Of %s cells, %s are named, %s go by fan-out and %s by fan-in, %s are" % tuple(
        "{:,}".format(n) for n in (len(drawn), how["named"], how["fan-out"], how["fan-in"], how["clock"])),
    "clock tree, %s are spare cells, %s are spare cells in use and %s are unattributed. Drawn by scripts/unit_image.py" % tuple(
        "{:,}".format(n) for n in (how["spare"], how["used"], how["unattributed"])),
    "(make picture-units).",
]
caption_top = legend_top - rows * line_height - text_size * 0.6
for index, line in enumerate(caption):
    top.shapes(text_layer).insert(place_text(text_region(line, text_size * 0.75, dbu), die_x0,
                                             caption_top - index * text_size * 1.3, dbu))

view = pya.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(layer_index, fill, frame, width=1, hollow=False):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.source_cellview = 0
    node.fill_color = colour(fill)
    node.frame_color = colour(frame)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(layers["unattributed"], UNATTRIBUTED[2], "#b0b0b0")
show(layers["rest"], REST[2], REST[2])
for key, _, fill, _ in UNITS + [CLOCK]:
    show(layers[key], fill, fill)
show(layers["spare"], SPARE[2], SPARE[2], width=3)
show(layers["used"], USED[2], USED[2], width=3)
# capture gates under the late capture buffers' triangles, which sit beside them
show(branch_layer, "#000000", "#000000")
for key in ["branch_gate", "tap", "late", "branch"]:
    show(marks[key], "#ffffff", "#000000", width=2)
show(outline_layer, "#ffffff", "#404040", hollow=True)
show(macro_layer, "#ffffff", "#000000", width=2, hollow=True)
show(text_layer, "#000000", "#000000")

picture = top.dbbox().enlarged(text_size, text_size)
height_px = int(width_px * picture.height() / picture.width())
view.save_image_with_options(out, width_px, height_px, 0, 2, 0, picture, False)
print("wrote %s, %d x %d px" % (out, width_px, height_px))
