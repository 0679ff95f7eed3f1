#!/usr/bin/env python3
"""Count the instances of a flat netlist that have two or more input pins on one net.

Usage: shared_inputs.py [--paths REPORT] NETLIST LEF...

Where two inputs of one cell lie on one net they switch together; the layout tool's timer adds a delay for that
and the open timer does not (probe port_timers).  Pin directions come from the LEFs; constants are left out.
Prints the count, the share of all instances, and the count per cell (without the Vt suffix), largest first.
With --paths, a timer's report of paths (report_checks with input pins), it also counts the paths that enter such
a cell by one of its shared pins, and their worst slack.  Exits 1 on an instance whose cell no LEF defines, on a
netlist with no instance, or on a report with no path or without input pins.
"""
import collections
import re
import sys


def pin_directions(lefs):
    """{cell: set of output pin names} from the MACRO sections of the LEFs."""
    outputs = {}
    for path in lefs:
        cell = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    cell = words[1]
                    outputs.setdefault(cell, set())
                elif words[0] == 'PIN' and cell:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and cell and pin and words[1] in ('OUTPUT', 'INOUT'):
                    outputs[cell].add(pin)
                elif words[0] == 'END' and len(words) > 1 and words[1] == cell:
                    cell = pin = None
    return outputs


def paths_through(report, names, inputs):
    """(slack, enters a listed instance by a shared pin, clock group) for each path of a report_checks report.

    Each output pin on a path must follow another pin of the same instance (an input, or an output such as a full
    adder's carry), as in a report with -fields input_pin; a report without them is an error, since the pin by which
    a path enters a cell is not known there.
    """
    paths = []
    crossed = False
    previous = None
    group = ''
    for line in open(report):
        words = line.split()
        if line.startswith('Path Group:'):
            group = words[-1]
        elif len(words) >= 3 and words[-1].startswith('(') and '/' in words[-2]:
            instance, pin = words[-2].rsplit('/', 1)
            if instance in inputs and pin not in inputs[instance]:
                if previous is None or previous[0] != instance:
                    sys.exit(f'shared_inputs: {report} gives no input pin before {instance}/{pin}')
            crossed = crossed or pin in names.get(instance, ())
            previous = (instance, pin)
        elif len(words) == 3 and words[1] == 'slack':
            paths.append((float(words[0]), crossed, group))
            crossed = False
            previous = None
    return paths


def main():
    arguments = sys.argv[1:]
    report = None
    if arguments[:1] == ['--paths']:
        report, arguments = arguments[1], arguments[2:]
    if len(arguments) < 2:
        sys.exit(__doc__)
    outputs = pin_directions(arguments[1:])
    text = open(arguments[0]).read()
    body = text[text.index(');', text.index('module')) + 2:]
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
    total = shared = 0
    names = {}
    inputs = {}
    per_cell = collections.Counter()
    for cell, name, connections in statement.findall(body):
        if cell in ('input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        if cell not in outputs:
            sys.exit(f'shared_inputs: no LEF defines {cell} (instance {name})')
        total += 1
        pins = re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections)
        nets = [net.strip() for pin, net in pins if pin not in outputs[cell] and net.strip() and "'b" not in net]
        if report:
            inputs[name.lstrip('\\')] = {pin for pin, net in pins if pin not in outputs[cell]}
        repeated = {net for net, count in collections.Counter(nets).items() if count > 1}
        if repeated:
            shared += 1
            names[name.lstrip('\\')] = {pin for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections)
                                        if net.strip() in repeated and pin not in outputs[cell]}
            per_cell[re.sub(r'_ASAP7_75t_(R|L|SL)$', '', cell)] += 1
    if not total:
        sys.exit('shared_inputs: no instance in the netlist')
    print(f'shared_inputs: {shared} of {total} instances ({100 * shared / total:.1f}%) have two or more inputs '
          'on one net')
    if report:
        paths = paths_through(report, names, inputs)
        if not paths:
            sys.exit(f'shared_inputs: no path in {report}')
        through = [slack for slack, crossed, group in paths if crossed]
        print(f'shared_inputs: {len(through)} of {len(paths)} paths in {report} enter such a cell by a shared pin; '
              f'worst slack of those {min(through) if through else "none"}, of all '
              f'{min(slack for slack, _, _ in paths)}')
    for cell, count in per_cell.most_common():
        print(f'{cell}\t{count}')


if __name__ == '__main__':
    main()
