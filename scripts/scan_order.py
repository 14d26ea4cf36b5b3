#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"

# cells a link may pass through: input pin, and each output pin with whether it inverts
THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", {"X": False}),
    (re.compile(r"sg13g2_inv_\d+$"), "A", {"Y": True}),
    (re.compile(r"sg13g2_dl[hl]r?q?_\d+$"), "D", {"Q": False, "Q_N": True}),
]

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)"
                   r"|([A-Za-z_][\w$]*)|([()\[\]{}.,;:=#]))", re.S)
KINDS = [None, "comment", "escaped", "constant", "number", "name", "symbol"]
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    def __init__(self, offset, message):
        super().__init__(message)
        self.offset = offset


class Netlist:
    def __init__(self, text):
        self.text = text
        self.position = 0
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        self.nets = {}
        self.advance()
        self.parse()

    def advance(self):
        while True:
            match = TOKEN.match(self.text, self.position)
            if match is None:
                rest = self.text[self.position:]
                if rest.strip():
                    offset = self.position + len(rest) - len(rest.lstrip())
                    raise NetlistError(offset, "unexpected character %r" % self.text[offset])
                self.token = ("end", "", len(self.text))
                return
            self.position = match.end()
            kind = KINDS[match.lastindex]
            if kind != "comment":
                self.token = (kind, match.group(match.lastindex), match.start(match.lastindex))
                return

    def expect(self, value):
        if self.token[0] not in ("symbol", "name") or self.token[1] != value:
            raise NetlistError(self.token[2], "expected '%s', found '%s'" % (value, self.token[1]))
        self.advance()

    def take(self, *kinds):
        kind, value, offset = self.token
        if kind not in kinds:
            raise NetlistError(offset, "expected a %s, found '%s'" % (" or ".join(kinds), value))
        self.advance()
        return value

    def at(self, value):
        return self.token[0] == "symbol" and self.token[1] == value

    def width(self):
        if not self.at("["):
            return None
        self.advance()
        high = int(self.take("number"))
        self.expect(":")
        low = int(self.take("number"))
        self.expect("]")
        if low != 0:
            raise NetlistError(self.token[2], "range [%d:%d] does not end at 0" % (high, low))
        return high + 1

    # a net is a name, a bit of a bus, a constant or a concatenation of these
    def expression(self):
        kind, value, offset = self.token
        if self.at("{"):
            self.advance()
            parts = [self.expression()]
            while self.at(","):
                self.advance()
                parts.append(self.expression())
            self.expect("}")
            return tuple(parts)
        if kind in ("constant", "number"):
            self.advance()
            return value
        if kind not in ("name", "escaped"):
            raise NetlistError(offset, "expected a net, found '%s'" % value)
        self.advance()
        if not self.at("["):
            return value
        self.advance()
        index = self.take("number")
        self.expect("]")
        return "%s%s[%s]" % (value, " " if kind == "escaped" else "", index)

    def parse(self):
        self.expect("module")
        self.take("name", "escaped")
        self.expect("(")
        if not self.at(")"):
            self.take("name", "escaped")
            while self.at(","):
                self.advance()
                self.take("name", "escaped")
        self.expect(")")
        self.expect(";")

        while True:
            kind, value, offset = self.token
            if kind == "name" and value == "endmodule":
                self.advance()
                break
            if kind == "name" and value in DIRECTIONS | {"wire"}:
                self.advance()
                width = self.width()
                names = [self.take("name", "escaped")]
                while self.at(","):
                    self.advance()
                    names.append(self.take("name", "escaped"))
                self.expect(";")
                if value in DIRECTIONS:
                    for name in names:
                        self.ports[name] = (value, width)
                continue
            if kind == "name" and value == "assign":
                self.advance()
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                if isinstance(target, tuple) or isinstance(source, tuple):
                    raise NetlistError(offset, "assign of a concatenation")
                self.aliases[target] = (source, offset)
                continue
            if kind not in ("name", "escaped"):
                raise NetlistError(offset, "expected a statement, found '%s'" % value)

            master = value
            self.advance()
            name = self.take("name", "escaped")
            if name in self.instances:
                raise NetlistError(offset, "instance %s appears twice" % name)
            pins = {}
            self.expect("(")
            while not self.at(")"):
                if pins:
                    self.expect(",")
                self.expect(".")
                pin = self.take("name", "escaped")
                if pin in pins:
                    raise NetlistError(offset, "pin %s of %s connected twice" % (pin, name))
                self.expect("(")
                pins[pin] = None if self.at(")") else self.expression()
                self.expect(")")
            self.advance()
            self.expect(";")
            self.instances[name] = (master, pins)

        if self.token[0] != "end":
            raise NetlistError(self.token[2], "text after endmodule")

        for target, (source, offset) in self.aliases.items():
            seen = {target}
            while source in self.aliases:
                if source in seen:
                    raise NetlistError(offset, "assign loop through %s" % source)
                seen.add(source)
                source = self.aliases[source][0]
            self.nets[target] = source

    def resolve(self, net):
        return self.nets.get(net, net)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def is_constant(net):
    return net[0].isdigit()


def read_report(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        raise ValueError("%s does not begin with the header 'chain clock length first last'" % path)
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise ValueError("%s line %d cannot be parsed: %s" % (path, number, line))
        if int(fields[0]) != len(rows):
            raise ValueError("%s line %d holds chain %s, expected chain %d" % (path, number, fields[0], len(rows)))
        # the report writes the names of the layout database, whose brackets carry a backslash
        first, last = (re.sub(r"\\(.)", r"\1", name) for name in fields[3:5])
        rows.append((int(fields[0]), fields[1], int(fields[2]), first, last))
    if not rows:
        raise ValueError("%s holds no chain" % path)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--scan-flop", action="append", required=True, help="scan flop master")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report = read_report(args.chains)
        text = open(args.netlist).read()
    except (OSError, ValueError) as error:
        print("error: %s" % error)
        return 1
    try:
        netlist = Netlist(text)
    except NetlistError as error:
        line = text.count("\n", 0, error.offset) + 1
        print("error: %s line %d cannot be parsed: %s: %s" % (args.netlist, line, error,
                                                               text.splitlines()[line - 1].strip()[:200]))
        return 1
    instances = netlist.instances
    scan_masters = set(args.scan_flop)

    errors = []
    for port, direction in (("scan_in", "input"), ("scan_out", "output")):
        if netlist.ports.get(port) != (direction, len(report)):
            errors.append("port %s is not an %s of %d bits, one for each chain of the report" % (port, direction, len(report)))
    if errors:
        print("\n".join("error: " + error for error in errors))
        return 1
    scan_outputs = {netlist.resolve("scan_out[%d]" % index): index for index in range(len(report))}

    through = {}
    links = {}
    flops = []
    for name, (master, pins) in instances.items():
        if master in scan_masters:
            flops.append(name)
            for pin in (SCAN_DATA_PIN, SCAN_OUTPUT_PIN):
                if isinstance(pins.get(pin), tuple):
                    errors.append("pin %s of scan flop %s is a concatenation" % (pin, bare(name)))
            net = pins.get(SCAN_DATA_PIN)
            if isinstance(net, str) and not is_constant(net):
                links.setdefault(netlist.resolve(net), []).append(name)
            continue
        if master not in through:
            through[master] = next(((source, outputs) for pattern, source, outputs in THROUGH
                                    if pattern.match(master)), None)
        if through[master] is not None:
            net = pins.get(through[master][0])
            if isinstance(net, str) and not is_constant(net):
                links.setdefault(netlist.resolve(net), []).append(name)
    if not flops:
        errors.append("%s holds no scan flop of %s" % (args.netlist, ", ".join(sorted(scan_masters))))

    # every scan-data pin and scan_out port that a net reaches through buffers, inverters and latches
    def reach(start):
        found = []
        stack = [(start, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append((None, scan_outputs[net], inversions))
            for name in links.get(net, []):
                master, pins = instances[name]
                if master in scan_masters:
                    found.append((name, None, inversions))
                    continue
                for pin, inverts in through[master][1].items():
                    output = pins.get(pin)
                    if isinstance(output, str) and not is_constant(output):
                        stack.append((netlist.resolve(output), inversions + inverts))
        return found

    owner = {}
    chains = []
    for index, clock, expected_length, expected_first, expected_last in report:
        order = []
        net = netlist.resolve("scan_in[%d]" % index)
        previous = "scan_in[%d]" % index
        inversions = 0
        complete = False
        while True:
            found = reach(net)
            if not found:
                errors.append("chain %d stops after %s, reaching neither a scan-data pin nor scan_out[%d]"
                              % (index, previous, index))
                break
            if len(found) > 1:
                targets = ", ".join("scan_out[%d]" % port if name is None else bare(name) for name, port, _ in found)
                errors.append("chain %d branches after %s to %s" % (index, previous, targets))
                break
            name, port, steps = found[0]
            inversions += steps
            if name is None:
                if port != index:
                    errors.append("chain %d ends at scan_out[%d] after %s" % (index, port, previous))
                complete = port == index
                break
            if name in owner:
                chain, position = owner[name]
                if chain == index:
                    errors.append("chain %d loops from %s back to %s at position %d" % (index, previous, bare(name), position))
                else:
                    errors.append("chain %d reaches %s after %s, which chain %d holds at position %d"
                                  % (index, bare(name), previous, chain, position))
                break
            owner[name] = (index, len(order))
            order.append((bare(name), inversions % 2 == 1))
            output = instances[name][1].get(SCAN_OUTPUT_PIN)
            if not isinstance(output, str) or is_constant(output):
                errors.append("scan flop %s of chain %d drives no net from %s" % (bare(name), index, SCAN_OUTPUT_PIN))
                break
            net = netlist.resolve(output)
            previous = "%s at position %d" % (bare(name), len(order) - 1)
        if complete:
            if len(order) != expected_length:
                errors.append("chain %d holds %d flops, the chain report %d" % (index, len(order), expected_length))
            elif order[0][0] != expected_first or order[-1][0] != expected_last:
                errors.append("chain %d runs from %s to %s, the chain report from %s to %s"
                              % (index, order[0][0], order[-1][0], expected_first, expected_last))
        chains.append((index, clock, order, inversions))

    unchained = [name for name in flops if name not in owner]
    for name in unchained:
        net = instances[name][1].get(SCAN_DATA_PIN)
        if net is None:
            errors.append("scan-data pin %s of %s is not connected" % (SCAN_DATA_PIN, bare(name)))
        elif isinstance(net, str) and is_constant(net):
            errors.append("scan-data pin %s of %s is tied to %s" % (SCAN_DATA_PIN, bare(name), net))
    if unchained:
        errors.append("%d of %d scan flops are on no chain, first in the netlist: %s" % (
            len(unchained), len(flops), ", ".join(bare(name) for name in unchained[:3])))

    if errors:
        print("\n".join("error: " + error for error in errors))
        return 1

    lines = ["# generated by make handoff from scripts/scan_order.py",
             "# chain clock length scan_in scan_out inversions"]
    for index, clock, order, inversions in chains:
        lines.append("%d %s %d scan_in[%d] scan_out[%d] %d" % (index, clock, len(order), index, index, inversions))
    lines.append("# chain position flop inverted; position 0 is the flop at the scan_in end, whose scan-data pin scan_in "
                 "reaches first, so the bit shifted in first sits in the last position after length shifts; inverted "
                 "means an odd number of inverters lies between scan_in and the flop")
    for index, clock, order, inversions in chains:
        for position, (name, inverted) in enumerate(order):
            lines.append("%d %d %s %s" % (index, position, name, "yes" if inverted else "no"))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    by_clock = {}
    for index, clock, order, inversions in chains:
        by_clock[clock] = by_clock.get(clock, 0) + len(order)
        print("chain %d %s %d flops, %d inversions" % (index, clock, len(order), inversions))
    print("%d scan flops on %d chains: %s" % (len(flops), len(chains),
                                             ", ".join("%d on %s" % (count, clock) for clock, count in by_clock.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
