#!/usr/bin/env python3
import argparse
import re
import sys


def statements(lines, section):
    """Yields the token lists of the statements of one DEF section, each without its trailing ';'."""
    inside = False
    tokens = []
    for line in lines:
        if not inside:
            if re.match(rf'\s*{section}\s+\d+\s*;', line):
                inside = True
            continue
        if re.match(rf'\s*END\s+{section}\b', line):
            return
        for token in line.split():
            if token == ';':
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(token)
    raise SystemExit(f'error: DEF section {section} is missing or unterminated')


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    masters = {}
    for tokens in statements(lines, 'COMPONENTS'):
        masters[tokens[1]] = tokens[2]
    ports = {}
    for tokens in statements(lines, 'PINS'):
        if 'SPECIAL' in tokens:
            continue
        fields = {tokens[at + 1]: tokens[at + 2] for at, token in enumerate(tokens[:-2]) if token == '+'}
        ports[tokens[1]] = {'net': fields.get('NET'), 'direction': fields.get('DIRECTION')}
    port_nets = {port['net'] for port in ports.values() if port['net']}
    connections = {}
    for tokens in statements(lines, 'NETS'):
        if tokens[1] not in port_nets:
            continue
        head = tokens[2:tokens.index('+')] if '+' in tokens else tokens[2:]
        pairs = []
        for at in range(0, len(head), 4):
            if head[at] != '(' or head[at + 3] != ')':
                raise SystemExit(f'error: net {tokens[1]}: cannot read connection {" ".join(head[at:at + 4])}')
            pairs.append((head[at + 1], head[at + 2]))
        connections[tokens[1]] = pairs
    return masters, ports, connections


def read_lef_pins(paths):
    """{master: {pin: {'direction', 'gate', 'diff'}}}; an area given on several layers is one gate seen on each."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = {'direction': None, 'gate': None, 'diff': None}
                    pins[macro][words[1]] = pin
                elif words[0] == 'END' and macro and pin is not None and len(words) > 1 and words[1] in pins[macro]:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin is not None and words[0] == 'DIRECTION':
                    pin['direction'] = words[1]
                elif pin is not None and words[0] in ('ANTENNAGATEAREA', 'ANTENNADIFFAREA'):
                    key = 'gate' if words[0] == 'ANTENNAGATEAREA' else 'diff'
                    pin[key] = max(pin[key] or 0.0, float(words[1]))
    return pins


def areas(port, ports, masters, connections, lef_pins):
    """The gate and diffusion area on the port's net, and the cell pins that give them."""
    net = ports[port]['net']
    if net not in connections:
        raise ValueError(f'net {net} is not in the NETS section')
    gate = diff = 0.0
    parts = []
    for instance, pin_name in connections[net]:
        if instance == 'PIN':
            if pin_name != port:
                raise ValueError(f'net {net} also reaches port {pin_name}')
            continue
        if instance not in masters:
            raise ValueError(f'net {net}: instance {instance} is not in COMPONENTS')
        master = masters[instance]
        pin = lef_pins.get(master, {}).get(pin_name)
        if pin is None:
            raise ValueError(f'net {net}: no LEF pin {master}/{pin_name}')
        if pin['gate'] is None and pin['diff'] is None:
            raise ValueError(f'net {net}: {master}/{pin_name} has no antenna area in its LEF')
        gate += pin['gate'] or 0.0
        diff += pin['diff'] or 0.0
        parts.append(f'{master}/{pin_name}')
    return gate, diff, parts


def annotate(abstract_lines, figures):
    """The abstract with each signal pin's own gate and diffusion lines replaced by the figures."""
    out = []
    pin = None
    written = set()
    for line in abstract_lines:
        words = line.split()
        indent = line[:len(line) - len(line.lstrip())]
        if words[:1] == ['PIN']:
            pin = words[1] if words[1] in figures else None
        elif pin and words[:1] == ['END'] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] in (['ANTENNAGATEAREA'], ['ANTENNADIFFAREA']):
            continue
        elif pin and pin not in written and words[:1] in (['ANTENNAMODEL'], ['PORT']):
            gate, diff, direction = figures[pin]
            if direction == 'INPUT' or diff > 0:
                out.append(f'{indent}ANTENNADIFFAREA {diff:.4f} ;\n')
            if words[0] == 'ANTENNAMODEL':
                out.append(line)
            if direction == 'INPUT' or gate > 0:
                out.append(f'{indent}ANTENNAGATEAREA {gate:.4f} ;\n')
            written.add(pin)
            if words[0] == 'ANTENNAMODEL':
                continue
        out.append(line)
    missing = sorted(set(figures) - written)
    if missing:
        raise SystemExit(f'error: no place for the antenna areas of {", ".join(missing)} in the abstract')
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True, help='LEFs of the cells and macros placed in the block')
    parser.add_argument('--abstract', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    masters, ports, connections = read_def(args.def_path)
    lef_pins = read_lef_pins(args.lef)
    with open(args.abstract) as handle:
        abstract_lines = handle.readlines()

    abstract_pins = []
    use = {}
    pin = None
    for line in abstract_lines:
        words = line.split()
        if words[:1] == ['PIN']:
            pin = words[1]
            abstract_pins.append(pin)
        elif pin and words[:1] == ['USE']:
            use[pin] = words[1]

    figures = {}
    problems = []
    print(f'{"pin":24s} {"direction":9s} {"gate um2":>9s} {"diff um2":>9s}  cell pins on the net')
    for pin in abstract_pins:
        if use.get(pin) in ('POWER', 'GROUND'):
            continue
        if pin not in ports:
            problems.append(f'pin {pin} of the abstract is not a port of the DEF')
            continue
        direction = ports[pin]['direction']
        try:
            gate, diff, parts = areas(pin, ports, masters, connections, lef_pins)
        except ValueError as error:
            problems.append(f'pin {pin}: {error}')
            continue
        if direction == 'OUTPUT' and diff == 0:
            problems.append(f'pin {pin}: output with no driver on its net')
            continue
        figures[pin] = (gate, diff, direction)
        print(f'{pin:24s} {direction:9s} {gate:9.4f} {diff:9.4f}  {" ".join(parts) or "none"}')

    if problems:
        for problem in problems:
            print(f'error: {problem}')
        sys.exit(1)

    with open(args.out, 'w') as handle:
        handle.writelines(annotate(abstract_lines, figures))
    inputs = [pin for pin, figure in figures.items() if figure[2] == 'INPUT']
    open_inputs = [pin for pin in inputs if figures[pin][0] == 0]
    diodes = [pin for pin in inputs if figures[pin][1] > 0]
    print(f'antenna areas on {len(inputs)} inputs ({len(diodes)} with diffusion, {len(open_inputs)} unread) '
          f'and {len(figures) - len(inputs)} outputs of {args.out}')


if __name__ == '__main__':
    main()
