#!/usr/bin/env python3
"""Compare a Liberty view's port arcs with the block's own timing at the same corner.

  port_arcs.py VIEW.lib FIGURES REPORT [--tolerance PS] [--listed PORT,FIGURE,EDGE,CLOCK,PS ...]

The view gives each input a setup and a hold constraint against its clock, and each output a delay from its
clock.  The timing session (scripts/port_arcs.tcl) measures the same figures on the routed netlist and the
hand-off parasitics, at a zero transition on the ports and with no external load on the outputs.  This script
reads the table point that matches (the first index of each axis: zero transition, and the port net's own
capacitance on the load axis), compares every port, clock, edge and figure, writes the differences and prints the
largest per figure.  It fails on a port or figure that only one side has, on an unparsed file, and on any
difference over the tolerance.  An arc given with --listed, a miss that signoff/pending lists, may exceed the
tolerance only with the view the more pessimistic (a larger constraint or a later delay, an earlier minimum delay)
and by at most the PS given; the verdict then reads LISTED in place of PASS.
"""

import argparse
import math
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def fail(message):
    print(f"FAIL port_arcs: {message}")
    sys.exit(1)


def parse(path):
    """A Liberty file as a tree of groups; simple attributes end in ';', complex ones are NAME(ARGS);"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('/*') and token != '\\\n']
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: the file ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def arguments():
        values = []
        while True:
            token = take()
            if token == ')':
                return values
            if token != ',':
                values.append(token.strip('"'))

    def body(group):
        while True:
            token = take()
            if token == '}':
                return group
            name = token
            token = take()
            if token == ':':
                value = []
                while True:
                    token = take()
                    if token == ';':
                        break
                    value.append(token.strip('"'))
                group.attrs[name] = ' '.join(value)
            elif token == '(':
                args = arguments()
                token = take()
                if token == '{':
                    group.groups.append(body(Group(name, args)))
                elif token == ';':
                    group.complex.setdefault(name, []).append(args)
                else:
                    fail(f"{path}: unexpected '{token}' after {name}(...)")
            else:
                fail(f"{path}: unexpected '{token}' after '{name}'")

    if take() != 'library' or take() != '(':
        fail(f"{path}: not a Liberty library")
    library = Group('library', arguments())
    if take() != '{':
        fail(f"{path}: no library body")
    body(library)
    return library


def numbers(args):
    return [float(value) for arg in args for value in arg.replace('\\', '').split(',') if value.strip()]


def ports(library):
    """(name, direction, group) of every pin of the one cell, bus members included."""
    cells = library.find('cell')
    if len(cells) != 1:
        fail(f"expected one cell in the view, found {len(cells)}")
    found = []

    def walk(group, direction):
        for member in group.groups:
            if member.kind == 'pin':
                found.append((member.args[0], member.attrs.get('direction', direction), member))
            elif member.kind == 'bus':
                walk(member, member.attrs.get('direction', direction))

    walk(cells[0], None)
    return found


def templates(library):
    table = {}
    for group in library.find('lu_table_template'):
        table[group.args[0]] = {name: numbers(args[0]) for name, args in group.complex.items() if name.startswith('index')}
    return table


def table_point(group, kinds, lookup):
    """The value at the first index of every axis of a table, and the first index of the load axis."""
    tables = group.find(kinds)
    if len(tables) != 1:
        return None, None
    table = tables[0]
    values = numbers(table.complex.get('values', [[]])[0])
    if not values:
        fail(f"table {kinds} has no values")
    indices = lookup.get(table.args[0], {}) if table.args else {}
    load = None
    for axis, name in (('index_1', 'variable_1'), ('index_2', 'variable_2')):
        own = table.complex.get(axis)
        points = numbers(own[0]) if own else indices.get(axis)
        if points and 'capacitance' in table_variable(table, lookup, name):
            load = points[0]
    return values[0], load


def table_variable(table, lookup, name):
    return LIBRARY_VARIABLES.get(table.args[0], {}).get(name, '') if table.args else ''


LIBRARY_VARIABLES = {}

KIND = {'setup_rising': 'setup', 'hold_rising': 'hold', 'rising_edge': 'delay'}
TABLES = {'delay_min': ('cell_rise', 'cell_fall'), 'setup': ('rise_constraint', 'fall_constraint'), 'hold': ('rise_constraint', 'fall_constraint'),
          'delay': ('cell_rise', 'cell_fall')}


def view_arcs(path):
    library = parse(path)
    lookup = templates(library)
    for group in library.find('lu_table_template'):
        LIBRARY_VARIABLES[group.args[0]] = group.attrs
    arcs = {}
    loads = {}
    for name, direction, pin in ports(library):
        for timing in pin.find('timing'):
            kind = timing.attrs.get('timing_type', '')
            if kind in ('min_pulse_width', 'minimum_period', 'min_clock_tree_path', 'max_clock_tree_path'):
                continue
            if kind not in KIND:
                fail(f"{path}: {name} has an arc of type '{kind}' that this check does not read")
            figure = KIND[kind]
            if figure == 'delay' and 'sdf_cond' in timing.attrs:
                # the model writes the earliest delay as a second arc, told apart by its condition
                figure = 'delay_min'
            clock = timing.attrs.get('related_pin', '')
            for edge, table_kind in zip(('rise', 'fall'), TABLES[figure]):
                value, load = table_point(timing, table_kind, lookup)
                if value is None:
                    fail(f"{path}: {name} {kind} against {clock} has no {table_kind} table")
                key = (name, clock, figure, edge)
                if key in arcs:
                    fail(f"{path}: {name} has two {figure} arcs against {clock}")
                arcs[key] = value
                if figure.startswith('delay'):
                    if load is None:
                        fail(f"{path}: {name}'s {table_kind} table has no load axis")
                    loads[name] = load
    if not arcs:
        fail(f"{path}: no port arc found")
    return arcs, loads


def measured(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split('\t') != ['port', 'clock', 'figure', 'edge', 'ps']:
        fail(f"{path}: not a port timing table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split('\t')
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line '{line}'")
        port, clock, figure, edge, value = fields
        try:
            number_value = float(value)
        except ValueError:
            fail(f"{path}:{number}: '{value}' is not a number")
        figures[(port, clock, figure, edge)] = number_value
    if not figures:
        fail(f"{path}: no figure")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('view')
    parser.add_argument('figures')
    parser.add_argument('report')
    parser.add_argument('--tolerance', type=float, default=1.0)
    parser.add_argument('--listed', action='append', default=[])
    args = parser.parse_args()
    listed = {}
    for entry in args.listed:
        fields = entry.split(',')
        if len(fields) != 5:
            fail(f"--listed {entry}: not PORT,FIGURE,EDGE,CLOCK,PS")
        port, figure, edge, clock, bound = fields
        try:
            listed[(port, clock, figure, edge)] = float(bound)
        except ValueError:
            fail(f"--listed {entry}: '{bound}' is not a number")
    arcs, loads = view_arcs(args.view)
    figures = measured(args.figures)
    report = []
    worst = {}
    problems = []
    listed_misses = []
    timed = {key: value for key, value in figures.items() if math.isfinite(value) and abs(value) < 1e20}
    for key in sorted(set(arcs) | set(timed)):
        port, clock, figure, edge = key
        if key not in timed:
            problems.append(f"{port} {figure} {edge} against {clock}: in the view, not timed in the block")
            continue
        if key not in arcs:
            problems.append(f"{port} {figure} {edge} against {clock}: timed in the block, no arc in the view")
            continue
        difference = arcs[key] - timed[key]
        report.append(f"{port}\t{clock}\t{figure}\t{edge}\t{arcs[key]:.2f}\t{timed[key]:.2f}\t{difference:+.2f}")
        if figure not in worst or abs(difference) > abs(worst[figure][0]):
            worst[figure] = (difference, port, edge, clock)
        pessimistic = difference if figure != 'delay_min' else -difference
        if abs(difference) > args.tolerance and key in listed and 0 < pessimistic <= listed[key]:
            listed_misses.append(f"{port} {figure} {edge} against {clock}: view {arcs[key]:.2f} ps, block "
                                 f"{timed[key]:.2f} ps, {difference:+.2f} ps, listed up to {listed[key]} ps")
        elif abs(difference) > args.tolerance:
            problems.append(f"{port} {figure} {edge} against {clock}: view {arcs[key]:.2f} ps, block "
                            f"{timed[key]:.2f} ps, {difference:+.2f} ps")
    with open(args.report, 'w') as out:
        out.write("port\tclock\tfigure\tedge\tview_ps\tblock_ps\tdifference_ps\n")
        out.write('\n'.join(report) + '\n')
    for figure in ('setup', 'hold', 'delay', 'delay_min'):
        if figure in worst:
            difference, port, edge, clock = worst[figure]
            print(f"port_arcs: {figure}: largest difference {difference:+.2f} ps at {port} ({edge}, {clock})")
        else:
            problems.append(f"no {figure} arc compared")
    compared = len(report)
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        fail(f"{len(problems)} of {len(set(arcs) | set(timed))} port arcs differ or are missing "
             f"(tolerance {args.tolerance} ps), {args.view}")
    for miss in listed_misses:
        print(f"  listed: {miss}")
    if listed_misses:
        print(f"LISTED port_arcs: {compared - len(listed_misses)} of {compared} port arcs within {args.tolerance} ps "
              f"of the block's timing, {len(listed_misses)} listed in signoff/pending over it, {args.view}")
        return
    print(f"PASS port_arcs: {compared} port arcs within {args.tolerance} ps of the block's timing, {args.view}")


if __name__ == '__main__':
    main()
