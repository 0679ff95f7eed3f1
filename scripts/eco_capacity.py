#!/usr/bin/env python3
"""ECO capacity per unit: free spares of each kind within a distance of the unit's registers, and the setup slack
of those registers by class, from the spare map, the final DEF and a sign-off timing table (sta.tsv)."""

import argparse
import collections
import csv
import math
import re
import sys

import def_nets

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLASSES = [(0.010, "under 10"), (0.025, "10 to 25"), (0.050, "25 to 50"), (0.100, "50 to 100"), (math.inf, "100 and over")]


def fail(message):
    sys.exit(f"eco_capacity: {message}")


def kind_of(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("spare_map")
    parser.add_argument("timing", help="sta.tsv of the sign-off's func SS session")
    parser.add_argument("--radius", type=float, default=30.0, help="um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        units, placed, _ = def_nets.read(args.def_file, nets=False)
    except def_nets.DefError as error:
        fail(str(error))
    registers = collections.defaultdict(list)
    for name, (master, x, y, _) in placed.items():
        if REGISTER.match(master) and not name.startswith("spare_"):
            unit = name.split(".")[0] if "." in name else "top level"
            registers[unit].append((name.replace("\\", ""), x / units, y / units))
    if not registers:
        fail(f"{args.def_file} has no registers")

    free = []
    with open(args.spare_map) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows, delimiter="\t"):
        if row.get("state") not in ("free", "used", "tie"):
            fail(f"{args.spare_map}: unreadable row {row}")
        if row["state"] == "free":
            free.append((kind_of(row["master"]), float(row["x_um"]), float(row["y_um"])))
    if not free:
        fail(f"{args.spare_map} lists no free spare")

    slack = {}
    with open(args.timing) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[:3] == ["slack", "max", "setup"]:
                if len(fields) < 6:
                    fail(f"{args.timing}: short slack line {line.strip()!r}")
                pin = fields[5]
                if pin.endswith("/D"):
                    instance = pin[:-2]
                    slack[instance] = min(slack.get(instance, math.inf), float(fields[4]))
    if not slack:
        fail(f"{args.timing} has no setup slack at a D pin")

    radius = args.radius
    with open(args.out, "w") as out:
        out.write(f"# ECO capacity of {args.def_file}, written by scripts/eco_capacity.py; radius {radius} um\n")
        kinds = sorted({kind for kind, _, _ in free})
        out.write("unit\tregisters\t" + "\t".join(kinds) + "\t" + "\t".join(f"slack {label} ps" for _, label in CLASSES)
                  + "\tunmatched\n")
        for unit in sorted(registers, key=lambda name: -len(registers[name])):
            grid = collections.defaultdict(list)
            for _, x, y in registers[unit]:
                grid[int(x // radius), int(y // radius)].append((x, y))
            near = collections.Counter()
            for kind, x, y in free:
                column, line = int(x // radius), int(y // radius)
                if any(abs(x - rx) + abs(y - ry) <= radius
                       for i in (-1, 0, 1) for j in (-1, 0, 1) for rx, ry in grid.get((column + i, line + j), ())):
                    near[kind] += 1
            classes = collections.Counter()
            unmatched = 0
            for name, _, _ in registers[unit]:
                if name not in slack:
                    unmatched += 1
                    continue
                classes[next(label for bound, label in CLASSES if slack[name] < bound)] += 1
            out.write(f"{unit}\t{len(registers[unit])}\t" + "\t".join(str(near[kind]) for kind in kinds) + "\t"
                      + "\t".join(str(classes[label]) for _, label in CLASSES) + f"\t{unmatched}\n")
    print(f"eco_capacity: {len(registers)} units, {len(free)} free spares, {len(slack)} register slacks")


if __name__ == "__main__":
    main()
