#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LANE_CELL = re.compile(r"^g_lane\[(\d+)\]\.u_lane\.(.+)$")
REGISTER_BIT = re.compile(r"^(.+?)(?:\[(\d+)\])?\$\w+$")

# lane registers by role
FLAG = re.compile(r"^(v_weight_valid|v_part_valid|v_sum_valid|h_window_valid|h_weight_valid|h_part_valid"
                  r"|h_sum_valid|u_div_[vh]\.valid)$")
OPERAND = re.compile(r"^g_vert\[\d+\]\.(weight|cost)$")
BEHIND = re.compile(r"^(g_vert\[\d+\]\.(num_part|den_part)|[vh]_(num|den)|u_div_[vh]\.g_stage\[\d+\]\.g_mid\.\w+"
                    r"|u_div_[vh]\.out_quot|g_horz\[\d+\]\.\w+)$")
COLUMN = re.compile(r"^(col_valid|g_col\[\d+\]\.(cand|tag)|g_next_lane\.\w+|next_tgt_weight|next_htgt_weight)$")
ROLES = (("flag", FLAG), ("operand", OPERAND), ("behind", BEHIND), ("column", COLUMN))
INPUT_VALID = "col_valid[0]"

COUNTED = ("operand", "behind")
MAX_LISTED = 12

# front nets of a lane beyond the range, toggles per net and cycle
FRONT_BAR = 0.01


class CheckError(Exception):
    pass


# liberty
LIBERTY_TOKEN = re.compile(r'(?P<group>[A-Za-z_]\w*)\s*\((?P<argument>[^()]*)\)\s*\{|(?P<close>\})'
                           r'|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;')
STATE_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        cell = None
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("group"):
                stack.append((match.group("group"), match.group("argument").strip().strip('"')))
                if stack[-1][0] == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "functions": set(), "state": False, "clock_gate": False}
                    cells[stack[-1][1]] = cell
                elif cell is not None and len(stack) == 3 and stack[-1][0] in STATE_GROUPS:
                    cell["state"] = True
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
            elif cell is not None:
                name = match.group("attribute")
                value = match.group("value").strip().strip('"')
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif len(stack) == 3 and stack[-1][0] in ("pin", "bus"):
                    if name == "direction":
                        cell["pins"][stack[-1][1]] = value
                    elif name == "function":
                        cell["functions"].add(stack[-1][1])
        if stack:
            raise CheckError(f"{path}: unbalanced braces at the end")
    for cell in cells.values():
        outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
        if cell["clock_gate"]:
            cell["kind"] = "clock_gate"
        elif cell["state"] or any(pin not in cell["functions"] for pin in outputs):
            cell["kind"] = "sequential"
        else:
            cell["kind"] = "logic"
    return cells


# netlist
NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_constant(net):
    return net.startswith("'")


def bits_of(name, bit_range):
    if bit_range is None:
        return [name]
    high, low = bit_range
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
        self.tokens = NETLIST_TOKEN.findall(text)
        self.position = 0
        self.ports = {}
        self.cells = {}
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, wanted=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if wanted is not None and token != wanted:
            raise CheckError(f"netlist: expected '{wanted}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def parse_nets(self):
        token = self.take()
        if CONSTANT.fullmatch(token):
            return ["'" + token]
        if token == "{":
            nets = []
            while True:
                nets.extend(self.parse_nets())
                separator = self.take()
                if separator == "}":
                    return nets
                if separator != ",":
                    raise CheckError(f"netlist: unexpected '{separator}' in a concatenation")
        name = plain(token)
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() != "]":
                raise CheckError(f"netlist: part select of {name} is not read")
            self.take("]")
            return [f"{name}[{bit}]"]
        if name in self.ports:
            return bits_of(name, self.ports[name]["range"])
        return [name]

    def parse(self):
        while self.peek() not in ("module", None):
            self.take()
        self.take("module")
        self.take()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                bit_range = self.parse_range()
                while True:
                    self.ports[plain(self.take())] = {"direction": token, "range": bit_range}
                    if self.take() == ";":
                        break
            elif token in ("wire", "supply0", "supply1", "tri"):
                while self.take() != ";":
                    pass
            elif token == "assign" or self.peek() == "#":
                raise CheckError(f"netlist: '{token}' statements are not read")
            else:
                self.parse_instance(token)
        if not self.cells:
            raise CheckError("netlist holds no cells")

    def parse_instance(self, cell_type):
        name = plain(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.parse_nets()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise CheckError(f"netlist: instance {name} appears twice")
        self.cells[name] = {"type": cell_type, "pins": pins}

    def input_ports(self):
        return [bit for name, port in self.ports.items() if port["direction"] == "input"
                for bit in bits_of(name, port["range"])]


# lane domains
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {net: ("port", None) for net in netlist.input_ports()}
        self.loads = defaultdict(list)
        for name, cell in netlist.cells.items():
            info = library.get(cell["type"])
            if info is None:
                if any(cell["pins"].values()):
                    raise CheckError(f"{name}: cell {cell['type']} is in no library")
                continue
            for pin, nets in cell["pins"].items():
                direction = info["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {cell['type']} has no pin {pin}")
                for net in nets:
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def kind(self, name):
        return self.library[self.netlist.cells[name]["type"]]["kind"]

    def inputs(self, name):
        cell = self.netlist.cells[name]
        pins = self.library[cell["type"]]["pins"]
        return [net for pin, nets in cell["pins"].items() if pins.get(pin) == "input"
                for net in nets if not is_constant(net)]

    def output(self, name, pin):
        nets = self.netlist.cells[name]["pins"].get(pin, [])
        if len(nets) != 1 or is_constant(nets[0]):
            raise CheckError(f"{name}: no single net on {pin}")
        return nets[0]

    def logic_driver(self, net):
        source, _ = self.driver.get(net, (None, None))
        return source if source not in (None, "port") and self.kind(source) == "logic" else None


def lane_registers(design):
    registers = {}
    gates = set()
    problems = []
    for name, cell in design.netlist.cells.items():
        match = LANE_CELL.match(name)
        if not match or cell["type"] not in design.library:
            continue
        kind = design.kind(name)
        if kind == "clock_gate":
            gates.add(name)
        elif kind == "sequential":
            bit = REGISTER_BIT.match(match.group(2))
            register = bit.group(1) if bit else match.group(2)
            role = next((role for role, pattern in ROLES if pattern.match(register)), None)
            if role is None:
                problems.append(f"{name}: lane register {register} has no role")
            registers[name] = (int(match.group(1)), role, match.group(2).split("$")[0])
    if problems:
        raise CheckError("; ".join(problems[:MAX_LISTED]))
    if not registers:
        raise CheckError("no lane registers found")
    return registers, gates


def clock_paths(design, registers, gates):
    clock_roles = defaultdict(set)
    gate_roles = defaultdict(set)
    for name, (lane, role, _) in registers.items():
        pins = [pin for pin in design.netlist.cells[name]["pins"] if pin in ("CLK", "CK")]
        if len(pins) != 1:
            raise CheckError(f"{name}: no single clock pin")
        net = design.output(name, pins[0])
        path = []
        while True:
            path.append(net)
            source, _ = design.driver.get(net, (None, None))
            if source in gates:
                gate_roles[source].add((lane, role))
                for clock_net in path:
                    clock_roles[clock_net].add((lane, role))
                break
            buffer = design.logic_driver(net)
            if buffer is None or len(design.inputs(buffer)) != 1:
                break
            net = design.inputs(buffer)[0]
    for gate, roles in gate_roles.items():
        if len(roles) != 1:
            raise CheckError(f"clock gate {gate} clocks registers of several roles: {sorted(roles)}")
    return clock_roles, gate_roles


def domain_groups(design, sources):
    # a net lies in a lane's domain when every path into it starts at that lane's operand or later registers,
    # their clock gates or constants, so it cannot change while none of those change
    groups = {}
    state = {}
    for start in design.driver:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in groups:
                stack.pop()
                continue
            if net in sources:
                groups[net] = sources[net]
                stack.pop()
                continue
            cell = design.logic_driver(net)
            if cell is None:
                groups[net] = "foreign"
                stack.pop()
                continue
            inputs = design.inputs(cell)
            pending = [item for item in inputs if item not in groups]
            if pending:
                if state.get(net) == "open" or any(state.get(item) == "open" for item in pending):
                    raise CheckError(f"combinational loop through {net}")
                state[net] = "open"
                stack.extend(pending)
                continue
            found = {groups[item] for item in inputs} - {"constant"}
            if "foreign" in found or len({group[0] for group in found}) > 1:
                groups[net] = "foreign"
            elif found:
                groups[net] = (next(iter(found))[0], "behind")
            else:
                groups[net] = "constant"
            state[net] = "done"
            stack.pop()
    return groups


def front_lanes(design, registers, groups):
    # logic that feeds only one lane's operand or later registers, such as the weight products, lies in front of
    # the registers and toggles with the shared inputs
    front = {}

    def lane_fed(net):
        if net in front:
            return front[net]
        front[net] = None
        owners = set()
        for cell, pin in design.loads.get(net, []):
            register = registers.get(cell)
            if register and register[1] in COUNTED and pin == "D":
                owners.add(register[0])
            elif design.kind(cell) == "logic":
                pins = design.library[design.netlist.cells[cell]["type"]]["pins"]
                for output_pin, direction in pins.items():
                    # an open output, as on a spare cell, reaches nothing
                    if direction == "output" and design.netlist.cells[cell]["pins"].get(output_pin):
                        owners.add(lane_fed(design.output(cell, output_pin)))
            else:
                owners.add(None)
        front[net] = owners.pop() if len(owners) == 1 else None
        return front[net]

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 20000))
    lanes = defaultdict(list)
    for net in sorted(design.driver):
        if design.logic_driver(net) and not isinstance(groups.get(net), tuple):
            lane = lane_fed(net)
            if lane is not None:
                lanes[lane].append(net)
    sys.setrecursionlimit(limit)
    return lanes


def build_probe(netlist_path, liberty_paths, scope):
    design = Design(Netlist(netlist_path), read_liberty(liberty_paths))
    registers, gates = lane_registers(design)
    clock_roles, gate_roles = clock_paths(design, registers, gates)

    sources = {}
    for name, (lane, role, _) in registers.items():
        sources[design.output(name, "Q")] = (lane, role) if role in COUNTED else "foreign"
    for gate in gates:
        roles = gate_roles.get(gate, set())
        role = next(iter(roles)) if roles else None
        sources[design.output(gate, "GCLK")] = role if role and role[1] in COUNTED else "foreign"
    groups = domain_groups(design, sources)

    # operand nets are the operand registers' outputs and their gated clocks
    lanes = sorted({lane for lane, _, _ in registers.values()})
    nets = {lane: {"flags": [], "input_valid": [], "operand": [], "behind": [], "front": []} for lane in lanes}
    for net, group in sorted(groups.items()):
        if isinstance(group, tuple):
            lane = group[0]
            operand = group[1] == "operand" or clock_roles.get(net) == {(lane, "operand")}
            nets[lane]["operand" if operand else "behind"].append(net)
    for lane, front in front_lanes(design, registers, groups).items():
        nets[lane]["front"] = front
    for name, (lane, role, register) in sorted(registers.items()):
        if role == "flag":
            nets[lane]["flags"].append(design.output(name, "Q"))
        elif register == INPUT_VALID:
            nets[lane]["input_valid"].append(design.output(name, "Q"))
    for lane in lanes:
        flags = {register for register_lane, role, register in registers.values()
                 if register_lane == lane and role == "flag"}
        if "v_weight_valid" not in flags or len(nets[lane]["input_valid"]) != 1:
            raise CheckError(f"lane {lane}: no v_weight_valid or no {INPUT_VALID} register")
        if not all(nets[lane][role] for role in COUNTED):
            raise CheckError(f"lane {lane}: no operand nets or none behind them")

    if design.netlist.ports.get("clk", {}).get("direction") != "input":
        raise CheckError("netlist has no clk input")
    names = ["clk"]
    layout = {}
    for lane in lanes:
        layout[str(lane)] = {}
        for role, role_nets in nets[lane].items():
            layout[str(lane)][role] = list(range(len(names), len(names) + len(role_nets)))
            names.extend(role_nets)
    return {"netlist": netlist_path, "scope": scope, "clock": 0, "lanes": layout, "names": names}


def write_probe(mapping, path):
    lines = [f"// generated by scripts/check_isolation.py from {mapping['netlist']}", "module isolation_probe;", ""]
    for index, net in enumerate(mapping["names"]):
        simple = re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net)
        lines.append(f"  wire p{index} = {mapping['scope']}.{net if simple else chr(92) + net + ' '};")
    lines += ["",
              "  string dump_file;",
              "",
              "  initial begin",
              "    if (!$value$plusargs(\"isolation_vcd=%s\", dump_file))",
              "      $fatal(1, \"no +isolation_vcd file\");",
              "    $dumpfile(dump_file);",
              "    $dumpvars(1, isolation_probe);",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# activity
def read_header(handle, path, count):
    codes = {}
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$var":
            match = re.fullmatch(r"p(\d+)", fields[4]) if len(fields) >= 6 else None
            if not match or fields[2] != "1" or int(match.group(1)) >= count:
                raise CheckError(f"{path}:{number}: unexpected variable: {line.strip()}")
            codes[fields[3]] = int(match.group(1))
        elif fields[0] == "$enddefinitions":
            if len(set(codes.values())) != count:
                raise CheckError(f"{path}: {count - len(set(codes.values()))} probed nets are not in the dump")
            return codes
    raise CheckError(f"{path}: the header does not end")


class Windows:
    # A window runs from one rising clk edge to the next and takes the changes on its first edge. Each valid
    # flag of a lane travels with the stage that loaded on that edge (v_weight_valid with the operand
    # registers), so a window without flags, after a window without flags, saw no stage of the lane load.
    # The earlier window covers the dividers' last stage, which has no flag of its own. Such a window is
    # isolated, and no operand or later net of the lane may change in it.
    def __init__(self, mapping):
        self.lanes = sorted(int(lane) for lane in mapping["lanes"])
        self.entries = {lane: mapping["lanes"][str(lane)] for lane in self.lanes}
        self.count = len(mapping["names"])
        self.owner = [None] * self.count
        for lane, entry in self.entries.items():
            for role in COUNTED + ("front",):
                for index in entry[role]:
                    self.owner[index] = (lane, role)
        self.values = ["x"] * self.count
        self.results = {lane: {"working": 0, "isolated": 0, "skipped": 0, "undecided": 0, "skipped_front_toggles": 0,
                               "working_toggles": Counter(), "isolated_toggles": Counter(),
                               "isolated_nets": Counter(), "skipped_front_nets": Counter()} for lane in self.lanes}
        self.previous = {lane: False for lane in self.lanes}
        self.window = None

    def open(self):
        self.window = {"flags": {lane: False for lane in self.lanes}, "valid": {lane: False for lane in self.lanes},
                       "toggled": []}

    def close(self):
        toggles = {(lane, role): [] for lane in self.lanes for role in COUNTED + ("front",)}
        for index in self.window["toggled"]:
            toggles[self.owner[index]].append(index)
        for lane in self.lanes:
            flag = self.window["flags"][lane]
            result = self.results[lane]
            if "x" in (flag, self.previous[lane]):
                result["undecided"] += 1
            elif flag or self.previous[lane]:
                result["working"] += 1
                for role in COUNTED + ("front",):
                    result["working_toggles"][role] += len(toggles[(lane, role)])
            else:
                result["isolated"] += 1
                if self.window["valid"][lane]:
                    result["skipped"] += 1
                    result["skipped_front_toggles"] += len(toggles[(lane, "front")])
                    result["skipped_front_nets"].update(toggles[(lane, "front")])
                for role in COUNTED + ("front",):
                    result["isolated_toggles"][role] += len(toggles[(lane, role)])
                for role in COUNTED:
                    result["isolated_nets"].update(toggles[(lane, role)])
            self.previous[lane] = flag

    def sample(self):
        for lane, entry in self.entries.items():
            for index in entry["flags"]:
                value = self.values[index]
                if value not in ("0", "1") or self.window["flags"][lane] == "x":
                    self.window["flags"][lane] = "x"
                elif value == "1":
                    self.window["flags"][lane] = True
            if any(self.values[index] == "1" for index in entry["input_valid"]):
                self.window["valid"][lane] = True

    def end_step(self, toggled, rising):
        if rising:
            if self.window is not None:
                self.close()
            self.open()
        if self.window is not None:
            self.window["toggled"].extend(toggled)
            self.sample()

    def read(self, path, clock):
        values = self.values
        owner = self.owner
        with open(path) as handle:
            codes = read_header(handle, path, self.count)
            dumped = set()
            in_dumpvars = False
            toggled = []
            rising = False
            for line in handle:
                head = line[0]
                if head in "01xz":
                    index = codes.get(line[1:].rstrip())
                    if index is None:
                        raise CheckError(f"{path}: unknown code in {line.strip()}")
                    if in_dumpvars:
                        dumped.add(index)
                    if values[index] != head:
                        if index == clock:
                            rising = head == "1" and values[index] == "0"
                        elif owner[index] is not None:
                            toggled.append(index)
                        values[index] = head
                elif head == "#":
                    self.end_step(toggled, rising)
                    toggled = []
                    rising = False
                elif line.startswith("$dumpvars"):
                    in_dumpvars = True
                elif line.startswith("$end"):
                    in_dumpvars = False
                elif line.strip() and not line.startswith(("$dumpall", "$dumpon", "$comment")):
                    raise CheckError(f"{path}: unparsed line: {line.strip()}")
            self.end_step(toggled, rising)
        if len(dumped) != self.count:
            raise CheckError(f"{path}: the dump does not give the start value of every probed net")
        if self.window is None:
            raise CheckError(f"{path}: clk never rose")
        self.close()
        return self.results


def rate(toggles, windows, nets):
    return toggles / (windows * nets) if windows and nets else 0.0


def measure(mapping, runs):
    lanes = sorted(int(lane) for lane in mapping["lanes"])
    failures = []
    totals = {lane: {"working": 0, "isolated": 0, "skipped": 0, "skipped_front_toggles": 0,
                     "working_toggles": Counter(), "isolated_toggles": Counter(), "isolated_nets": Counter(),
                     "skipped_front_nets": Counter()}
              for lane in lanes}
    for run, vcd_path, log_path in runs:
        with open(log_path) as handle:
            if not re.search(r"^BENCH PASS$", handle.read(), flags=re.M):
                failures.append(f"run {run}: the testbench did not end with BENCH PASS")
        results = Windows(mapping).read(vcd_path, mapping["clock"])
        for lane in lanes:
            result = results[lane]
            total = totals[lane]
            counted = sum(result["isolated_toggles"][role] for role in COUNTED)
            print(f"run {run} lane {lane}: {result['working']} working, {result['isolated']} isolated "
                  f"({result['skipped']} with valid input), {result['undecided']} undecided cycles, "
                  f"{counted} toggles isolated ({result['isolated_toggles']['operand']} on operand nets), "
                  f"{result['isolated_toggles']['front']} in front")
            if result["undecided"]:
                failures.append(f"run {run} lane {lane}: {result['undecided']} cycles with an unknown valid flag")
            if result["isolated"] == 0:
                failures.append(f"run {run} lane {lane}: no isolated cycles")
            for key in ("working", "isolated", "skipped", "skipped_front_toggles"):
                total[key] += result[key]
            for key in ("working_toggles", "isolated_toggles"):
                total[key].update(result[key])
            for index, hits in result["isolated_nets"].items():
                total["isolated_nets"][(run, index)] += hits
            for index, hits in result["skipped_front_nets"].items():
                total["skipped_front_nets"][(run, index)] += hits

    for lane in lanes:
        entry = mapping["lanes"][str(lane)]
        total = totals[lane]
        counted_nets = sum(len(entry[role]) for role in COUNTED)
        working = sum(total["working_toggles"][role] for role in COUNTED)
        isolated = sum(total["isolated_toggles"][role] for role in COUNTED)
        print(f"lane {lane}: {len(entry['operand'])} operand nets, {len(entry['behind'])} nets behind them, "
              f"{len(entry['front'])} in front of them")
        print(f"FIGURE isolation_lane{lane}_working_toggle_rate {rate(working, total['working'], counted_nets):.6f}")
        print(f"FIGURE isolation_lane{lane}_isolated_toggle_rate {rate(isolated, total['isolated'], counted_nets):.6f}")
        print(f"FIGURE isolation_lane{lane}_isolated_cycles {total['isolated']}")
        for key, windows in (("working", total["working"]), ("isolated", total["isolated"])):
            front_rate = rate(total[f"{key}_toggles"]["front"], windows, len(entry["front"]))
            print(f"FIGURE isolation_lane{lane}_front_{key}_toggle_rate {front_rate:.6f}")
        beyond_rate = rate(total["skipped_front_toggles"], total["skipped"], len(entry["front"]))
        if lane > 0 or total["skipped"]:
            print(f"FIGURE isolation_lane{lane}_front_beyond_range_toggle_rate {beyond_rate:.6f}")
        else:
            print(f"lane {lane}: never beyond the range with valid input, so the front bar has no cycles to count")

        # front bar
        # A lane beyond the range must hold the inputs of its products and differences. The bar leaves room
        # for the column compares of the lane's frame flag, which follow the shared tag and are not isolated.
        if total["skipped"] and not entry["front"]:
            failures.append(f"lane {lane}: no front nets found, so its isolation cannot be measured")
        elif total["skipped"] and beyond_rate > FRONT_BAR:
            failures.append(f"lane {lane}: front nets toggle {beyond_rate:.6f} times per net and cycle beyond the "
                            f"range, above {FRONT_BAR}")
            for (run, index), hits in total["skipped_front_nets"].most_common(MAX_LISTED):
                print(f"front toggles: run {run} lane {lane} {mapping['names'][index]} {hits}")
        if working == 0:
            failures.append(f"lane {lane}: no toggles in working cycles, so the dump shows nothing of the lane")
        if lane > 0 and total["skipped"] == 0:
            failures.append(f"lane {lane}: never beyond the range with valid input, so isolation was not exercised")
        if isolated:
            nets = {index for _, index in total["isolated_nets"]}
            failures.append(f"lane {lane}: {isolated} toggles on {len(nets)} nets while isolated, "
                            f"{total['isolated_toggles']['operand']} of them on operand nets")
            operand = set(entry["operand"])
            for (run, index), hits in total["isolated_nets"].most_common(MAX_LISTED):
                role = "operand" if index in operand else "behind"
                print(f"isolated toggles: run {run} lane {lane} {role} {mapping['names'][index]} {hits}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="operand isolation of the lanes on gate-level activity")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the probe module and the net map of a netlist")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--liberty", nargs="+", required=True)
    probe.add_argument("--scope", required=True, help="hierarchical name of the netlist's instance")
    probe.add_argument("--probe", required=True)
    probe.add_argument("--map", required=True)
    check = commands.add_parser("measure", help="count toggles in the dumps of the runs")
    check.add_argument("--map", required=True)
    check.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "VCD", "LOG"))
    arguments = parser.parse_args()

    try:
        if arguments.command == "probe":
            mapping = build_probe(arguments.netlist, arguments.liberty, arguments.scope)
            write_probe(mapping, arguments.probe)
            with open(arguments.map, "w") as handle:
                json.dump(mapping, handle)
            for lane, entry in sorted(mapping["lanes"].items()):
                print(f"lane {lane}: {len(entry['flags'])} valid flags, {len(entry['operand'])} operand nets, "
                      f"{len(entry['behind'])} behind them, {len(entry['front'])} in front of them")
            return 0
        with open(arguments.map) as handle:
            mapping = json.load(handle)
        failures = measure(mapping, arguments.run)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL isolation: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS isolation: no operand or later net of the {len(mapping['lanes'])} lanes toggles while isolated, "
          f"and no front net beyond the range more than {FRONT_BAR} times per net and cycle")
    return 0


if __name__ == "__main__":
    sys.exit(main())
