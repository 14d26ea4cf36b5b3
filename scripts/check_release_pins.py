#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

OUTLINE_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
HEADER_STATEMENTS = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")

counts = Counter()


def report(verdict, message):
    counts[verdict] += 1
    print("%s %s" % (verdict, message))


def number(word):
    try:
        value = Decimal(word)
    except InvalidOperation:
        return None
    return value if value.is_finite() else None


def words_key(words):
    """Words with numbers as exact decimals, so that 1115.1 and 1115.10 compare equal and nothing is rounded."""
    return tuple(number(word) if number(word) is not None else word for word in words)


# abstract reader

class Tokens:
    def __init__(self, path):
        self.items = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                line = line.split("#", 1)[0]
                for word in line.replace(";", " ; ").split():
                    self.items.append((line_number, word))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def line(self):
        return self.items[min(self.at, len(self.items) - 1)][0] if self.items else 0

    def take(self):
        if self.at >= len(self.items):
            raise ValueError("the file ends inside a statement or block")
        self.at += 1
        return self.items[self.at - 1][1]

    def statement(self):
        start = self.line()
        words = []
        while True:
            word = self.take()
            if word == ";":
                return start, words
            words.append(word)


class Abstract:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.macros = []
        self.outline = {}
        self.pins = {}
        self.obstructions = []
        self.unparsed = []
        self.tokens = Tokens(path)
        while self.tokens.peek() is not None:
            word = self.tokens.peek()
            if word == "MACRO":
                self.read_macro()
            elif word == "UNITS":
                self.read_units()
            elif word == "END":
                self.tokens.take()
                if self.tokens.take() != "LIBRARY":
                    raise ValueError("line %d: END without a block" % self.tokens.line())
            elif word in HEADER_STATEMENTS:
                line, words = self.tokens.statement()
                self.header[words[0]] = words[1:]
            else:
                self.skip("library", *self.tokens.statement())

    def skip(self, where, line, words):
        self.unparsed.append("line %d in %s: %s" % (line, where, " ".join(words)))

    def read_units(self):
        self.tokens.take()
        while self.tokens.peek() != "END":
            line, words = self.tokens.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                self.header["UNITS"] = words
            else:
                self.skip("UNITS", line, words)
        self.tokens.take()
        if self.tokens.take() != "UNITS":
            raise ValueError("line %d: UNITS is not closed" % self.tokens.line())

    def read_macro(self):
        self.tokens.take()
        name = self.tokens.take()
        self.macros.append(name)
        while True:
            word = self.tokens.peek()
            if word == "END":
                self.tokens.take()
                closing = self.tokens.take()
                if closing != name:
                    raise ValueError("line %d: END %s inside macro %s" % (self.tokens.line(), closing, name))
                return
            if word == "PIN":
                self.read_pin()
            elif word == "OBS":
                self.read_obstructions()
            elif word in OUTLINE_STATEMENTS:
                line, words = self.tokens.statement()
                self.outline.setdefault(words[0], []).append(words[1:])
            else:
                self.skip("macro " + name, *self.tokens.statement())

    def read_pin(self):
        start = self.tokens.line()
        self.tokens.take()
        name = self.tokens.take()
        if name in self.pins:
            raise ValueError("line %d: pin %s is defined twice" % (start, name))
        pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": [], "antenna": {}}
        self.pins[name] = pin
        while True:
            word = self.tokens.peek()
            if word == "END":
                self.tokens.take()
                closing = self.tokens.take()
                if closing != name:
                    raise ValueError("line %d: END %s inside pin %s" % (self.tokens.line(), closing, name))
                return
            if word == "PORT":
                pin["ports"].append(self.read_shapes("pin " + name, port=True))
                continue
            line, words = self.tokens.statement()
            if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[words[0]] = words[1]
            elif words[0].startswith("ANTENNA") and len(words) in (2, 4) and words[2:3] in ([], ["LAYER"]):
                pin["antenna"][" ".join([words[0]] + words[2:])] = words[1]
            else:
                self.skip("pin " + name, line, words)

    def read_obstructions(self):
        self.obstructions.extend(self.read_shapes("OBS", port=False))

    def read_shapes(self, where, port):
        """Shapes of a PORT or OBS block as (layer, kind, numbers) up to its END."""
        self.tokens.take()
        shapes = []
        layer = None
        while self.tokens.peek() != "END":
            line, words = self.tokens.statement()
            if not words:
                self.skip(where, line, words)
            elif words[0] == "LAYER" and len(words) >= 2:
                layer = " ".join(words[1:])
            elif words[0] == "CLASS" and port and len(words) == 2:
                shapes.append(("CLASS", words[1], ()))
            elif words[0] in ("RECT", "POLYGON") and layer is not None or words[0] == "VIA":
                kind = [words[0]]
                values = words[1:]
                if values[:1] == ["MASK"]:
                    kind += values[:2]
                    values = values[2:]
                if words[0] == "VIA":
                    kind.append(values[-1:][0] if values else "")
                    values = values[:-1]
                numbers = tuple(number(value) for value in values)
                expected = {"RECT": len(numbers) == 4, "POLYGON": len(numbers) >= 6 and len(numbers) % 2 == 0,
                            "VIA": len(numbers) == 2}[words[0]]
                if None in numbers or not expected:
                    self.skip(where, line, words)
                else:
                    shapes.append((layer if words[0] != "VIA" else "-", " ".join(kind), numbers))
            else:
                self.skip(where, line, words)
        self.tokens.take()
        return shapes


# geometry

def box(abstract):
    """Outline as (left, bottom, right, top) in the macro's own coordinates."""
    size = abstract.outline.get("SIZE", [[]])[-1]
    origin = abstract.outline.get("ORIGIN", [["0", "0"]])[-1]
    if len(size) != 3 or size[1] != "BY" or len(origin) != 2:
        return None
    width, height, x0, y0 = number(size[0]), number(size[2]), number(origin[0]), number(origin[1])
    if None in (width, height, x0, y0):
        return None
    return (-x0, -y0, width - x0, height - y0)


def edge(shapes, outline):
    if outline is None:
        return "unknown"
    left, bottom, right, top = outline
    edges = set()
    for layer, kind, numbers in shapes:
        if layer == "CLASS" or not numbers:
            continue
        xs, ys = numbers[0::2], numbers[1::2]
        if min(xs) < left or max(xs) > right or min(ys) < bottom or max(ys) > top:
            edges.add("outside")
        if min(xs) == left:
            edges.add("west")
        if max(xs) == right:
            edges.add("east")
        if min(ys) == bottom:
            edges.add("south")
        if max(ys) == top:
            edges.add("north")
    return "+".join(sorted(edges)) or "inside"


def plural(count, noun):
    return "%d %s%s" % (count, noun, "" if count == 1 else "s")


def shown(numbers):
    return " ".join(str(value) for value in numbers)


def describe(ports):
    parts = []
    for shapes in ports:
        for layer, kind, numbers in sorted(shapes):
            parts.append(("%s %s %s" % (layer, kind, shown(numbers))).strip())
    return ", ".join(parts) or "no shapes"


def port_keys(ports):
    return sorted(tuple(sorted(shapes)) for shapes in ports)


# comparison

def compare(new, released):
    # header and outline
    for name in HEADER_STATEMENTS + ("UNITS",):
        if name not in new.header and name not in released.header:
            continue
        ours, theirs = new.header.get(name), released.header.get(name)
        text = " ".join(ours) if ours else "absent"
        if ours is not None and theirs is not None and words_key(ours) == words_key(theirs):
            report("PASS", "%s %s" % (name, text))
        else:
            report("FAIL", "%s %s, released %s" % (name, text, " ".join(theirs) if theirs else "absent"))

    if len(new.macros) != 1 or len(released.macros) != 1 or new.macros != released.macros:
        report("FAIL", "macros %s, released %s" % (" ".join(new.macros) or "none", " ".join(released.macros) or "none"))
    else:
        report("PASS", "MACRO %s" % new.macros[0])
    for name in OUTLINE_STATEMENTS:
        ours, theirs = new.outline.get(name), released.outline.get(name)
        if ours is None and theirs is None:
            report("PASS", "%s absent in both" % name)
            continue
        text = "; ".join(" ".join(words) for words in ours) if ours else "absent"
        same = ours is not None and theirs is not None and [words_key(words) for words in ours] == [
            words_key(words) for words in theirs]
        if same:
            report("PASS", "%s %s" % (name, text))
        else:
            report("FAIL", "%s %s, released %s" % (
                name, text, "; ".join(" ".join(words) for words in theirs) if theirs else "absent"))
    new_box, released_box = box(new), box(released)
    if new_box is None or released_box is None:
        report("FAIL", "outline cannot be derived from SIZE and ORIGIN")

    # pins
    if not new.pins or not released.pins:
        report("FAIL", "%d pins in %s, %d in the released abstract" % (len(new.pins), new.path, len(released.pins)))
    names = sorted(set(new.pins) | set(released.pins))
    for name in names:
        if name not in released.pins:
            report("FAIL", "pin %s is not in the released abstract" % name)
            continue
        if name not in new.pins:
            report("FAIL", "pin %s of the released abstract is missing" % name)
            continue
        pin, old = new.pins[name], released.pins[name]
        shapes = [shape for port in pin["ports"] for shape in port]
        old_shapes = [shape for port in old["ports"] for shape in port]
        layers = sorted({layer for layer, kind, numbers in shapes if layer not in ("CLASS", "-")})
        where = edge(shapes, new_box)
        old_where = edge(old_shapes, released_box)
        differences = []
        for field in ("DIRECTION", "USE", "SHAPE"):
            if pin[field] != old[field]:
                differences.append("%s %s, released %s" % (field, pin[field], old[field]))
        if port_keys(pin["ports"]) != port_keys(old["ports"]):
            added = Counter(shapes) - Counter(old_shapes)
            removed = Counter(old_shapes) - Counter(shapes)
            if added:
                differences.append("shapes not in the release: %s" % describe([list(added.elements())]))
            if removed:
                differences.append("released shapes missing: %s" % describe([list(removed.elements())]))
            if not added and not removed:
                differences.append("%s, released %s" % (plural(len(pin["ports"]), "port"), len(old["ports"])))
        if where != old_where:
            differences.append("edge %s, released %s" % (where, old_where))
        if not shapes:
            differences.append("no shapes")
        summary = "pin %s: %s %s, %s, edge %s, " % (name, pin["DIRECTION"], pin["USE"], " ".join(layers) or "no layer",
                                                    where)
        if differences:
            report("FAIL", "pin %s: %s" % (name, "; ".join(differences)))
        elif len(shapes) > 2:
            report("PASS", summary + "%d shapes as released" % len(shapes))
        else:
            report("PASS", summary + describe(pin["ports"]))
    if new.pins and set(new.pins) == set(released.pins):
        report("PASS", "%d pins, the released names and no other" % len(new.pins))
    elif new.pins:
        report("FAIL", "pin names: %d only in the new abstract, %d only in the released one" % (
            len(set(new.pins) - set(released.pins)), len(set(released.pins) - set(new.pins))))

    # antenna areas and obstructions, information only
    changed = 0
    for name in sorted(set(new.pins) & set(released.pins)):
        ours, theirs = new.pins[name]["antenna"], released.pins[name]["antenna"]
        keys = sorted(set(ours) | set(theirs))
        moved = [key for key in keys if words_key([ours.get(key, "-")]) != words_key([theirs.get(key, "-")])]
        if moved:
            changed += 1
            report("INFO", "pin %s antenna: %s" % (name, ", ".join(
                "%s %s, released %s" % (key, ours.get(key, "absent"), theirs.get(key, "absent")) for key in moved)))
    report("INFO", "antenna areas differ on %d of %d pins" % (changed, len(set(new.pins) & set(released.pins))))
    layers = sorted({layer for layer, kind, numbers in new.obstructions + released.obstructions})
    for layer in layers:
        ours = sorted((kind, numbers) for shape_layer, kind, numbers in new.obstructions if shape_layer == layer)
        theirs = sorted((kind, numbers) for shape_layer, kind, numbers in released.obstructions if shape_layer == layer)
        report("INFO", "obstruction on %s: %s, %s released %d" % (
            layer, plural(len(ours), "shape"), "equal to the" if ours == theirs else "differs from the", len(theirs)))
    if not layers:
        report("INFO", "no obstructions in either abstract")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="new abstract")
    parser.add_argument("--released", required=True, help="released abstract")
    args = parser.parse_args()

    abstracts = []
    for path in (args.lef, args.released):
        try:
            abstracts.append(Abstract(path))
        except (OSError, ValueError, UnicodeDecodeError) as error:
            report("FAIL", "cannot read %s: %s" % (path, error))
    if len(abstracts) == 2:
        new, released = abstracts
        print("abstract %s against the released %s" % (args.lef, args.released))
        for abstract in abstracts:
            for text in abstract.unparsed:
                report("FAIL", "%s %s: statement not read by this check" % (abstract.path, text))
        compare(new, released)

    print("%d passed, %d failed, %d information" % (counts["PASS"], counts["FAIL"], counts["INFO"]))
    print("FAIL" if counts["FAIL"] else "PASS")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
