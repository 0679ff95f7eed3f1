#!/usr/bin/env python3
"""List the hand-off views with size, SHA-256, the commit, the make target and the session that built each.

  views_manifest.py VIEWS_DIR HANDOFF_DATABASE OUT

Each view's commit is read from VIEW.commit beside it, which its make rule writes ('-dirty' marks local changes).
It fails on a view that is missing or empty, or has no commit file.
"""

import hashlib
import os
import sys

DESIGN = 'pucch_rx'
# view file, what it is, and the session of 'make views' that wrote it
VIEWS = [
    (f'{DESIGN}.gds', 'layout, cells and macros merged', 'copy of the hand-off layout\'s stream'),
    (f'{DESIGN}.lef', 'abstract', 'scripts/views.tcl, func SS session'),
    (f'{DESIGN}.v', 'netlist for timing', 'scripts/views.tcl, func SS session'),
    (f'{DESIGN}_pg.v', 'netlist with supply pins, for LVS at the top', 'scripts/views.tcl, func SS session'),
    (f'{DESIGN}.spef', 'parasitics, every corner (the kit has one set of RC rules)',
     'scripts/views.tcl, func SS session'),
    (f'{DESIGN}_ss.lib', 'timing model, func, SS', 'scripts/views.tcl, func SS session'),
    (f'{DESIGN}_tt.lib', 'timing model, func, TT', 'scripts/views.tcl, func TT session'),
    (f'{DESIGN}_ff.lib', 'timing model, func, FF', 'scripts/views.tcl, func FF session'),
    (f'{DESIGN}_shift_ss.lib', 'timing model, shift, SS', 'scripts/views.tcl, shift SS session'),
    (f'{DESIGN}_shift_ff.lib', 'timing model, shift, FF', 'scripts/views.tcl, shift FF session'),
    ('func.sdc', 'constraints, func', 'scripts/view_sdc.tcl, func session'),
    ('shift.sdc', 'constraints, shift', 'scripts/view_sdc.tcl, shift session'),
    (f'{DESIGN}_rtl.sv', 'RTL that the SoC simulates: the files of rtl/ in compile order', 'make views, concatenation'),
    ('spare_map.tsv', 'spare cells: cluster, instance, master, place, free or used', 'scripts/spare_map.py'),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    directory, database, out = sys.argv[1:]
    database = os.path.relpath(database)
    rows = []
    missing = []
    commits = set()
    for name, content, session in VIEWS:
        path = os.path.join(directory, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            missing.append(name)
            continue
        try:
            commit = open(path + '.commit').read().strip()
        except OSError:
            missing.append(name + '.commit')
            continue
        if not commit:
            missing.append(name + '.commit')
            continue
        commits.add(commit)
        rows.append(f"{name}\t{os.path.getsize(path)}\t{sha256(path)}\t{commit}\tmake views\t{session}\t{content}")
    if missing:
        print(f"FAIL views_manifest: missing or empty: {', '.join(missing)}")
        sys.exit(1)
    with open(out, 'w') as stream:
        stream.write(f"# hand-off views of {database}, listed by scripts/views_manifest.py\n")
        stream.write("file\tbytes\tsha256\tcommit\ttarget\tsession\tcontent\n")
        stream.write('\n'.join(rows) + '\n')
    print(f"views_manifest: {len(rows)} views listed in {out}, built at {', '.join(sorted(commits))}")


if __name__ == '__main__':
    main()
