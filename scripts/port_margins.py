#!/usr/bin/env python3
"""Setup and hold margins of a sign-off run, split into paths from input ports, to output ports and inside.

  port_margins.py SIGNOFF_DIR

Reads the endpoint slacks that the sign-off's timing check writes for each mode and corner
(timing/MODE/CORNER/sta.tsv, rows 'slack MIN_MAX CHECK OUTPUT SLACK ENDPOINT STARTPOINT', seconds) and prints the
worst setup and hold slack in ps of each class.  A path whose startpoint has no pin name ('/') starts at an input
port; an 'output' row ends at an output port.  It fails on a missing table, an unparsed slack row or a class with no
path in a table.
"""

import glob
import os
import sys


def fail(message):
    print(f"FAIL port_margins: {message}")
    sys.exit(1)


def classes(path):
    worst = {}
    rows = 0
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip('\n').split('\t')
        if fields[0] != 'slack':
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: unparsed slack row")
        _, min_max, check, output, slack, endpoint, startpoint = fields
        try:
            value = float(slack) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: '{slack}' is not a number")
        rows += 1
        kind = 'setup' if min_max == 'max' else 'hold'
        if output == '1':
            where = 'to outputs'
        elif '/' not in startpoint:
            where = 'from inputs'
        else:
            where = 'inside'
        key = (kind, where)
        worst[key] = min(worst.get(key, value), value)
    if not rows:
        fail(f"{path}: no slack row")
    return worst


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    tables = sorted(glob.glob(os.path.join(sys.argv[1], 'timing', '*', '*', 'sta.tsv')))
    if not tables:
        fail(f"no timing table under {sys.argv[1]}")
    order = [(kind, where) for kind in ('setup', 'hold') for where in ('inside', 'from inputs', 'to outputs')]
    print("mode\tcorner\t" + '\t'.join(f"{kind} {where} ps" for kind, where in order))
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        mode = os.path.basename(os.path.dirname(os.path.dirname(table)))
        worst = classes(table)
        missing = [f"{kind} {where}" for kind, where in order if (kind, where) not in worst]
        if missing:
            fail(f"{table}: no path for {', '.join(missing)}")
        print(f"{mode}\t{corner}\t" + '\t'.join(f"{worst[key]:+.1f}" for key in order))


if __name__ == '__main__':
    main()
