#!/usr/bin/env python3
import argparse
import re
import sys

SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
FREE_LAYER = "TopMetal2"
FREE_VIA = "TopVia2"

failures = []
passes = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    passes.append(message)
    print("pass " + message)


def dbu(value, scale):
    return int(round(float(value) * scale))


# layout

def def_statements(lines, section):
    inside = False
    tokens = []
    for line in lines:
        if not inside:
            if re.match(r"\s*%s\s+\d+\s*;" % section, line):
                inside = True
            continue
        if re.match(r"\s*END\s+%s\b" % section, line):
            return
        for token in line.split():
            if token == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise ValueError("DEF section %s is missing or unterminated" % section)


# DEF orientations without rotation; a rotated pin is refused rather than guessed
ORIENT = {"N": (1, 1), "S": (-1, -1), "FN": (-1, 1), "FS": (1, -1)}


def def_pin(tokens):
    """Name, fields and absolute {(layer, rect)} of one PINS statement."""
    fields = {}
    shapes = set()
    ports = []
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise ValueError("pin %s: cannot read '%s'" % (tokens[1], tokens[at]))
        key = tokens[at + 1]
        if key == "PORT":
            ports.append({"rects": [], "origin": None})
            at += 2
        elif key == "LAYER":
            if not ports:
                ports.append({"rects": [], "origin": None})
            rest = tokens[at + 3:]
            while rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                rest = rest[2:]
            coords = [value for value in rest[:8] if value not in "()"]
            if rest[0] != "(" or len(coords) != 4:
                raise ValueError("pin %s: cannot read the shape on %s" % (tokens[1], tokens[at + 2]))
            ports[-1]["rects"].append((tokens[at + 2], [int(value) for value in coords]))
            at = len(tokens) - len(rest) + 8
        elif key in ("FIXED", "PLACED", "COVER"):
            if tokens[at + 2] != "(" or tokens[at + 5] != ")":
                raise ValueError("pin %s: cannot read its location" % tokens[1])
            if not ports:
                ports.append({"rects": [], "origin": None})
            ports[-1]["origin"] = (int(tokens[at + 3]), int(tokens[at + 4]), tokens[at + 6])
            at += 7
        elif key in ("POLYGON", "VIA", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "ANTENNAPINGATEAREA"):
            raise ValueError("pin %s: %s is not read by this check" % (tokens[1], key))
        elif key == "SPECIAL":
            fields[key] = True
            at += 2
        else:
            fields[key] = tokens[at + 2]
            at += 3
    for port in ports:
        if port["rects"] and port["origin"] is None:
            raise ValueError("pin %s: a port has shapes but no location" % tokens[1])
        if not port["rects"]:
            continue
        x0, y0, orient = port["origin"]
        if orient not in ORIENT:
            raise ValueError("pin %s: orientation %s is not read by this check" % (tokens[1], orient))
        sx, sy = ORIENT[orient]
        for layer, (ax, ay, bx, by) in port["rects"]:
            xs = sorted((x0 + sx * ax, x0 + sx * bx))
            ys = sorted((y0 + sy * ay, y0 + sy * by))
            shapes.add((layer, (xs[0], ys[0], xs[1], ys[1])))
    return tokens[1], fields, shapes


class Layout:
    def __init__(self, path):
        with open(path) as handle:
            lines = handle.readlines()
        self.scale = None
        self.die = None
        for line in lines[:400]:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                self.scale = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if match:
                self.die = tuple(int(value) for value in match.groups())
        if self.scale is None or self.die is None:
            raise ValueError("%s has no UNITS or no rectangular DIEAREA" % path)
        self.pins = {}
        for tokens in def_statements(lines, "PINS"):
            name, fields, shapes = def_pin(tokens)
            self.pins[name] = {"direction": fields.get("DIRECTION"), "use": fields.get("USE", "SIGNAL"),
                               "shapes": shapes}
        self.free_layer_uses = self.find_free_layer(lines)

    @staticmethod
    def find_free_layer(lines):
        """Lines of the VIAS, SPECIALNETS and NETS sections that put metal or a cut on the free layer."""
        vias = set()
        via = None
        found = []
        section = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "SPECIALNETS", "NETS", "PINS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                if FREE_LAYER in words or FREE_VIA in words or any(FREE_LAYER in word for word in words):
                    vias.add(via)
            elif section in ("SPECIALNETS", "NETS", "PINS"):
                if FREE_LAYER in words or FREE_VIA in words or vias.intersection(words):
                    found.append("line %d: %s" % (number, line.strip()[:80]))
        return found


# abstract

class Abstract:
    def __init__(self, path, scale):
        self.macro = None
        self.size = None
        self.origin = (0, 0)
        self.block = False
        self.pins = {}
        self.obstructions = []
        pin = obstruction = None
        layer = None
        with open(path) as handle:
            lines = handle.readlines()
        for number, line in enumerate(lines, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if self.macro:
                    raise ValueError("%s holds more than one macro" % path)
                self.macro = words[1]
            elif self.macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                self.block = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                self.size = (dbu(words[1], scale), dbu(words[3], scale))
            elif words[0] == "ORIGIN":
                self.origin = (dbu(words[1], scale), dbu(words[2], scale))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": set(), "antenna": []}
                self.pins[words[1]] = pin
                name = words[1]
            elif words[0] == "OBS":
                obstruction = True
            elif words[0] == "END":
                if pin is not None and words[1:2] == [name]:
                    pin = None
                elif obstruction and len(words) == 1:
                    obstruction = None
                layer = None if len(words) == 1 else layer
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                values = words[1:]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if words[0] == "POLYGON" or len(values) != 4 or layer is None:
                    raise ValueError("%s line %d: cannot read '%s'" % (path, number, line.strip()))
                rect = tuple(dbu(value, scale) for value in values)
                if pin is not None:
                    pin["shapes"].add((layer, rect))
                elif obstruction:
                    self.obstructions.append((layer, rect))
                else:
                    raise ValueError("%s line %d: a shape outside a pin or obstruction" % (path, number))
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                pin["antenna"].append((words[0], words[2] if words[2:3] == ["LAYER"] else None))
        if self.macro is None or self.size is None:
            raise ValueError("%s has no macro with a SIZE" % path)


def edge(shapes, width, height):
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 == 0:
            edges.add("west")
        if x1 == width:
            edges.add("east")
        if y0 == 0:
            edges.add("south")
        if y1 == height:
            edges.add("north")
    return " ".join(sorted(edges)) or "none"


def covers(rects, width, height):
    """True where the rectangles together cover the whole outline."""
    xs = sorted({0, width} | {min(max(x, 0), width) for rect in rects for x in (rect[0], rect[2])})
    ys = sorted({0, height} | {min(max(y, 0), height) for rect in rects for y in (rect[1], rect[3])})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(r[0] <= left and r[2] >= right and r[1] <= bottom and r[3] >= top for r in rects):
                return False
    return True


def compare(abstract, layout, scale):
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    um = lambda value: "%.3f" % (value / scale)

    # outline
    if not abstract.block:
        fail("macro %s is not CLASS BLOCK" % abstract.macro)
    if abstract.size == (width, height) and (x0, y0) == (0, 0) and abstract.origin == (0, 0):
        passed("outline %s x %s um, origin at 0 0" % (um(width), um(height)))
    else:
        fail("outline %s x %s um, layout %s x %s um from %s %s" % (
            um(abstract.size[0]), um(abstract.size[1]), um(width), um(height), um(x0), um(y0)))

    # pin names
    missing = sorted(set(layout.pins) - set(abstract.pins))
    extra = sorted(set(abstract.pins) - set(layout.pins))
    if missing:
        fail("ports missing from the abstract: %s" % " ".join(missing))
    if extra:
        fail("pins of the abstract that the layout does not have: %s" % " ".join(extra))
    if not missing and not extra:
        passed("%d pins, every port of the layout and no other" % len(abstract.pins))

    # signal pins
    signal = sorted(name for name in set(abstract.pins) & set(layout.pins) if name not in SUPPLY_PINS)
    good = 0
    edges = {}
    for name in signal:
        pin, port = abstract.pins[name], layout.pins[name]
        ok = True
        if pin["direction"] != port["direction"]:
            fail("pin %s direction %s, layout %s" % (name, pin["direction"], port["direction"]))
            ok = False
        pin_edge, port_edge = edge(pin["shapes"], width, height), edge(port["shapes"], width, height)
        edges[pin_edge] = edges.get(pin_edge, 0) + 1
        if pin_edge != port_edge or port_edge == "none":
            fail("pin %s on edge %s, layout %s" % (name, pin_edge, port_edge))
            ok = False
        if pin["shapes"] != port["shapes"]:
            shown = lambda shapes: ", ".join("%s %s" % (layer, " ".join(um(v) for v in rect))
                                             for layer, rect in sorted(shapes)) or "none"
            fail("pin %s shapes %s, layout %s" % (name, shown(pin["shapes"]), shown(port["shapes"])))
            ok = False
        good += ok
    if good == len(signal):
        layers = sorted({layer for name in signal for layer, _ in abstract.pins[name]["shapes"]})
        passed("%d signal pins with the layout's direction, edge (%s), layers (%s) and positions" % (
            len(signal), ", ".join("%s %d" % item for item in sorted(edges.items())), " ".join(layers)))

    # supply pins
    for name, use in SUPPLY_PINS.items():
        if name not in abstract.pins or name not in layout.pins:
            continue
        pin = abstract.pins[name]
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if pin["use"] != use or layers != [SUPPLY_LAYER] or pin["shapes"] != layout.pins[name]["shapes"]:
            fail("supply pin %s: USE %s on %s, %d shapes where the layout has %d" % (
                name, pin["use"], " ".join(layers) or "no layer", len(pin["shapes"]),
                len(layout.pins[name]["shapes"])))
        else:
            passed("supply pin %s: USE %s, %d straps on %s as in the layout" % (
                name, use, len(pin["shapes"]), SUPPLY_LAYER))

    # obstructions
    for layer in BLOCKED_LAYERS:
        rects = [rect for shape_layer, rect in abstract.obstructions if shape_layer == layer]
        if covers(rects, width, height):
            passed("obstruction on %s covers the outline" % layer)
        else:
            fail("obstruction on %s does not cover the outline (%d shapes)" % (layer, len(rects)))

    # free layer
    shapes = [name for name, pin in abstract.pins.items() for layer, _ in pin["shapes"] if layer == FREE_LAYER]
    shapes += ["obstruction" for layer, _ in abstract.obstructions if layer == FREE_LAYER]
    if shapes:
        fail("%s holds %d shapes in the abstract: %s" % (FREE_LAYER, len(shapes), " ".join(sorted(set(shapes)))))
    else:
        passed("%s holds no shape in the abstract" % FREE_LAYER)
    if layout.free_layer_uses:
        fail("%s is used in the layout, %s" % (FREE_LAYER, layout.free_layer_uses[0]))
    else:
        passed("%s and %s are unused in the layout" % (FREE_LAYER, FREE_VIA))

    # antenna areas
    missing = []
    for name in signal:
        pin = abstract.pins[name]
        needed = ["ANTENNAGATEAREA", "ANTENNADIFFAREA"] if pin["direction"] == "INPUT" else ["ANTENNADIFFAREA"]
        whole = {kind for kind, layer in pin["antenna"] if layer is None}
        if not set(needed) <= whole:
            missing.append(name)
    if missing:
        fail("pins without their total antenna areas: %s" % " ".join(missing))
    else:
        passed("gate and diffusion areas on every input, diffusion area on every output")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    args = parser.parse_args()

    try:
        layout = Layout(args.layout)
        abstract = Abstract(args.lef, layout.scale)
    except (OSError, ValueError) as error:
        fail(str(error))
    else:
        print("abstract %s of %s against layout %s" % (args.lef, abstract.macro, args.layout))
        compare(abstract, layout, layout.scale)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
