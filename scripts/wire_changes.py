#!/usr/bin/env python3
"""Count the nets whose wiring differs between two DEFs of one design, leaving out the nets of a list."""

import argparse
import sys

import def_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", help="nets that were meant to change, one a line")
    parser.add_argument("--list", help="file for the names of the other nets that changed")
    args = parser.parse_args()

    meant = set()
    if args.nets:
        with open(args.nets) as stream:
            meant = {line.strip() for line in stream if line.strip()}
    try:
        _, _, before = def_nets.read(args.before, components=False, routing=True)
        _, _, after = def_nets.read(args.after, components=False, routing=True)
    except def_nets.DefError as error:
        sys.exit(f"wire_changes: {error}")

    changed = sorted(name for name in before.keys() & after.keys()
                     if name not in meant and before[name][1] != after[name][1])
    added = sorted(name for name in after.keys() - before.keys() if name not in meant)
    removed = sorted(name for name in before.keys() - after.keys() if name not in meant)
    special = [name for name in changed if name.startswith("special ")]
    print(f"wire_changes: {len(before)} nets before, {len(after)} after; {len(meant)} meant to change")
    print(f"wire_changes: other nets rewired {len(changed)} (special {len(special)}), added {len(added)}, "
          f"removed {len(removed)}")
    if args.list:
        with open(args.list, "w") as stream:
            for kind, names in (("rewired", changed), ("added", added), ("removed", removed)):
                for name in names:
                    stream.write(f"{kind}\t{name}\n")


if __name__ == "__main__":
    main()
