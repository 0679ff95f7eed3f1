#!/usr/bin/env python3
"""Count the instances of a flat netlist that have two or more input pins on one net.

Usage: shared_inputs.py NETLIST LEF...

Where two inputs of one cell lie on one net they switch together; the layout tool's timer adds a delay for that
and the open timer does not (probe port_timers).  Pin directions come from the LEFs; constants are left out.
Prints the count, the share of all instances, and the count per cell (without the Vt suffix), largest first.
Exits 1 on an instance whose cell no LEF defines, or on a netlist with no instance.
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


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    outputs = pin_directions(sys.argv[2:])
    text = open(sys.argv[1]).read()
    body = text[text.index(');', text.index('module')) + 2:]
    statement = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;', re.S | re.M)
    total = shared = 0
    per_cell = collections.Counter()
    for cell, name, connections in statement.findall(body):
        if cell in ('input', 'output', 'wire', 'assign', 'endmodule'):
            continue
        if cell not in outputs:
            sys.exit(f'shared_inputs: no LEF defines {cell} (instance {name})')
        total += 1
        nets = [net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', connections)
                if pin not in outputs[cell] and net.strip() and "'b" not in net]
        if any(count > 1 for count in collections.Counter(nets).values()):
            shared += 1
            per_cell[re.sub(r'_ASAP7_75t_(R|L|SL)$', '', cell)] += 1
    if not total:
        sys.exit('shared_inputs: no instance in the netlist')
    print(f'shared_inputs: {shared} of {total} instances ({100 * shared / total:.1f}%) have two or more inputs on one net')
    for cell, count in per_cell.most_common():
        print(f'{cell}\t{count}')


if __name__ == '__main__':
    main()
