#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import Counter
from fnmatch import fnmatch

# port groups, first match wins
GROUPS = [
    ("pix_in_ready", ["pix_in_ready"], "output"),
    ("pix_in_* inputs", ["pix_in_*"], "input"),
    ("disp_out_ready", ["disp_out_ready"], "input"),
    ("disp_out_* outputs", ["disp_out_*"], "output"),
    ("s_axi_* inputs", ["s_axi_*"], "input"),
    ("s_axi_* outputs", ["s_axi_*"], "output"),
    ("scan_*", ["scan_*"], None),
    ("clocks and resets", ["clk", "aclk", "rst_n", "aresetn"], "input"),
]

INPUT_QUANTITIES = ["setup", "hold", "capacitance"]
OUTPUT_QUANTITIES = ["late rise", "late fall", "early rise", "early fall", "capacitance"]
EXPECTED = {
    "pix_in_ready": OUTPUT_QUANTITIES,
    "pix_in_* inputs": INPUT_QUANTITIES,
    "disp_out_ready": INPUT_QUANTITIES,
    "disp_out_* outputs": OUTPUT_QUANTITIES,
    "s_axi_* inputs": INPUT_QUANTITIES,
    "s_axi_* outputs": OUTPUT_QUANTITIES,
    "scan_*": INPUT_QUANTITIES[:2] + OUTPUT_QUANTITIES,
    "clocks and resets": ["setup", "clock tree late", "clock tree early", "pulse width", "period", "capacitance"],
}
# the AXI4-Lite port by channel, for the comparison within table noise, where a change may move the arcs of one
# channel and not those of the other. The read data register takes the addressed word on every aclk edge while
# arready is high, so the read address decode lies between s_axi_araddr and s_axi_rdata. The handshake
# registers of both channels lie outside that path.
CHANNEL_GROUPS = [
    ("s_axi_araddr* inputs", ["s_axi_araddr*"], "input"),
    ("s_axi read handshake inputs", ["s_axi_arvalid", "s_axi_rready"], "input"),
    ("s_axi write inputs", ["s_axi_aw*", "s_axi_w*", "s_axi_bready"], "input"),
    ("s_axi_rdata* outputs", ["s_axi_rdata*"], "output"),
    ("s_axi read handshake outputs", ["s_axi_arready", "s_axi_rvalid", "s_axi_rresp*"], "output"),
    ("s_axi write outputs", ["s_axi_awready", "s_axi_wready", "s_axi_b*"], "output"),
]
NOISE_GROUPS = []
for entry in GROUPS:
    if entry[0] == "s_axi_* inputs":
        NOISE_GROUPS.extend(CHANNEL_GROUPS)
    elif entry[0] != "s_axi_* outputs":
        NOISE_GROUPS.append(entry)
for group, _, direction in CHANNEL_GROUPS:
    EXPECTED[group] = INPUT_QUANTITIES if direction == "input" else OUTPUT_QUANTITIES

ORDER = ["setup", "hold", "late rise", "late fall", "early rise", "early fall", "clock tree late", "clock tree early",
         "pulse width", "period", "capacitance"]

# tolerances
# worst slack of each interface against its port budget at release 1.0, in ns (integration notes, section Port
# budgets): setup measured at the slow corner and hold at the fast one. A view figure that moves toward the budget
# by less than this slack keeps the budget met at a top that was built to the released views. The top derates the
# clock-to-output tables (1.05 late, 0.95 early), so their slack is divided by the derate, while the setup and hold
# tables already hold it. The one figure of each check is applied at both corners.
SLACK = {
    "pix_in_* inputs": {"setup": 2.432, "hold": 0.177},
    "pix_in_ready": {"late": 3.924, "early": 0.224},
    "disp_out_* outputs": {"late": 2.050, "early": 0.223},
    "disp_out_ready": {"setup": 1.576, "hold": 0.212},
    "s_axi_* inputs": {"setup": 2.687, "hold": 0.172},
    "s_axi_* outputs": {"late": 7.194, "early": 0.173},
}
DERATE = {"late": 1.05, "early": 0.95}

# table noise
# sign-off holds a rebuilt Liberty view to 1% or 0.5 ps. The views of one layout come out the same on every
# run, so what moves between two layouts is the change itself. 1% of a clock-to-output delay, which holds the
# clock's insertion delay of about 1.7 ns at the slow corner, would let 20 to 40 ps pass, so times are held to
# 0.5 ps alone, at every table point and corner. Pin capacitances are held to 1%.
NOISE_PS = 0.5
NOISE_SHARE = 0.01

# judged slews
# the specification's port driver, sg13g2_buf_2 into 15 fF and the pin, gives about 0.09 ns at the slow corner.
# Table points up to the first index at or above 0.3294 ns cover it with a wide margin and are judged; points with a
# slower transition on either pin are only reported, since no specified driver reaches them.
SLEW_LIMIT_NS = 0.3294


# sign-off times setup and late clock-to-output at the slow corner and hold and early clock-to-output at the fast
# one, where release 1.0's slacks were measured. The other corner's change is reported only.
def judged_at(quantity, corner):
    check = quantity.split()[0]
    if check in ("setup", "late"):
        return corner == "slow"
    if check in ("hold", "early"):
        return corner == "fast"
    return True


def limit(group, quantity):
    """Largest harmless change in ps and its sign (+1 where an increase eats the slack), or None."""
    check = quantity.split()[0]
    slack = SLACK.get(group, {}).get(check)
    if slack is None or quantity.startswith("clock tree"):
        return None
    if check in ("late", "early"):
        return 1000.0 * slack / DERATE[check], 1 if check == "late" else -1
    return 1000.0 * slack, 1


# liberty reader

class Group:
    def __init__(self, name, args, line):
        self.name = name
        self.args = args
        self.line = line
        self.simple = {}
        self.complex = {}
        self.groups = []

    def find(self, name):
        return [group for group in self.groups if group.name == name]


TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Liberty:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.newlines = [match.start() for match in re.finditer("\n", text)]
        self.tokens = []
        at = 0
        while at < len(text):
            match = TOKEN.match(text, at)
            if match is None:
                raise ValueError("line %d: cannot read '%s'" % (self.line_of(at), text[at:at + 20].split("\n")[0]))
            word = match.group()
            if not (word.isspace() or word.startswith("/*") or word.startswith("\\")):
                self.tokens.append((word, at))
            at = match.end()
        self.at = 0
        self.library = self.read_group()
        if self.at != len(self.tokens):
            raise ValueError("line %d: text after the library group" % self.here())
        if self.library.name != "library":
            raise ValueError("the file does not hold a library group")

    def line_of(self, position):
        return bisect.bisect_right(self.newlines, position) + 1

    def here(self):
        return self.line_of(self.tokens[min(self.at, len(self.tokens) - 1)][1]) if self.tokens else 0

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise ValueError("the file ends inside a group")
        word = self.tokens[self.at][0]
        if expected is not None and word != expected:
            raise ValueError("line %d: '%s' where '%s' was expected" % (self.here(), word, expected))
        self.at += 1
        return word

    def peek(self):
        return self.tokens[self.at][0] if self.at < len(self.tokens) else None

    def read_args(self):
        self.take("(")
        args = []
        while self.peek() != ")":
            args.append(self.take().strip('"'))
            if self.peek() == ",":
                self.take()
        self.take(")")
        return args

    def read_group(self):
        line = self.here()
        name = self.take()
        group = Group(name, self.read_args(), line)
        self.take("{")
        while self.peek() != "}":
            line = self.here()
            word = self.take()
            if not re.match(r"^[A-Za-z_][\w.]*$", word):
                raise ValueError("line %d: unexpected '%s'" % (line, word))
            if self.peek() == ":":
                self.take()
                value = self.take().strip('"')
                if self.peek() == ";":
                    self.take()
                group.simple[word] = value
            elif self.peek() == "(":
                self.at -= 1
                start = self.at
                self.take()
                args = self.read_args()
                if self.peek() == "{":
                    self.at = start
                    group.groups.append(self.read_group())
                else:
                    if self.peek() == ";":
                        self.take()
                    group.complex.setdefault(word, []).append(args)
            else:
                raise ValueError("line %d: cannot read the statement '%s'" % (line, word))
        self.take("}")
        return group


def numbers(text, where):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value != ""]
    except ValueError:
        raise ValueError("%s: a value that is not a number in '%s'" % (where, text[:40]))


def unit(text, units, where):
    match = re.match(r"^\s*([\d.]+)\s*([A-Za-z]+)\s*$", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError("%s: unit '%s' is not read by this check" % (where, text))
    return float(match.group(1)) * units[match.group(2).lower()]


class View:
    def __init__(self, path, design):
        library = Liberty(path).library
        self.path = path
        self.conditions = {name: library.simple.get(name) for name in ("nom_process", "nom_temperature", "nom_voltage")}
        self.time_ps = unit(library.simple.get("time_unit", ""), {"ns": 1000.0, "ps": 1.0}, "time_unit")
        load = library.complex.get("capacitive_load_unit", [[]])[0]
        self.capacitance_ff = unit("".join(load), {"pf": 1000.0, "ff": 1.0}, "capacitive_load_unit")
        self.templates = {}
        for template in library.find("lu_table_template"):
            axes = []
            for index in (1, 2, 3):
                variable = template.simple.get("variable_%d" % index)
                if variable is not None:
                    values = template.complex.get("index_%d" % index)
                    if not values:
                        raise ValueError("line %d: template %s has no index_%d" % (
                            template.line, template.args[0], index))
                    axes.append((variable, numbers(",".join(values[0]), "template " + template.args[0])))
            self.templates[template.args[0]] = axes
        cells = [cell for cell in library.find("cell") if cell.args[:1] == [design]]
        if len(cells) != 1 or len(library.find("cell")) != 1:
            raise ValueError("%s holds %d cells, %d of them named %s" % (
                path, len(library.find("cell")), len(cells), design))
        self.pins = {}
        for group in cells[0].groups:
            if group.name == "pin":
                self.add_pin(group, None)
            elif group.name == "bus":
                if group.find("timing"):
                    raise ValueError("line %d: arcs of a whole bus are not read by this check" % group.line)
                for pin in group.find("pin"):
                    self.add_pin(pin, group)

    def add_pin(self, group, bus):
        name = group.args[0]
        if name in self.pins:
            raise ValueError("line %d: pin %s is defined twice" % (group.line, name))
        direction = group.simple.get("direction") or (bus.simple.get("direction") if bus else None)
        capacitance = {}
        for attribute in ("capacitance", "rise_capacitance", "fall_capacitance"):
            if attribute in group.simple:
                capacitance[attribute] = numbers(group.simple[attribute], "pin " + name)[0]
        arcs = {}
        for timing in group.find("timing"):
            timing_type = timing.simple.get("timing_type", "combinational")
            key = [timing.simple.get("related_pin", "-"), timing_type]
            if timing_type in ("rising_edge", "falling_edge"):
                # the writer marks the early arc of each clock-to-output pair by its sdf_cond
                key.append("early" if "sdf_cond" in timing.simple else "late")
            elif "sdf_cond" in timing.simple:
                key.append("sdf_cond " + timing.simple["sdf_cond"])
            if "when" in timing.simple:
                key.append("when " + timing.simple["when"])
            key = " ".join(key)
            if key in arcs:
                raise ValueError("line %d: pin %s has two arcs %s" % (timing.line, name, key))
            tables = {}
            for table in timing.groups:
                if "values" in table.complex:
                    tables[table.name] = self.table(table, "pin %s arc %s %s" % (name, key, table.name))
            arcs[key] = tables
        self.pins[name] = {"direction": direction, "capacitance": capacitance, "arcs": arcs}

    def table(self, group, where):
        template = group.args[0] if group.args else ""
        if template == "scalar":
            axes = []
        elif template in self.templates:
            axes = [list(axis) for axis in self.templates[template]]
        else:
            raise ValueError("%s: unknown template '%s'" % (where, template))
        for index, axis in enumerate(axes, 1):
            if "index_%d" % index in group.complex:
                axis[1] = numbers(",".join(group.complex["index_%d" % index][0]), where)
        rows = [numbers(row, where) for row in group.complex["values"][0]]
        if len(axes) == 0 and (len(rows) != 1 or len(rows[0]) != 1):
            raise ValueError("%s: a scalar table with %d rows" % (where, len(rows)))
        if len(axes) == 1 and (len(rows) != 1 or len(rows[0]) != len(axes[0][1])):
            raise ValueError("%s: values do not fit index_1" % where)
        if len(axes) == 2 and (len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows)):
            raise ValueError("%s: values do not fit index_1 and index_2" % where)
        if len(axes) > 2:
            raise ValueError("%s: tables of %d dimensions are not read by this check" % (where, len(axes)))
        return [(variable, tuple(values)) for variable, values in axes], rows


# table points

def weights(axis, value):
    """Neighbours and weights of value on an axis, extrapolated beyond its ends as a timer does."""
    if len(axis) == 1:
        return [(0, 1.0)]
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


def lookup(table, point):
    axes, rows = table
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return sum(weight * rows[0][index] for index, weight in weights(axes[0][1], point[0]))
    return sum(first_weight * second_weight * rows[first][second]
               for first, first_weight in weights(axes[0][1], point[0])
               for second, second_weight in weights(axes[1][1], point[1]))


def points(table):
    """(point, value) at every entry of a table."""
    axes, rows = table
    if not axes:
        yield (), rows[0][0]
    elif len(axes) == 1:
        for index, value in enumerate(rows[0]):
            yield (axes[0][1][index],), value
    else:
        for first, row in enumerate(rows):
            for second, value in enumerate(row):
                yield (axes[0][1][first], axes[1][1][second]), value


def quantity(arc, table_name):
    timing_type = arc.split()[1]
    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table_name)
    if timing_type.startswith(("setup_", "recovery_")) and table_name.endswith("_constraint"):
        return "setup"
    if timing_type.startswith(("hold_", "removal_")) and table_name.endswith("_constraint"):
        return "hold"
    if timing_type in ("rising_edge", "falling_edge") and edge:
        return "%s %s" % (arc.split()[2], edge)
    if timing_type.endswith("_clock_tree_path") and edge:
        return "clock tree " + ("late" if timing_type.startswith("max") else "early")
    if timing_type == "min_pulse_width":
        return "pulse width"
    if timing_type == "minimum_period":
        return "period"
    return None


# comparison

class Comparison:
    def __init__(self, corner, noise=False, may_move=()):
        self.corner = corner
        self.counts = Counter()
        self.noise = noise
        self.may_move = set(may_move)
        self.groups = NOISE_GROUPS if noise else GROUPS

    def report(self, verdict, message):
        self.counts[verdict] += 1
        print("%s %s %s" % (verdict, self.corner, message))

    def group_of(self, name, direction):
        for group, patterns, wanted in self.groups:
            if any(fnmatch(name, pattern) for pattern in patterns) and wanted in (None, direction):
                return group
        return None

    def run(self, new, released):
        conditions = []
        for name, value in sorted(new.conditions.items()):
            released_value = released.conditions[name]
            text = "%s %s" % (name, value)
            if value != released_value:
                text += " (released %s)" % released_value
            conditions.append(text)
        self.report("PASS" if new.conditions == released.conditions else "FAIL", "conditions " + ", ".join(conditions))

        # pins and arcs
        changes = {}
        beyond = {}
        missing = 0
        for name in sorted(set(new.pins) | set(released.pins)):
            if name not in new.pins or name not in released.pins:
                self.report("FAIL", "pin %s is only in the %s view" % (name, "new" if name in new.pins else "released"))
                missing += 1
                continue
            pin, old = new.pins[name], released.pins[name]
            group = self.group_of(name, old["direction"])
            if pin["direction"] != old["direction"]:
                self.report("FAIL", "pin %s is %s, released %s" % (name, pin["direction"], old["direction"]))
                missing += 1
            if group is None:
                self.report("FAIL", "pin %s (%s) belongs to no port group" % (name, old["direction"]))
                continue
            for arc in sorted(set(pin["arcs"]) | set(old["arcs"])):
                ours, theirs = pin["arcs"].get(arc), old["arcs"].get(arc)
                if ours is None or theirs is None:
                    self.report("FAIL", "%s: arc %s (%s) is only in the %s view" % (
                        name, arc, " ".join(sorted(ours or theirs)) or "no tables", "new" if ours else "released"))
                    missing += 1
                    continue
                for table_name in sorted(set(ours) | set(theirs)):
                    if table_name not in ours or table_name not in theirs:
                        self.report("FAIL", "%s: table %s of arc %s is only in the %s view" % (
                            name, table_name, arc, "new" if table_name in ours else "released"))
                        missing += 1
                        continue
                    kind = quantity(arc, table_name)
                    if kind is None:
                        continue
                    if [axis[0] for axis in ours[table_name][0]] != [axis[0] for axis in theirs[table_name][0]]:
                        self.report("FAIL", "%s: table %s of arc %s has other variables than the released one" % (
                            name, table_name, arc))
                        missing += 1
                        continue
                    variables = [axis[0] for axis in theirs[table_name][0]]
                    for point, value in points(theirs[table_name]):
                        change = (lookup(ours[table_name], point) * new.time_ps - value * released.time_ps)
                        where = "%s %s %s %s" % (name, arc, table_name, ", ".join(
                            "%s %g" % item for item in zip(variables, point)) or "scalar")
                        slow = any("transition" in variable and coordinate * released.time_ps > 1000.0 * SLEW_LIMIT_NS
                                   for variable, coordinate in zip(variables, point))
                        target = beyond if slow and not self.noise else changes
                        target.setdefault((group, kind), []).append(
                            (change, where, "%s %s" % (name, arc), value * released.time_ps))
            for attribute in sorted(set(pin["capacitance"]) | set(old["capacitance"])):
                if attribute not in pin["capacitance"] or attribute not in old["capacitance"]:
                    self.report("FAIL", "%s: %s is only in the %s view" % (
                        name, attribute, "new" if attribute in pin["capacitance"] else "released"))
                    missing += 1
                    continue
                value = old["capacitance"][attribute] * released.capacitance_ff
                change = pin["capacitance"][attribute] * new.capacitance_ff - value
                where = "%s %s" % (name, attribute)
                changes.setdefault((group, "capacitance"), []).append((change, where, where, value))
        arcs = sum(len(pin["arcs"]) for pin in released.pins.values())
        if missing == 0 and released.pins:
            self.report("PASS", "%d pins and %d arcs, each in both views with the same tables and directions" % (
                len(released.pins), arcs))
        elif not released.pins:
            self.report("FAIL", "the released view has no pins")

        # largest change by group
        for group, _, _ in self.groups:
            kinds = [kind for kind in ORDER if (group, kind) in changes or kind in EXPECTED[group]]
            for kind in kinds:
                found = changes.get((group, kind), [])
                label = "%s, %s" % (group, kind)
                unit_name = "fF" if kind == "capacitance" else "ps"
                if not found:
                    self.report("FAIL", "%s: nothing compared" % label)
                    continue
                largest = max(found, key=lambda item: abs(item[0]))
                text = "%s: %d %s, largest change %+.2f %s" % (
                    label, len(found), "values" if kind == "capacitance" else "points", largest[0], unit_name)
                if abs(largest[0]) >= 0.005:
                    text += " at %s" % largest[1]
                if self.noise:
                    self.judge_noise(group, label, kind, found, text)
                    continue
                bound = limit(group, kind) if judged_at(kind, self.corner) else None
                if bound is None:
                    self.report("INFO", text + ", reported only")
                    continue
                tolerance, sign = bound
                worst = max(found, key=lambda item: sign * item[0])
                if worst is not largest and sign * worst[0] > 0:
                    text += ", toward the budget %+.2f ps at %s" % (worst[0], worst[1])
                text += ", limit %+.1f ps" % (sign * tolerance)
                self.report("FAIL" if sign * worst[0] > tolerance else "PASS", text)
                slow = beyond.get((group, kind), [])
                if slow:
                    largest = max(slow, key=lambda item: abs(item[0]))
                    self.report("INFO", "%s: %d points beyond %.4f ns of transition, largest change %+.2f ps at %s, "
                                "reported only" % (label, len(slow), SLEW_LIMIT_NS, largest[0], largest[1]))

    def judge_noise(self, group, label, kind, found, text):
        if group in self.may_move and kind != "capacitance":
            self.report("INFO", text + ", may move, reported only")
            return
        if kind == "capacitance":
            bound = "%.0f%% of the released value" % (100.0 * NOISE_SHARE)
            outside = [item for item in found if abs(item[0]) > NOISE_SHARE * abs(item[3]) + 1e-9]
            unit_name, counted, arc_word = "fF", "values", "pin"
        else:
            bound = "%.1f ps" % NOISE_PS
            outside = [item for item in found if abs(item[0]) > NOISE_PS + 1e-6]
            unit_name, counted, arc_word = "ps", "points", "arc"
        if not outside:
            self.report("PASS", "%s, within %s" % (text, bound))
            return
        arcs = sorted({item[2] for item in outside})
        if len(arcs) > 1:
            arc_word += "s"
        listed = ", ".join(arcs[:6]) + (" and %d more" % (len(arcs) - 6) if len(arcs) > 6 else "")
        largest = max(outside, key=lambda item: abs(item[0]))
        self.report("FAIL", "%s: %d of %d %s beyond %s on %d %s (%s), largest change %+.2f %s at %s" % (
            label, len(outside), len(found), counted, bound, len(arcs), arc_word, listed, largest[0], unit_name,
            largest[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", required=True, help="new timing view")
    parser.add_argument("--released", required=True, help="released timing view")
    parser.add_argument("--design", default="cutbank_asw")
    parser.add_argument("--released-noise", action="store_true",
                        help="hold every figure to table noise of the released view, by AXI4-Lite channel")
    parser.add_argument("--may-move", default="", metavar="GROUP,...",
                        help="port groups whose arcs are only reported with --released-noise")
    args = parser.parse_args()

    may_move = [group.strip() for group in args.may_move.split(",") if group.strip()]
    known = [group for group, _, _ in NOISE_GROUPS]
    for group in may_move:
        if not args.released_noise or group not in known:
            parser.error("--may-move takes groups of --released-noise: %s" % ", ".join(known))
    comparison = Comparison(args.corner, args.released_noise, may_move)
    views = []
    for path in (args.lib, args.released):
        try:
            views.append(View(path, args.design))
        except (OSError, ValueError, UnicodeDecodeError) as error:
            comparison.report("FAIL", "cannot read %s: %s" % (path, error))
    if len(views) == 2:
        print("view %s against the released %s at the %s corner, change is new less released" % (
            args.lib, args.released, args.corner))
        if args.released_noise:
            print("held to table noise, except the arcs of %s" % (", ".join(may_move) or "no group"))
        comparison.run(*views)

    counts = comparison.counts
    print("%s: %d passed, %d failed, %d reported only" % (args.corner, counts["PASS"], counts["FAIL"], counts["INFO"]))
    print("FAIL" if counts["FAIL"] else "PASS")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
