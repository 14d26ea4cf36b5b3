# klayout -zz -r scripts/layout_image.py -rd def=DEF -rd lefs="A.lef B.lef" -rd out=PNG [-rd width=PIXELS]
import fnmatch
import math
import re

import pya

TAP_NAMES = ["sram_clock_tap*"]
BRANCH_NAMES = ["sram_branch*"]
CLOCK_GATE_MASTERS = ["sg13g2_slgcp_*", "sg13g2_lgcp_*"]
MACRO_CLOCK_PINS = {"A_CLK", "B_CLK"}
TAP_COLOUR = "#ffff00"
BRANCH_COLOUR = "#00ffff"

# marker and label sizes, in pixels of the picture
RING_OUTER = 8
RING_INNER = 4
STAR_OUTER = 10
DIAMOND_HALF = 7
LABEL_HEIGHT = 10


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rects = [[float(v) for v in rect] for rect in
                         re.findall(r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", pin_body)]
                spot = None
                if rects:
                    spot = ((min(r[0] for r in rects) + max(r[2] for r in rects)) / 2,
                            (min(r[1] for r in rects) + max(r[3] for r in rects)) / 2)
                pins[pin] = (direction.group(1) if direction else "INOUT", spot)
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


# components and net connections only, line by line past the routing
def read_def(path):
    unit = None
    components = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+).*?\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / unit, int(y) / unit, orient)
            else:
                if words[0] == "-":
                    net = []
                    nets.append(net)
                    line = line.split(words[1], 1)[1]
                elif words[0] in ("+", "NEW"):
                    net = None
                if net is not None:
                    head = line.split(" + ")[0]
                    net += [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
                    if " + " in line or line.rstrip().endswith(";"):
                        net = None
    if unit is None or not components:
        raise RuntimeError("the DEF %s has no UNITS line or no components" % path)
    return components, nets


# a point of a master in die coordinates, for the DEF orientations
def placed_point(master_size, place, point):
    width, height = master_size
    x, y, orient = place
    px, py = point
    moved = {
        "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
        "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
    }[orient]
    return x + moved[0], y + moved[1]


def star(x, y, outer, points=5):
    corners = []
    for index in range(2 * points):
        angle = math.pi / 2 + math.pi * index / points
        reach = outer if index % 2 == 0 else outer * 0.45
        corners.append(pya.DPoint(x + reach * math.cos(angle), y + reach * math.sin(angle)))
    return pya.DPolygon(corners)


def diamond(x, y, half):
    return pya.DPolygon([pya.DPoint(x - half, y), pya.DPoint(x, y + half), pya.DPoint(x + half, y),
                         pya.DPoint(x, y - half)])


def ring(x, y, outer, inner, points=32):
    circle = [(math.cos(2 * math.pi * i / points), math.sin(2 * math.pi * i / points)) for i in range(points)]
    hull = [pya.DPoint(x + outer * c, y + outer * s) for c, s in circle]
    hole = [pya.DPoint(x + inner * c, y + inner * s) for c, s in circle]
    polygon = pya.DPolygon(hull)
    polygon.insert_hole(hole)
    return polygon


lef_files = lefs.split()
def_file = globals()["def"]
width_px = int(globals().get("width", "900"))

# sram clock taps and the clock pins they drive
masters = read_lefs(lef_files)
components, nets = read_def(def_file)
taps = sorted(name for name in components if any(fnmatch.fnmatchcase(name, p) for p in TAP_NAMES))
if not taps:
    raise RuntimeError("no sram_clock_tap* cell in %s" % def_file)

branches = sorted(name for name in components if any(fnmatch.fnmatchcase(name, p) for p in BRANCH_NAMES))
if not branches:
    raise RuntimeError("no sram_branch* cell in %s" % def_file)

tap_pins = {tap: [] for tap in taps}
branch_loads = {branch: [] for branch in branches}
for connections in nets:
    drivers = [inst for inst, pin in connections
               if (inst in tap_pins or inst in branch_loads) and masters[components[inst][0]][2][pin][0] == "OUTPUT"]
    for driver in drivers:
        if driver in tap_pins:
            tap_pins[driver] += [(inst, pin) for inst, pin in connections
                                 if pin in MACRO_CLOCK_PINS and inst in components]
        elif driver in branch_loads:
            branch_loads[driver] += [inst for inst, _ in connections if inst not in ("PIN", driver)]
branch_gates = sorted({load for loads in branch_loads.values() for load in loads
                       if any(fnmatch.fnmatchcase(components[load][0], p) for p in CLOCK_GATE_MASTERS)})

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layout = view.cellview(0).layout()
top = layout.top_cell()
box = top.dbbox()
um_per_px = box.width() / width_px
ring_layer = layout.layer(pya.LayerInfo(10000, 0))
line_layer = layout.layer(pya.LayerInfo(10001, 0))
label_layer = layout.layer(pya.LayerInfo(10002, 0))
text_layer = layout.layer(pya.LayerInfo(10003, 0))
branch_line_layer = layout.layer(pya.LayerInfo(10004, 0))
branch_layer = layout.layer(pya.LayerInfo(10005, 0))

generator = pya.TextGenerator.default_generator()
label_size = LABEL_HEIGHT * um_per_px
taken = []


def cell_centre(name):
    master, x0, y0, orient = components[name]
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x0 + width / 2, y0 + height / 2


# label beside a marker, moved further out while it covers another label
def label(word, x, y, side, clearance):
    text = generator.text(word, layout.dbu, label_size / generator.dheight())
    text_box = text.bbox().to_dtype(layout.dbu)
    margin = 1.5 * um_per_px
    step = (text_box.height() + 3 * margin) * side
    centre_y = y + (clearance + text_box.height() / 2 + 2 * margin) * side
    while True:
        frame = pya.DBox(x - text_box.width() / 2 - margin, centre_y - text_box.height() / 2 - margin,
                         x + text_box.width() / 2 + margin, centre_y + text_box.height() / 2 + margin)
        if not any(frame.overlaps(other) for other in taken):
            break
        centre_y += step
    taken.append(frame)
    top.shapes(label_layer).insert(frame)
    shift = pya.DVector(x - text_box.center().x, centre_y - text_box.center().y)
    top.shapes(text_layer).insert(text.transformed(pya.DCplxTrans(shift).to_itrans(layout.dbu)))


joined = 0
for tap in taps:
    x, y = cell_centre(tap)

    side = -1
    for inst, pin in tap_pins[tap]:
        macro_master = components[inst][0]
        spot = masters[macro_master][2][pin][1]
        if spot is None:
            continue
        px, py = placed_point(masters[macro_master][:2], components[inst][1:], spot)
        top.shapes(line_layer).insert(pya.DPath([pya.DPoint(x, y), pya.DPoint(px, py)], 1.5 * um_per_px))
        top.shapes(ring_layer).insert(pya.DBox(px - 2 * um_per_px, py - 2 * um_per_px,
                                               px + 2 * um_per_px, py + 2 * um_per_px))
        side = 1 if py < y else -1
        joined += 1
    if not tap_pins[tap]:
        print("%s drives no SRAM clock pin" % tap)
    top.shapes(ring_layer).insert(ring(x, y, RING_OUTER * um_per_px, RING_INNER * um_per_px))
    label("tap", x, y, side, RING_OUTER * um_per_px)

# the loads of a branch lie in one row along the macros, so straight lines would cover one another. Each
# line bows away from the die centre by a sixth of its length instead.
branch_lines = pya.Region()
branch_joined = 0
for branch in branches:
    x0, y0 = cell_centre(branch)
    for load in branch_loads[branch]:
        x1, y1 = cell_centre(load)
        length = math.hypot(x1 - x0, y1 - y0)
        normal_x, normal_y = (y0 - y1) / length, (x1 - x0) / length
        if normal_y * ((y0 + y1) / 2 - box.center().y) < 0:
            normal_x, normal_y = -normal_x, -normal_y
        control_x = (x0 + x1) / 2 + normal_x * length / 3
        control_y = (y0 + y1) / 2 + normal_y * length / 3
        curve = [pya.DPoint((1 - t) ** 2 * x0 + 2 * t * (1 - t) * control_x + t ** 2 * x1,
                            (1 - t) ** 2 * y0 + 2 * t * (1 - t) * control_y + t ** 2 * y1)
                 for t in [index / 24 for index in range(25)]]
        branch_lines.insert(pya.DPath(curve, 4 * um_per_px).to_itype(layout.dbu))
        branch_joined += 1
    if not any(load in branch_gates for load in branch_loads[branch]):
        print("%s drives no clock gate" % branch)
    top.shapes(branch_layer).insert(star(x0, y0, STAR_OUTER * um_per_px))
    label("branch", x0, y0, 1 if y0 < box.center().y else -1, STAR_OUTER * um_per_px)
top.shapes(branch_line_layer).insert(branch_lines.merged())
for gate in branch_gates:
    x, y = cell_centre(gate)
    top.shapes(branch_layer).insert(diamond(x, y, DIAMOND_HALF * um_per_px))
    label("gate", x, y, 1 if y < box.center().y else -1, DIAMOND_HALF * um_per_px)

print("%d sram_clock_tap* cells marked, %d joined to SRAM clock pins, %d sram_branch* cells marked, "
      "%d joined to their loads, %d capture gates on branches" % (
          len(taps), joined, len(branches), branch_joined, len(branch_gates)))


def show(layer_index, fill, frame, width=1, hollow=False):
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer_index
    node.source_cellview = 0
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(branch_line_layer, BRANCH_COLOUR, "#000000")
show(line_layer, TAP_COLOUR, "#000000")
show(ring_layer, TAP_COLOUR, "#000000")
show(branch_layer, BRANCH_COLOUR, "#000000")
show(label_layer, "#ffffff", "#000000")
show(text_layer, "#000000", "#000000")

height_px = int(width_px * box.height() / box.width())
view.zoom_box(box)
view.save_image(out, width_px, height_px)
