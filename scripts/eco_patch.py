#!/usr/bin/env python3
"""Functional patch between the released netlist and a synthesis of the changed RTL.

Both netlists are simulated on the same random words, with the ports and the outputs of the registers and
macros of equal name as the common sources. A register whose next state differs, or that only the new netlist
has, is a patched register. Its fan-in cone in the new netlist is taken back to the first nets whose words
equal those of a net of the released netlist (an equivalence point, possibly inverted), and written as a small
module whose inputs are those points.
"""
import argparse
import json
import random
import re
import sys
from collections import defaultdict

WORDS = 16384
MASK = (1 << WORDS) - 1


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            cell = {"pins": {}, "sequential": bool(re.search(r'\b(ff|latch|statetable)\s*\(', body)),
                    "clock_gate": "clock_gating_integrated_cell" in body}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                cell["pins"][pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                }
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    fail("unbalanced liberty group")


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)), key=len, reverse=True)
    for name in names:
        if name not in inputs:
            raise ValueError(f"function {function} names {name}, not an input")
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", expression)
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    return eval(f"lambda v: ({expression}) & MASK", {"MASK": MASK})


# structural verilog, one flat module
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[(),;.{}=\[\]:]")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, flags=re.S)
    if not module:
        fail(f"{path}: no module")
    body = module.group(3)
    ports = {}
    buses = {}
    insts = []
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = words[1] if len(words) > 1 else ""
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
            names = width.group(3) if width else rest
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    buses[name] = bits
                else:
                    bits = [name]
                if keyword != "wire":
                    for bit in bits:
                        ports[bit] = keyword
        elif keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((expand(left, buses), expand(right, buses)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                fail(f"{path}: cannot read '{statement[:80]}'")
            cell, name, connections = match.group(1), clean(match.group(2)), match.group(3)
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", connections, flags=re.S):
                bits = expand(pin.group(2), buses) if pin.group(2) else []
                if len(bits) == 1:
                    pins[pin.group(1)] = bits[0]
                elif len(bits) > 1:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin.group(1)}[{index}]"] = bit
            insts.append((cell, name, pins))
    return ports, insts, assigns


def split_statements(body):
    statement = []
    for token in re.findall(r"\\\S+\s|[^;\\]+|\\|;", body):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)


def expand(text, buses):
    text = text.strip()
    if text.startswith("{"):
        parts = split_concat(text[1:-1])
        bits = []
        for part in parts:
            bits.extend(expand(part, buses))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"const{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    select = re.match(r"(\\\S+|[\w$]+)\s*\[(\d+)(?::(\d+))?\]$", text)
    if select and not text.startswith("\\") or (select and clean(select.group(1)) in buses):
        name = clean(select.group(1))
        high = int(select.group(2))
        low = int(select.group(3)) if select.group(3) else high
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    name = clean(text)
    if name in buses:
        return list(reversed(buses[name]))
    return [name]


def split_concat(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
            continue
        depth += char in "({"
        depth -= char in ")}"
        current.append(char)
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


# simulation
class Design:
    def __init__(self, path, cells, held):
        self.ports, insts, assigns = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.insts = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for left, right in assigns:
            for l_bit, r_bit in zip(left, right):
                self.alias[l_bit] = r_bit
        for cell, name, pins in insts:
            self.insts[name] = (cell, pins)
            library = cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = library["pins"].get(pin, {}).get("direction", "input") if library else "input"
                if library is None and pin.split("[")[0] in ("Q", "QN", "A_DOUT", "B_DOUT"):
                    direction = "output"
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.held = held
        self.value = {}
        self.rename = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def source_key(self, net):
        """name of a common source, or None for a net that a gate drives"""
        if net in ("const0", "const1"):
            return net
        if net in self.ports and self.ports[net] == "input":
            return f"port {net}"
        if net not in self.driver:
            return f"undriven {net}"
        inst, pin = self.driver[net]
        cell, _ = self.insts[inst]
        library = self.cells.get(cell)
        if library is None or library["sequential"]:
            return f"{self.rename.get(inst, inst)}/{pin}"
        return None

    def evaluate(self, net, words):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                stack.pop()
                if key == "const0":
                    self.value[current] = 0
                elif key == "const1":
                    self.value[current] = MASK
                elif key.startswith("port ") and key[5:] in self.held:
                    self.value[current] = MASK if self.held[key[5:]] else 0
                else:
                    self.value[current] = words(key)
                continue
            inst, pin = self.driver[current]
            cell, pins = self.insts[inst]
            library = self.cells[cell]
            inputs = {name: net for name, net in pins.items()
                      if library["pins"].get(name, {}).get("direction") == "input"}
            missing = [net for net in inputs.values() if net not in self.value]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            function = library["pins"][pin]["function"]
            if function is None:
                fail(f"{cell}.{pin} has no function")
            compiled = compile_function(function, inputs)
            self.value[current] = compiled({name: self.value[net] for name, net in inputs.items()})
        return self.value[net]


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    if value is None:
        return "{}"
    return tcl_word(str(value))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="ports held as the equivalence check holds them")
    parser.add_argument("--patch", required=True, help="patch module, written")
    parser.add_argument("--json", required=True, help="patch description, written")
    parser.add_argument("--tcl", help="the same as a Tcl dict, written")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-cells", nargs="*", default=[], help="cells that the patch may use")
    parser.add_argument("--barred", help="list of the other library cells, written")
    parser.add_argument("--fanout-limit", type=int, default=0,
                        help="prefer equal nets with room under this fanout limit (0: take the first)")
    parser.add_argument("--split-registers", action="store_true",
                        help="keep a changed register's released data and add one new term where that serves")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)
    old = Design(args.old, cells, held)
    new = Design(args.new, cells, held)

    words_of = {}

    def words(key):
        if key not in words_of:
            generator = random.Random(f"{args.seed}:{key}")
            words_of[key] = generator.getrandbits(WORDS)
        return words_of[key]

    # registers by name
    def registers(design):
        found = {}
        for name, (cell, pins) in design.insts.items():
            library = design.cells.get(cell)
            if library and library["sequential"] and not library["clock_gate"] and "D" in pins:
                found[name] = (cell, pins)
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    print(f"registers: {len(old_registers)} released, {len(new_registers)} new synthesis")

    # an earlier ECO's flip-flop keeps its spare's name, and its output net carries the register's name
    new_by_q = {pins["Q"]: name for name, (cell, pins) in new_registers.items() if "Q" in pins}
    old_instance = {}
    for name in sorted(set(old_registers) - set(new_registers)):
        q = old_registers[name][1].get("Q")
        if name.startswith("spare_") and q in new_by_q and new_by_q[q] not in old_registers:
            register = new_by_q[q]
            old_registers[register] = old_registers.pop(name)
            old.rename[name] = register
            old_instance[register] = name
            print(f"  {name} of the released layout is {register}")

    # clock of each register: the gate in front of it, if any, and the port at the root
    def clock_of(design, pins):
        net = pins.get("CLK")
        enable = None
        for _ in range(200):
            if net in design.ports:
                return net, enable
            if net not in design.driver:
                return f"undriven {net}", enable
            inst, pin = design.driver[net]
            cell, cell_pins = design.insts[inst]
            library = design.cells[cell]
            if library["clock_gate"]:
                if enable is None:
                    enable = (inst, cell_pins)
                net = cell_pins["CLK"]
            else:
                inputs = [p for p, d in library["pins"].items() if d["direction"] == "input"]
                if len(inputs) != 1:
                    fail(f"clock of a register passes {cell} {inst}")
                net = cell_pins[inputs[0]]
        fail("clock trace too long")

    def next_state(design, name, cell, pins):
        d = design.evaluate(pins["D"], words)
        root, gate = clock_of(design, pins)
        if gate is None:
            return d, root, None
        _, gate_pins = gate
        enable = design.evaluate(gate_pins["GATE"], words)
        if "SCE" in gate_pins:
            enable |= design.evaluate(gate_pins["SCE"], words)
        q = words(f"{name}/Q")
        return (enable & d) | (~enable & q & MASK), root, gate

    # new register outputs are shared sources under the same name
    for name in new_registers:
        words(f"{name}/Q")

    patched = []
    for name, (cell, pins) in sorted(new_registers.items()):
        state, root, gate = next_state(new, name, cell, pins)
        if name in old_registers:
            old_cell, old_pins = old_registers[name]
            old_state, old_root, old_gate = next_state(old, name, old_cell, old_pins)
            if old_state == state and old_root == root:
                continue
            # a register that keeps its clock gate and enable needs only its data input patched
            same_gate = (gate is not None and old_gate is not None and gate[0] == old_gate[0]
                         and new.evaluate(gate[1]["GATE"], words) == old.evaluate(old_gate[1]["GATE"], words))
            patched.append({"name": name, "kind": "changed", "clock": root, "gated": gate is not None and not same_gate,
                            "clock_gate": gate[0] if same_gate else None, "instance": old_instance.get(name, name)})
        else:
            patched.append({"name": name, "kind": "new", "clock": root, "gated": gate is not None})
    removed = sorted(set(old_registers) - set(new_registers))
    print(f"patched registers: {len(patched)}")
    for register in patched:
        print(f"  {register['kind']} {register['name']} clock {register['clock']}"
              f"{' behind a clock gate' if register['gated'] else ''}")
    if removed:
        print(f"registers of the released netlist that the new synthesis lacks: {len(removed)}")
        for name in removed[:20]:
            print(f"  {name}")

    # equivalence points of the released netlist
    old_points = {}
    for net, (inst, pin) in old.driver.items():
        cell, _ = old.insts[inst]
        library = old.cells.get(cell)
        if library is None or library["clock_gate"]:
            continue
        if re.match(r"(clkbuf|clkload|clock_|sram_clock)", inst):
            continue
        # a free spare drives nothing; one that an earlier ECO wired up is logic like any other
        if inst.startswith("spare_") and not old.loads.get(net):
            continue
        value = old.evaluate(net, words)
        rank = 0 if library["sequential"] else 1
        # a net at the fanout limit takes no patch input while an equal net has room
        crowded = args.fanout_limit > 0 and len(old.loads.get(net, [])) >= args.fanout_limit - 2
        for polarity, signature in ((False, value), (True, ~value & MASK)):
            best = old_points.get(signature)
            if best is None or (crowded, polarity, rank) < (best[4], best[3], best[2]):
                old_points[signature] = (net, f"{inst}/{pin}", rank, polarity, crowded)
    for net, direction in old.ports.items():
        if direction == "input" and net not in held:
            value = old.evaluate(net, words)
            # a port's own net reaches the pin; its buffered copy, where there is one, serves better
            if value not in old_points or old_points[value][3]:
                old_points[value] = (net, f"port {net}", 2, False, False)
    # a changed register's old data net is its own best point, so that its driver keeps a load
    for name, (cell, pins) in new_registers.items():
        if name in old_registers:
            net = old_registers[name][1]["D"]
            value = old.evaluate(net, words)
            if net not in old.driver:
                continue
            inst, pin = old.driver[net]
            old_points[value] = (net, f"{inst}/{pin}", -5, False, False)
            old_points[~value & MASK] = (net, f"{inst}/{pin}", -5, True, False)
    # a constant is no equivalence point: sparse functions read 0 on every word
    old_points.pop(0, None)
    old_points.pop(MASK, None)

    # cones of the patched registers in the new netlist
    patched_names = {register["name"] for register in patched}
    gates = {}
    boundary = {}
    new_q = {}

    def take(net):
        if net in boundary or net in new_q:
            return
        if net in new.driver:
            inst, pin = new.driver[net]
            if inst in patched_names and pin == "Q":
                new_q[net] = inst
                return
        value = new.evaluate(net, words)
        point = old_points.get(value)
        if point is not None:
            boundary[net] = {"old_net": point[0], "old_driver": point[1], "invert": point[3]}
            return
        key = new.source_key(net)
        if key is not None:
            fail(f"cone reaches {key}, which the released netlist has no equal of")
        inst, _ = new.driver[net]
        if inst in gates:
            return
        cell, pins = new.insts[inst]
        library = new.cells[cell]
        inputs = [pin for pin in sorted(pins) if library["pins"][pin]["direction"] == "input"]
        if split_gate(inst, cell, pins, inputs):
            return
        gates[inst] = (cell, pins)
        for pin in inputs:
            take(pins[pin])

    # a wide AND or OR whose other inputs together equal a released net keeps that net, and only the one input
    # that differs is taken further, so that a changed register gets its old logic and the new term
    def split_gate(inst, cell, pins, inputs):
        kind = re.match(r"sg13g2_(n?and|n?or)(\d)_\d+$", cell)
        if not kind or len(inputs) < 3:
            return False
        function, width = kind.group(1), int(kind.group(2))
        values = {pin: new.evaluate(pins[pin], words) for pin in inputs}
        for odd in inputs:
            rest = [values[pin] for pin in inputs if pin != odd]
            combined = rest[0]
            for value in rest[1:]:
                combined = combined & value if function.endswith("and") else combined | value
            point = old_points.get(combined)
            if point is None:
                continue
            rest_net = f"rest_of_{inst}"
            boundary[rest_net] = {"old_net": point[0], "old_driver": point[1], "invert": point[3]}
            two = {"and": "sg13g2_and2_1", "nand": "sg13g2_nand2_1", "or": "sg13g2_or2_1", "nor": "sg13g2_nor2_1"}
            output = "X" if function in ("and", "or") else "Y"
            gates[inst] = (two[function], {"A": pins[odd], "B": rest_net, output: pins[output]})
            take(pins[odd])
            return True
        return False

    # gates that a net's cone needs in front of the equivalence points, counted without taking them
    def cone_cost(net, seen):
        if net in seen or old_points.get(new.evaluate(net, words)) is not None:
            return 0
        seen.add(net)
        if new.source_key(net) is not None or net not in new.driver:
            return 10 ** 6
        inst, _ = new.driver[net]
        cell, pins = new.insts[inst]
        library = new.cells[cell]
        return 1 + sum(cone_cost(pins[pin], seen) for pin in pins if library["pins"][pin]["direction"] == "input")

    # a changed register whose new data only adds ones to its released data (or only removes them) keeps its
    # released logic, and gets one OR (or AND) with the cheapest net of the new cone that makes up the
    # difference, so that a term that the new synthesis merged into a wide mux is not rebuilt with the mux
    def split_register(name, pins):
        old_net = old_registers[name][1]["D"]
        if old_net not in old.driver:
            return False
        old_value = old.evaluate(old_net, words)
        new_value = new.evaluate(pins["D"], words)
        if old_value & ~new_value & MASK == 0:
            function, fits = "or", lambda value: old_value | value == new_value
        elif new_value & ~old_value & MASK == 0:
            function, fits = "and", lambda value: old_value & value == new_value
        else:
            return False
        best, best_cost, seen, frontier = None, None, set(), [pins["D"]]
        for _ in range(8):
            following = []
            for net in frontier:
                if net in seen or net not in new.driver or new.source_key(net) is not None:
                    continue
                seen.add(net)
                inst, _ = new.driver[net]
                cell, cell_pins = new.insts[inst]
                library = new.cells[cell]
                for pin, input_net in cell_pins.items():
                    if library["pins"][pin]["direction"] != "input":
                        continue
                    value = new.evaluate(input_net, words)
                    if value in (0, MASK) or value == new_value or not fits(value):
                        following.append(input_net)
                        continue
                    cost = cone_cost(input_net, set())
                    if best_cost is None or cost < best_cost:
                        best, best_cost = input_net, cost
                    following.append(input_net)
            frontier = following
        if best is None or best_cost >= 10 ** 6:
            return False
        inst, pin = old.driver[old_net]
        rest_net = f"released_{name}"
        boundary[rest_net] = {"old_net": old_net, "old_driver": f"{inst}/{pin}", "invert": False}
        cell = "sg13g2_or2_1" if function == "or" else "sg13g2_and2_1"
        gates[f"term_{name}"] = (cell, {"A": best, "B": rest_net, "X": pins["D"]})
        print(f"  {name}: released data {function.upper()} a new term of {best_cost} gates")
        take(best)
        return True

    outputs = {}
    for register in patched:
        cell, pins = new_registers[register["name"]]
        if register["gated"]:
            fail(f"{register['name']} is behind a clock gate in the new synthesis; its enable would need a mux")
        if not (args.split_registers and register["kind"] == "changed" and split_register(register["name"], pins)):
            take(pins["D"])
        outputs[register["name"]] = pins["D"]

    # patch module, written as expressions so that synthesis maps it onto the spare cells alone
    def port_name(net):
        return re.sub(r"\W", "_", net)

    def expression(function, pins):
        text = function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
        return re.sub(r"[A-Za-z_]\w*", lambda m: port_name(pins[m.group(0)]), text)

    lines = ["module eco_patch ("]
    declarations = []
    for net in sorted(boundary):
        declarations.append(f"  input  {port_name(net)}_point")
    for net, inst in sorted(new_q.items()):
        declarations.append(f"  input  {port_name(net)}")
    for name, net in sorted(outputs.items()):
        declarations.append(f"  output d_{port_name(name)}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    internal = set()
    for inst, (cell, pins) in gates.items():
        internal.update(pins.values())
    internal -= set(new_q)
    for net in sorted(internal):
        lines.append(f"  wire {port_name(net)};")
    for net, point in sorted(boundary.items()):
        lines.append(f"  assign {port_name(net)} = {'~' if point['invert'] else ''}{port_name(net)}_point;")
    for inst, (cell, pins) in sorted(gates.items()):
        library = new.cells[cell]
        for pin, net in sorted(pins.items()):
            if library["pins"][pin]["direction"] == "output":
                lines.append(f"  assign {port_name(net)} = {expression(library['pins'][pin]['function'], pins)};")
    for name, net in sorted(outputs.items()):
        lines.append(f"  assign d_{port_name(name)} = {port_name(net)};")
    lines.append("endmodule")
    open(args.patch, "w").write("\n".join(lines) + "\n")
    if args.barred:
        spare = set(args.spare_cells)
        open(args.barred, "w").write("\n".join(sorted(name for name in cells if name not in spare)) + "\n")

    description = {
        "registers": [dict(register, d=f"d_{port_name(register['name'])}",
                           q_net=next((net for net, inst in new_q.items() if inst == register["name"]), None),
                           q=port_name(next(net for net, inst in new_q.items() if inst == register["name"]))
                           if register["name"] in new_q.values() else None)
                      for register in patched],
        "inputs": {f"{port_name(net)}_point": point for net, point in sorted(boundary.items())},
        "gates": {inst: cell for inst, (cell, _) in sorted(gates.items())},
    }
    json.dump(description, open(args.json, "w"), indent=2)
    if args.tcl:
        open(args.tcl, "w").write(f"set patch {tcl_value(description)}\n")
    print(f"cone gates: {len(gates)}, equivalence points: {len(boundary)}")
    for net, point in sorted(boundary.items()):
        print(f"  input {port_name(net)}_point = {'not ' if point['invert'] else ''}{point['old_driver']}")
    for inst, (cell, _) in sorted(gates.items()):
        print(f"  gate {cell} {inst}")


if __name__ == "__main__":
    main()
