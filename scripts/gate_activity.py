#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict

from check_isolation import CheckError, Netlist, is_constant

# sg13g2_sdfrbpq cells carry no test_cell group, so their scan pins are known by name
SCAN_PINS = ("SCE", "SCD")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
LISTED = 25
# a gate open in this share of its cycles or more does not gate
ALWAYS_OPEN = 0.999


# liberty
LIBERTY_TOKEN = re.compile(r'(?P<group>[A-Za-z_]\w*)\s*\((?P<argument>[^()]*)\)\s*\{|(?P<close>\})'
                           r'|(?P<attribute>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;')
GATE_PIN_ROLES = {"clock_gate_clock_pin": "clock", "clock_gate_enable_pin": "enable",
                  "clock_gate_test_pin": "test", "clock_gate_out_pin": "out"}
SCAN_SIGNALS = ("test_scan_in", "test_scan_enable", "test_scan_enable_inverted")
PIN_LEVEL = re.compile(r"^\(?\s*(!)?\s*([A-Za-z_]\w*)\s*(')?\s*\)?$")


def new_cell():
    return {"pins": {}, "functions": {}, "ff": None, "latch": False, "clock_gate": False, "gate_pins": {},
            "scan_pins": set()}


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
                group = match.group("group")
                argument = match.group("argument").strip().strip('"')
                stack.append((group, argument))
                if group == "cell" and len(stack) == 2:
                    cell = new_cell()
                    cells[argument] = cell
                elif cell is not None and len(stack) == 3 and group in ("ff", "ff_bank"):
                    cell["ff"] = {"state": argument.split(",")[0].strip(), "bank": group == "ff_bank"}
                elif cell is not None and len(stack) == 3 and group in ("latch", "latch_bank", "statetable"):
                    cell["latch"] = True
            elif match.group("close"):
                if not stack:
                    raise CheckError(f"{path}: unbalanced braces")
                stack.pop()
                if len(stack) < 2:
                    cell = None
            elif cell is not None:
                name = match.group("attribute")
                value = match.group("value").strip().strip('"')
                groups = [group for group, _ in stack]
                if len(stack) == 2 and name == "clock_gating_integrated_cell":
                    cell["clock_gate"] = True
                elif len(stack) == 3 and groups[2] in ("ff", "ff_bank"):
                    cell["ff"][name] = value
                elif len(stack) == 3 and groups[2] in ("pin", "bus"):
                    pin = stack[2][1]
                    if name == "direction":
                        cell["pins"][pin] = value
                    elif name == "function":
                        cell["functions"][pin] = value
                    elif name in GATE_PIN_ROLES and value == "true":
                        cell["gate_pins"][GATE_PIN_ROLES[name]] = pin
                elif len(stack) == 4 and groups[2] == "test_cell" and groups[3] == "pin":
                    if name == "signal_type" and value in SCAN_SIGNALS:
                        cell["scan_pins"].add(stack[3][1])
        if stack:
            raise CheckError(f"{path}: unbalanced braces at the end")
    return cells


def pin_level(expression, cell_name, what):
    match = PIN_LEVEL.match(expression)
    if not match:
        raise CheckError(f"{cell_name}: {what} '{expression}' is not a single pin")
    return match.group(2), not (match.group(1) or match.group(3))


def flop_pins(cell_name, cell):
    ff = cell["ff"]
    if ff["bank"]:
        raise CheckError(f"{cell_name}: multi-bit flops are not read")
    clock, rising = pin_level(ff.get("clocked_on", ""), cell_name, "clocked_on")
    if not rising:
        raise CheckError(f"{cell_name}: flops clocked on the falling edge are not read")
    inputs = {pin for pin, direction in cell["pins"].items() if direction == "input"}
    used = set(re.findall(r"[A-Za-z_]\w*", ff.get("next_state", "")))
    scan = cell["scan_pins"] or set(SCAN_PINS)
    data = sorted((used & inputs) - scan)
    if len(data) != 1:
        raise CheckError(f"{cell_name}: next_state '{ff.get('next_state')}' has no single functional data pin")
    outputs = [pin for pin, function in cell["functions"].items() if function == ff["state"]]
    if len(outputs) != 1:
        raise CheckError(f"{cell_name}: no single output carries {ff['state']}")
    holds = [pin_level(ff[key], cell_name, key) for key in ("clear", "preset") if key in ff]
    return {"clock": clock, "data": data[0], "output": outputs[0], "holds": holds}


def through_cell(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or cell["ff"] or cell["latch"]:
        return None
    function = cell["functions"].get(outputs[0], "").replace(" ", "")
    pin = inputs[0]
    if function in (pin, f"({pin})"):
        return inputs[0], outputs[0], False
    if function in (f"!{pin}", f"{pin}'", f"(!{pin})", f"({pin}')", f"!({pin})"):
        return inputs[0], outputs[0], True
    return None


# gates and their flops
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in netlist.ports.items():
            if port["direction"] == "input":
                for bit in ports_bits(name, port):
                    self.driver[bit] = ("port", bit)
        for name, instance in netlist.cells.items():
            cell = library.get(instance["type"])
            if cell is None:
                if any(instance["pins"].values()):
                    raise CheckError(f"{name}: cell {instance['type']} is in no library")
                continue
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {instance['type']} has no pin {pin}")
                for net in nets:
                    if is_constant(net):
                        continue
                    if direction == "output":
                        if net in self.driver:
                            raise CheckError(f"net {net} has two drivers")
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def cell(self, name):
        return self.library[self.netlist.cells[name]["type"]]

    def net(self, name, pin):
        nets = self.netlist.cells[name]["pins"].get(pin, [])
        if len(nets) != 1:
            raise CheckError(f"{name}: no single net on {pin}")
        return nets[0]

    def source(self, net, through_inverters):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, net, inversions
            through = through_cell(self.cell(driver[0]))
            if through is None or (through[2] and not through_inverters):
                return driver, net, inversions
            inversions += through[2]
            net = self.net(driver[0], through[0])
        raise CheckError(f"buffer loop through {net}")

    def clock_loads(self, net):
        flops, gates = [], []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                cell = self.cell(name)
                through = through_cell(cell)
                if through:
                    pending.append((self.net(name, through[1]), inversions + through[2]))
                    continue
                if cell["clock_gate"] and pin == cell["gate_pins"].get("clock"):
                    kind = gates
                elif cell["ff"] and pin == flop_pins(self.netlist.cells[name]["type"], cell)["clock"]:
                    kind = flops
                else:
                    raise CheckError(f"gated clock net {net} reaches pin {pin} of {name} "
                                     f"({self.netlist.cells[name]['type']}), whose need cannot be judged")
                if inversions % 2:
                    raise CheckError(f"{name} takes a gated clock through an odd number of inverters")
                kind.append(name)
        return sorted(flops), sorted(gates)


def ports_bits(name, port):
    if port["range"] is None:
        return [name]
    high, low = port["range"]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def unit_of(name):
    parts = name.split(".")[:-1]
    prefix = parts[:2] if parts and parts[0].startswith("g_") else parts[:1]
    if len(prefix) >= len(parts):
        return "(top)"
    return ".".join(prefix)


def find_gates(design, clocks):
    gates = {}
    for name, instance in design.netlist.cells.items():
        cell = design.library.get(instance["type"])
        if cell is None or not cell["clock_gate"]:
            continue
        pins = cell["gate_pins"]
        if not {"clock", "enable", "out"} <= set(pins):
            raise CheckError(f"{instance['type']}: the Liberty does not name its clock, enable and output pins")
        gates[name] = {"cell": instance["type"], "pins": pins}
    if not gates:
        raise CheckError("the netlist holds no integrated clock gates")

    for name, gate in gates.items():
        driver, net, inversions = design.source(design.net(name, gate["pins"]["clock"]), True)
        if inversions % 2:
            raise CheckError(f"{name}: clock pin behind an odd number of inverters")
        if driver is not None and driver[0] == "port" and net in clocks:
            gate["parent"] = None
            gate["clock"] = net
        elif driver is not None and driver[0] in gates and driver[1] == gates[driver[0]]["pins"]["out"]:
            gate["parent"] = driver[0]
        else:
            raise CheckError(f"{name}: clock pin traces to {net}, neither a listed clock nor a clock gate")
        enable = design.netlist.cells[name]["pins"].get(gate["pins"]["enable"], [])
        if len(enable) != 1:
            raise CheckError(f"{name}: no single net on the enable pin")
        gate["enable"] = enable[0]
        source_driver, source, _ = design.source(enable[0], False)
        if source_driver is not None and source_driver[0] != "port" and design.cell(source_driver[0])["ff"]:
            # a register output renamed by the router is named by its flop
            source = source_driver[0].split("$")[0]
        gate["enable_source"] = source if not is_constant(enable[0]) else enable[0]
        gate["flops"], gate["children"] = design.clock_loads(design.net(name, gate["pins"]["out"]))

    # parents first
    order = []
    placed = set()

    def place(name, depth):
        if depth > len(gates):
            raise CheckError(f"clock gates in a loop at {name}")
        parent = gates[name]["parent"]
        if parent is not None and parent not in placed:
            place(parent, depth + 1)
        if name not in placed:
            if parent is not None:
                gates[name]["clock"] = gates[parent]["clock"]
            placed.add(name)
            order.append(name)

    for name in sorted(gates):
        place(name, 0)
    for name, gate in gates.items():
        if gate["parent"] is not None and name not in gates[gate["parent"]]["children"]:
            raise CheckError(f"{name}: its parent {gate['parent']} does not list it")
    return order, gates


def reference(scope, instance, pin=None):
    name = instance if SIMPLE_NAME.fullmatch(instance) else f"\\{instance} "
    return f"{scope}.{name}" + (f".{pin}" if pin else "")


def build_probe(netlist_path, liberty_paths, scope, clock_resets, handshakes):
    netlist = Netlist(netlist_path)
    design = Design(netlist, read_liberty(liberty_paths))
    clocks = [clock for clock, _ in clock_resets]
    for port in clocks + [reset for _, reset in clock_resets] + [port for _, valid, ready in handshakes
                                                                 for port in (valid, ready)]:
        if port not in netlist.ports:
            raise CheckError(f"the netlist has no port {port}")
    order, gates = find_gates(design, clocks)
    order.sort(key=lambda name: clocks.index(gates[name]["clock"]))
    index = {name: position for position, name in enumerate(order)}
    entries = []
    for name in order:
        gate = gates[name]
        flops = []
        for flop in gate["flops"]:
            cell_type = netlist.cells[flop]["type"]
            flops.append({"name": flop, **flop_pins(cell_type, design.library[cell_type])})
        entries.append({"name": name, "cell": gate["cell"], "pins": gate["pins"], "unit": unit_of(name),
                        "clock": gate["clock"], "enable": gate["enable"], "enable_source": gate["enable_source"],
                        "parent": None if gate["parent"] is None else index[gate["parent"]],
                        "children": [index[child] for child in gate["children"]], "flops": flops})
    flop_count = sum(len(entry["flops"]) for entry in entries)
    return {"netlist": netlist_path, "scope": scope, "clocks": [list(pair) for pair in clock_resets],
            "handshakes": [list(triple) for triple in handshakes], "gates": entries, "flops": flop_count}


def write_probe(mapping, path):
    scope = mapping["scope"]
    gates = mapping["gates"]
    lines = [f"// generated by scripts/gate_activity.py from {mapping['netlist']}",
             "module gate_activity_probe;",
             "",
             f"  localparam int GATES = {len(gates)};",
             f"  localparam int HANDSHAKES = {len(mapping['handshakes'])};",
             "  localparam int STRIDE = 1 + HANDSHAKES + 2 * GATES;",
             ""]
    for position, (clock, reset) in enumerate(mapping["clocks"]):
        lines.append(f"  wire clock_{position} = {scope}.{clock};")
        lines.append(f"  wire reset_{position} = {scope}.{reset};")
    for position, (_, valid, ready) in enumerate(mapping["handshakes"]):
        lines.append(f"  wire handshake_{position} = {scope}.{valid} & {scope}.{ready};")
    lines.append("")

    for position, gate in enumerate(gates):
        pins = gate["pins"]
        lines.append(f"  // {gate['name']}")
        lines.append(f"  wire enable_{position} = {reference(scope, gate['name'], pins['enable'])};")
        test = reference(scope, gate["name"], pins["test"]) if "test" in pins else "1'b0"
        lines.append(f"  wire test_{position} = {test};")
        flops = gate["flops"]
        if flops:
            width = len(flops)
            data = ", ".join(reference(scope, flop["name"], flop["data"]) for flop in flops)
            state = ", ".join(reference(scope, flop["name"], flop["output"]) for flop in flops)
            free = []
            for flop in flops:
                # a flop whose clear or preset acts cannot take a new value
                terms = [("~" if high else "") + reference(scope, flop["name"], pin) for pin, high in flop["holds"]]
                free.append(" & ".join(terms) if terms else "1'b1")
            lines.append(f"  wire [{width - 1}:0] data_{position} = {{{data}}};")
            lines.append(f"  wire [{width - 1}:0] state_{position} = {{{state}}};")
            lines.append(f"  wire [{width - 1}:0] free_{position} = {{{', '.join(free)}}};")
            lines.append(f"  wire change_{position} = |((data_{position} ^ state_{position}) & free_{position});")
        else:
            lines.append(f"  wire change_{position} = 1'b0;")
    lines += ["",
              "  longint unsigned cycles [GATES];",
              "  longint unsigned open_cycles [GATES];",
              "  longint unsigned load_cycles [GATES];",
              "  longint unsigned beyond_cycles [GATES];",
              "  longint unsigned closed_change_cycles [GATES];",
              "  longint unsigned test_cycles [GATES];",
              "  longint unsigned unknown_cycles [GATES];",
              "  logic open_now [GATES];",
              "  logic take_now [GATES];",
              "  int window_open [GATES];",
              "  int window_load [GATES];",
              "  int window_handshake [HANDSHAKES];",
              "  int window_cycles;",
              "  int window_length;",
              "  int history [$];",
              "  string counts_file;",
              "",
              "  initial begin",
              "    if (!$value$plusargs(\"gate_activity_counts=%s\", counts_file))",
              "      $fatal(1, \"no +gate_activity_counts file\");",
              "    if (!$value$plusargs(\"gate_activity_window=%d\", window_length))",
              "      window_length = 100;",
              "    window_cycles = 0;",
              "    for (int gate = 0; gate < GATES; gate++) begin",
              "      cycles[gate] = 0;",
              "      open_cycles[gate] = 0;",
              "      load_cycles[gate] = 0;",
              "      beyond_cycles[gate] = 0;",
              "      closed_change_cycles[gate] = 0;",
              "      test_cycles[gate] = 0;",
              "      unknown_cycles[gate] = 0;",
              "      window_open[gate] = 0;",
              "      window_load[gate] = 0;",
              "    end",
              "    for (int handshake = 0; handshake < HANDSHAKES; handshake++)",
              "      window_handshake[handshake] = 0;",
              "  end",
              "",
              "  function automatic void count(int gate, logic change, logic test);",
              "    cycles[gate]++;",
              "    if (test !== 1'b0)",
              "      test_cycles[gate]++;",
              "    if (open_now[gate] === 1'b1) begin",
              "      open_cycles[gate]++;",
              "      window_open[gate]++;",
              "      if (take_now[gate] === 1'b1) begin",
              "        load_cycles[gate]++;",
              "        window_load[gate]++;",
              "      end else if (take_now[gate] === 1'b0)",
              "        beyond_cycles[gate]++;",
              "      else",
              "        unknown_cycles[gate]++;",
              "    end else if (open_now[gate] === 1'b0) begin",
              "      if (change === 1'b1)",
              "        closed_change_cycles[gate]++;",
              "      else if (change !== 1'b0)",
              "        unknown_cycles[gate]++;",
              "    end else",
              "      unknown_cycles[gate]++;",
              "  endfunction",
              "",
              "  function automatic void close_window();",
              "    history.push_back(window_cycles);",
              "    for (int handshake = 0; handshake < HANDSHAKES; handshake++)",
              "      history.push_back(window_handshake[handshake]);",
              "    for (int gate = 0; gate < GATES; gate++)",
              "      history.push_back(window_open[gate]);",
              "    for (int gate = 0; gate < GATES; gate++)",
              "      history.push_back(window_load[gate]);",
              "    window_cycles = 0;",
              "    for (int handshake = 0; handshake < HANDSHAKES; handshake++)",
              "      window_handshake[handshake] = 0;",
              "    for (int gate = 0; gate < GATES; gate++) begin",
              "      window_open[gate] = 0;",
              "      window_load[gate] = 0;",
              "    end",
              "  endfunction",
              ""]

    # the enable is read on the rising edge, before the flops take their values, which is the value
    # that the gate's latch holds through the high phase
    for position, (clock, _) in enumerate(mapping["clocks"]):
        members = [index for index, gate in enumerate(gates) if gate["clock"] == clock]
        if not members:
            continue
        lines += [f"  always @(posedge clock_{position})",
                  f"    if (reset_{position} === 1'b1) begin"]
        for index in members:
            parent = gates[index]["parent"]
            enable = f"(enable_{index} | test_{index})"
            lines.append(f"      open_now[{index}] = {enable}" + (f" & open_now[{parent}];" if parent is not None
                                                                else ";"))
        for index in sorted(members, key=lambda member: -depth(gates, member)):
            children = "".join(f" | take_now[{child}]" for child in gates[index]["children"])
            lines.append(f"      take_now[{index}] = open_now[{index}] & (change_{index}{children});")
        for index in members:
            lines.append(f"      count({index}, change_{index}, test_{index});")
        if position == 0:
            for handshake in range(len(mapping["handshakes"])):
                lines.append(f"      if (handshake_{handshake} === 1'b1)")
                lines.append(f"        window_handshake[{handshake}]++;")
            lines += ["      window_cycles++;",
                      "      if (window_cycles == window_length)",
                      "        close_window();"]
        lines += ["    end", ""]

    lines += ["  final begin",
              "    int file;",
              "    if (window_cycles > 0)",
              "      close_window();",
              "    file = $fopen(counts_file, \"w\");",
              "    if (file == 0)",
              "      $display(\"gate_activity_probe: cannot write %s\", counts_file);",
              "    else begin",
              "      $fwrite(file, \"# written by the probe of scripts/gate_activity.py\\n\");",
              "      $fwrite(file, \"gates %0d handshakes %0d window %0d\\n\", GATES, HANDSHAKES, window_length);",
              "      for (int gate = 0; gate < GATES; gate++)",
              "        $fwrite(file, \"gate %0d %0d %0d %0d %0d %0d %0d %0d\\n\", gate, cycles[gate], open_cycles[gate],",
              "                load_cycles[gate], beyond_cycles[gate], closed_change_cycles[gate], test_cycles[gate],",
              "                unknown_cycles[gate]);",
              "      for (int window = 0; window < history.size() / STRIDE; window++) begin",
              "        $fwrite(file, \"window\");",
              "        for (int item = 0; item < STRIDE; item++)",
              "          $fwrite(file, \" %0d\", history[window * STRIDE + item]);",
              "        $fwrite(file, \"\\n\");",
              "      end",
              "      $fwrite(file, \"end\\n\");",
              "      $fclose(file);",
              "    end",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def depth(gates, index):
    steps = 0
    while gates[index]["parent"] is not None:
        index = gates[index]["parent"]
        steps += 1
    return steps


# counts
COUNT_FIELDS = ("cycles", "open", "load", "beyond", "closed_change", "test", "unknown")


def read_counts(path, mapping):
    gate_count = len(mapping["gates"])
    handshake_count = len(mapping["handshakes"])
    counts = {}
    windows = []
    ended = False
    window_length = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if ended:
                raise CheckError(f"{path}:{number}: text after the end line")
            try:
                if fields[0] == "gates" and len(fields) == 6 and fields[2] == "handshakes" and fields[4] == "window":
                    if int(fields[1]) != gate_count or int(fields[3]) != handshake_count:
                        raise CheckError(f"{path}: {fields[1]} gates and {fields[3]} handshakes, the map has "
                                         f"{gate_count} and {handshake_count}")
                    window_length = int(fields[5])
                elif fields[0] == "gate" and len(fields) == 2 + len(COUNT_FIELDS):
                    index = int(fields[1])
                    if not 0 <= index < gate_count or index in counts:
                        raise CheckError(f"{path}:{number}: gate {index} is unknown or given twice")
                    counts[index] = dict(zip(COUNT_FIELDS, (int(field) for field in fields[2:])))
                elif fields[0] == "window" and len(fields) == 2 + handshake_count + 2 * gate_count:
                    values = [int(field) for field in fields[1:]]
                    windows.append({"cycles": values[0], "handshakes": values[1:1 + handshake_count],
                                    "open": values[1 + handshake_count:1 + handshake_count + gate_count],
                                    "load": values[1 + handshake_count + gate_count:]})
                elif fields == ["end"]:
                    ended = True
                else:
                    raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    if window_length is None:
        raise CheckError(f"{path}: no header line")
    if not ended:
        raise CheckError(f"{path}: no end line, the file is cut short")
    missing = [mapping["gates"][index]["name"] for index in range(gate_count) if index not in counts]
    if missing:
        raise CheckError(f"{path}: no counts for {len(missing)} gates, the first {missing[0]}")
    for index, count in counts.items():
        name = mapping["gates"][index]["name"]
        if count["cycles"] == 0:
            raise CheckError(f"{path}: gate {name} counted zero cycles")
        if count["open"] + count["closed_change"] > count["cycles"] or \
                count["load"] + count["beyond"] > count["open"]:
            raise CheckError(f"{path}: the counts of gate {name} do not add up")
    return counts, windows, window_length


def bench_passed(path):
    with open(path) as handle:
        return re.search(r"^BENCH PASS$", handle.read(), flags=re.M) is not None


def enable_text(gate):
    if gate["enable_source"] != gate["enable"]:
        return f"{gate['enable']} (from {gate['enable_source']})"
    return gate["enable"]


def gate_rows(mapping, counts):
    rows = []
    for index, gate in enumerate(mapping["gates"]):
        count = counts[index]
        cycles = count["cycles"]
        flops = len(gate["flops"])
        beyond = count["beyond"] / cycles
        rows.append({"index": index, "gate": gate, "count": count, "flops": flops, "open": count["open"] / cycles,
                     "load": count["load"] / cycles, "beyond": beyond, "waste": flops * beyond})
    return rows


def print_table(run, rows):
    print(f"run {run}")
    print(f"{'rank':>4}  {'gate':<48} {'unit':<17} {'clock':<5} {'flops':>5} {'gates':>5} {'open':>6} {'load':>6} "
          f"{'beyond':>6} {'waste':>7}  enable")
    ordered = sorted(rows, key=lambda row: (-row["waste"], -row["beyond"], row["gate"]["name"]))
    for rank, row in enumerate(ordered, 1):
        gate = row["gate"]
        print(f"{rank:>4}  {gate['name']:<48} {gate['unit']:<17} {gate['clock']:<5} {row['flops']:>5} "
              f"{len(gate['children']):>5} {row['open']:>6.3f} {row['load']:>6.3f} {row['beyond']:>6.3f} "
              f"{row['waste']:>7.3f}  {enable_text(gate)}")


def line_times(run, mapping, rows, windows, window_length, line_cycles):
    # line times start at the window of the first transfer on the first handshake and are named by the
    # handshakes that transfer in them
    if line_cycles % window_length:
        raise CheckError(f"the line time of {line_cycles} cycles is no multiple of the {window_length}-cycle window")
    names = [name for name, _, _ in mapping["handshakes"]]
    if not names:
        raise CheckError("line times need a handshake in the map")
    per_line = line_cycles // window_length
    first = next((position for position, window in enumerate(windows) if window["handshakes"][0]), None)
    classes = defaultdict(list)
    lines = defaultdict(int)
    if first is None:
        classes["before"] = list(range(len(windows)))
    else:
        classes["before"] = list(range(first))
        whole = (len(windows) - first) // per_line
        for line in range(whole):
            members = list(range(first + line * per_line, first + (line + 1) * per_line))
            taken = [name for position, name in enumerate(names)
                     if any(windows[member]["handshakes"][position] for member in members)]
            name = "+".join(taken) if taken else "none"
            classes[name].extend(members)
            lines[name] += 1
        classes["after"] = list(range(first + whole * per_line, len(windows)))
    total = sum(window["cycles"] for window in windows)
    described = ", ".join(f"{count} with {name}" for name, count in sorted(lines.items()))
    print(f"run {run} line times of {line_cycles} cycles from the first {names[0]} transfer: {described or 'none'}")
    flops = [row["flops"] for row in rows]
    for name, members in classes.items():
        cycles = sum(windows[position]["cycles"] for position in members)
        opened = sum(flops[gate] * windows[position]["open"][gate] for position in members
                     for gate in range(len(flops)))
        rate = opened / cycles if cycles else 0.0
        print(f"run {run} {name}: {cycles} cycles, {rate:.3f} open flop-cycles per cycle, "
              f"{opened / total:.3f} per cycle of the run")
        print(f"FIGURE gate_activity_{run}_{name.replace('+', '_')}_open_flop_cycles_per_cycle {rate:.3f}")
    cycles = sum(windows[position]["cycles"] for position in classes["none"])
    if not cycles:
        return
    open_rows = []
    for gate in range(len(flops)):
        opened = sum(windows[position]["open"][gate] for position in classes["none"])
        loaded = sum(windows[position]["load"][gate] for position in classes["none"])
        if opened:
            open_rows.append((flops[gate] * opened, gate, opened, loaded))
    print(f"run {run}: {len(open_rows)} gates open in line times without a transfer")
    for flop_cycles, gate, opened, loaded in sorted(open_rows, reverse=True)[:LISTED]:
        entry = mapping["gates"][gate]
        print(f"no transfer: {entry['name']:<48} {entry['unit']:<17} {flops[gate]:>5} flops, "
              f"open in {opened / cycles:.4f} and loading in {loaded / cycles:.4f} of the cycles, "
              f"{flop_cycles / total:.3f} flop-cycles per cycle of the run, enable {enable_text(entry)}")


def measure(mapping, runs, line_cycles):
    # totals are per cycle of the first clock, where a gate of another clock adds its own edges
    failures = []
    reference_clock = mapping["clocks"][0][0]
    for run, counts_path, log_path in runs:
        if not bench_passed(log_path):
            failures.append(f"run {run}: the bench log {log_path} has no BENCH PASS")
        try:
            counts, windows, window_length = read_counts(counts_path, mapping)
        except (OSError, CheckError) as error:
            failures.append(f"run {run}: {error}")
            continue
        rows = gate_rows(mapping, counts)
        print_table(run, rows)
        unknown = sum(row["count"]["unknown"] for row in rows)
        test = sum(row["count"]["test"] for row in rows)
        if unknown:
            failures.append(f"run {run}: {unknown} gate-cycles with an unknown enable or data")
        if test:
            failures.append(f"run {run}: the test enable was high in {test} gate-cycles, so the functional data "
                            f"pins do not decide")
        cycles = max(row["count"]["cycles"] for row in rows if row["gate"]["clock"] == reference_clock)
        flops = sum(row["flops"] for row in rows)

        def per_cycle(key):
            return sum(row["flops"] * row["count"][key] for row in rows) / cycles

        closed_change = sum(row["count"]["closed_change"] for row in rows)
        always = [row for row in rows if row["open"] >= ALWAYS_OPEN]
        print(f"total {run}: {len(rows)} gates, {flops} flops behind them, {cycles} {reference_clock} cycles, "
              f"{per_cycle('open'):.3f} open, {per_cycle('load'):.3f} load and {per_cycle('beyond'):.3f} wasted "
              f"flop-cycles per {reference_clock} cycle, {closed_change} gate-cycles closed with a flop's D unlike Q")
        for row in always:
            print(f"FLAG {run} {row['gate']['name']} open in {row['count']['open']} of {row['count']['cycles']} "
                  f"cycles, open beyond need in {row['beyond']:.3f}, enable {enable_text(row['gate'])}")
        print(f"FIGURE gate_activity_{run}_cycles {cycles}")
        print(f"FIGURE gate_activity_{run}_open_flop_cycles_per_cycle {per_cycle('open'):.3f}")
        print(f"FIGURE gate_activity_{run}_load_flop_cycles_per_cycle {per_cycle('load'):.3f}")
        print(f"FIGURE gate_activity_{run}_wasted_flop_cycles_per_cycle {per_cycle('beyond'):.3f}")
        print(f"FIGURE gate_activity_{run}_closed_change_gate_cycles {closed_change}")
        print(f"FIGURE gate_activity_{run}_always_open_gates {len(always)}")
        if line_cycles:
            line_times(run, mapping, rows, windows, window_length, line_cycles)
    return failures


def main():
    parser = argparse.ArgumentParser(description="clock gate activity against the loads of the gated flops")
    commands = parser.add_subparsers(dest="command", required=True)
    probe = commands.add_parser("probe", help="write the probe module and the gate map of a netlist")
    probe.add_argument("--netlist", required=True)
    probe.add_argument("--liberty", nargs="+", required=True)
    probe.add_argument("--scope", required=True, help="hierarchical name of the netlist's instance")
    probe.add_argument("--clock", nargs=2, action="append", required=True, metavar=("PORT", "RESET"),
                       help="clock port and its active-low reset port, the first one sets the windows")
    probe.add_argument("--handshake", nargs=3, action="append", default=[], metavar=("NAME", "VALID", "READY"))
    probe.add_argument("--probe", required=True)
    probe.add_argument("--map", required=True)
    check = commands.add_parser("measure", help="tabulate the counts of the runs")
    check.add_argument("--map", required=True)
    check.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "COUNTS", "LOG"))
    check.add_argument("--line-cycles", type=int, default=0)
    arguments = parser.parse_args()

    try:
        if arguments.command == "probe":
            mapping = build_probe(arguments.netlist, arguments.liberty, arguments.scope, arguments.clock,
                                  arguments.handshake)
            write_probe(mapping, arguments.probe)
            with open(arguments.map, "w") as handle:
                json.dump(mapping, handle, indent=1)
            nested = sum(gate["parent"] is not None for gate in mapping["gates"])
            for clock, _ in mapping["clocks"]:
                members = [gate for gate in mapping["gates"] if gate["clock"] == clock]
                print(f"clock {clock}: {len(members)} gates, {sum(len(gate['flops']) for gate in members)} flops")
            print(f"{len(mapping['gates'])} gates ({nested} behind another gate), {mapping['flops']} flops behind them")
            return 0
        with open(arguments.map) as handle:
            mapping = json.load(handle)
        failures = measure(mapping, arguments.run, arguments.line_cycles)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL gate_activity: {error}")
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS gate_activity: {len(mapping['gates'])} gates in {len(arguments.run)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
