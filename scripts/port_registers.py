#!/usr/bin/env python3
"""Distance, clock and setup slack of the port registers of the streams.

  port_registers.py FINAL_DEF TIMING_TSV [PREFIX ...]

TIMING_TSV is the endpoint table that the sign-off's timing check writes for one mode and corner
(timing/MODE/CORNER/sta.tsv). Its 'sink' rows give each register's clock latency midway between early and late,
and its 'slack' rows the worst path of each endpoint. A port whose pin reaches logic rather than one register
through buffers and inverters is given the register of its worst path in the table. It fails on a missing file, an
unreadable line of the table, and a port, register or path that it cannot find.
"""

import re
import statistics
import sys

INTERFACES = {'s_desc_': 'descriptors', 's_re_': 'REs', 'm_sym_': 'symbols', 'm_rpt_': 'reports'}
PASSING = re.compile(r'^(BUF|INV|CKINV|HB)\w*_ASAP7')
OUTPUTS = ('Y', 'Q', 'QN')
REGISTER = re.compile(r'^(SDF|DFF|ASYNC_DFF)\w*_ASAP7')
TIMING_ROWS = {'call', 'cell', 'cell_arc', 'clock', 'end', 'loaded', 'macro_pin', 'nearest', 'port', 'reference',
               'register', 'sdc', 'sink', 'slack', 'width', 'worst', 'no_view', 'unannotated', 'warning',
               'included', 'derived', 'pin_latency'}


def fail(message):
    print(f"FAIL port_registers: {message}")
    sys.exit(1)


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    scale = None
    cells = {}
    places = {}
    pins = {}
    directions = {}
    nets = {}
    section = None
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith('UNITS DISTANCE MICRONS'):
                scale = float(text.split()[3])
                continue
            if re.match(r'^(COMPONENTS|PINS|NETS) \d+ ;', text):
                section = text.split()[0]
                current = None
                continue
            if text.startswith('END '):
                section = None
                current = None
                continue
            if section == 'COMPONENTS' and text.startswith('- '):
                match = re.match(r'- (\S+) (\S+) .*\b(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if not match:
                    fail(f"{path}: unparsed component: {text[:100]}")
                name = unescape(match.group(1))
                cells[name] = match.group(2)
                places[name] = (int(match.group(3)), int(match.group(4)))
            elif section == 'PINS':
                if text.startswith('- '):
                    match = re.match(r'- (\S+) .*\+ DIRECTION (\w+)', text)
                    if not match:
                        fail(f"{path}: unparsed pin: {text[:100]}")
                    current = unescape(match.group(1))
                    directions[current] = match.group(2)
                match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text)
                if match and current:
                    pins[current] = (int(match.group(1)), int(match.group(2)))
            elif section == 'NETS':
                if text.startswith('- '):
                    words = text.split(None, 2)
                    current = unescape(words[1])
                    nets[current] = []
                    text = words[2] if len(words) > 2 else ''
                elif current is None:
                    continue
                for instance, pin in re.findall(r'\( (\S+) (\S+) \)', text.split('+')[0]):
                    nets[current].append((unescape(instance), pin))
                if '+' in text or text.endswith(';'):
                    current = None
    if scale is None or not cells or not pins or not nets:
        fail(f"{path}: no units, components, pins or nets found")
    return scale, cells, places, pins, directions, nets


def read_timing(path):
    sinks = {}
    slacks = {}
    from_ports = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] not in TIMING_ROWS:
                fail(f"{path}:{number}: unparsed line: {line.strip()[:100]}")
            try:
                if fields[0] == 'sink':
                    _, clock, pin, latency = fields
                    sinks[pin] = (clock, float(latency) * 1000.0)
                elif fields[0] == 'slack':
                    _, side, _, _, slack, endpoint, startpoint = fields
                    if side == 'max':
                        slacks[endpoint] = (float(slack) * 1000.0, startpoint)
                        if '/' not in startpoint:
                            from_ports.setdefault(startpoint, []).append((float(slack) * 1000.0, endpoint))
            except ValueError:
                fail(f"{path}:{number}: unparsed {fields[0]} row: {line.strip()[:100]}")
    if not sinks or not slacks:
        fail(f"{path}: no sink or setup slack rows")
    return sinks, slacks, from_ports


def trace(port, direction, cells, nets, connections):
    """The register behind a port and the number of buffers and inverters between them, or None where logic
    stands between them."""
    stages = 0
    net = port
    while True:
        if direction == 'INPUT':
            loads = [(instance, pin) for instance, pin in nets.get(net, [])
                     if instance != 'PIN' and pin not in OUTPUTS]
            if not loads:
                fail(f"{port}: net {net} has no load")
            if len(loads) > 1:
                return None
        else:
            loads = [(instance, pin) for instance, pin in nets.get(net, [])
                     if instance != 'PIN' and pin in OUTPUTS]
            if len(loads) != 1:
                fail(f"{port}: net {net} has {len(loads)} drivers")
        instance, pin = loads[0]
        cell = cells.get(instance, '')
        if REGISTER.match(cell):
            if direction == 'INPUT' and pin != 'D':
                fail(f"{port}: reaches {instance} at {pin}, not its data input")
            return instance, stages
        if not cell:
            fail(f"{port}: reaches {instance}, which the DEF does not place")
        if not PASSING.match(cell):
            return None
        stages += 1
        net = connections[instance]['Y' if direction == 'INPUT' else 'A']


def register_of(pin, cells):
    instance = pin.rsplit('/', 1)[0]
    return instance if REGISTER.match(cells.get(instance, '')) else None


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        sys.exit(2)
    scale, cells, places, pins, directions, nets = read_def(sys.argv[1])
    sinks, slacks, from_ports = read_timing(sys.argv[2])
    prefixes = sys.argv[3:] or list(INTERFACES)

    connections = {}
    for net, members in nets.items():
        for instance, pin in members:
            connections.setdefault(instance, {})[pin] = net

    means = {}
    for clock, latency in sinks.values():
        means.setdefault(clock, []).append(latency)
    means = {clock: statistics.mean(values) for clock, values in means.items()}

    ports = sorted(port for port in pins if port.startswith(tuple(prefixes)))
    if not ports:
        fail(f"no port starts with {' or '.join(prefixes)}")
    print('interface\tport\tdirection\tregister\tstages\tdistance_um\tclock_ps\tfrom_mean_ps\tsetup_slack_ps')
    for port in ports:
        direction = directions[port]
        traced = trace(port, direction, cells, nets, connections)

        # through buffers to one register, whose path the table must name
        if traced:
            register, stages = traced
            endpoint = f"{register}/D" if direction == 'INPUT' else port
            if endpoint not in slacks:
                fail(f"{port}: no setup slack for {endpoint}")
            slack, startpoint = slacks[endpoint]
            expected = port if direction == 'INPUT' else register
            if startpoint.split('/')[0] != expected:
                fail(f"{port}: the worst path to {endpoint} starts at {startpoint}, not at {expected}")

        # through logic: the register of the worst path, from the table
        elif direction == 'INPUT':
            ends = [(slack, endpoint) for slack, endpoint in from_ports.get(port, []) if register_of(endpoint, cells)]
            if not ends:
                fail(f"{port}: logic follows the pin, and the table has no path from it to a register")
            slack, endpoint = min(ends)
            register = register_of(endpoint, cells)
            stages = "logic"
        else:
            if port not in slacks or not register_of(slacks[port][1], cells):
                fail(f"{port}: logic drives the pin, and the table has no path to it from a register")
            slack, startpoint = slacks[port]
            register = register_of(startpoint, cells)
            stages = 'logic'

        clock_pin = f"{register}/CLK"
        if clock_pin not in sinks:
            fail(f"{port}: no clock latency for {clock_pin}")
        clock, latency = sinks[clock_pin]
        pin_x, pin_y = pins[port]
        cell_x, cell_y = places[register]
        distance = (abs(pin_x - cell_x) + abs(pin_y - cell_y)) / scale
        interface = next((name for prefix, name in INTERFACES.items() if port.startswith(prefix)), 'other')
        print(f"{interface}\t{port}\t{direction.lower()}\t{register}\t{stages}\t{distance:.1f}\t{latency:.1f}\t"
              f"{latency - means[clock]:+.1f}\t{slack:+.2f}")


if __name__ == '__main__':
    main()
