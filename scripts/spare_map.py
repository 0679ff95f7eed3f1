#!/usr/bin/env python3
"""Map of the spare cells of a final DEF: cluster, instance, master, location and state."""

import argparse
import collections
import re
import sys

import def_nets

OUTPUTS = {"Y", "QN", "Q", "L", "H"}


def cluster_of(name):
    match = re.match(r"(spare_region_(?:re|im)_\d+|spare_region_[a-z]+|spare_c\d+)_", name)
    if not match:
        raise def_nets.DefError(f"{name} belongs to no cluster")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--used", help="the spares that a fix uses, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    if args.used:
        with open(args.used) as stream:
            used = {line.strip().replace("\\", "") for line in stream if line.strip()}
    try:
        units, placed, nets = def_nets.read(args.def_file)
    except def_nets.DefError as error:
        sys.exit(f"spare_map: {error}")

    pins = collections.defaultdict(dict)
    for net, connections in nets.items():
        if net.startswith("special "):
            continue
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pins[instance][pin] = net

    rows = []
    problems = []
    for name in sorted(instance for instance in placed if instance.startswith("spare_")):
        master, x, y, _ = placed[name]
        try:
            cluster = cluster_of(name)
        except def_nets.DefError as error:
            problems.append(str(error))
            continue
        tie = f"{cluster}_low"
        inputs = {pin: net for pin, net in pins[name].items() if pin not in OUTPUTS}
        outputs = {pin: net for pin, net in pins[name].items() if pin in OUTPUTS}
        if master.startswith("TIELO"):
            state = "tie" if set(outputs.values()) <= {tie} and not inputs else None
        elif name.replace("\\", "") in used:
            state = "used" if outputs and tie not in inputs.values() else None
        elif not outputs and set(inputs.values()) == {tie}:
            state = "free"
        else:
            state = None
        if state is None:
            problems.append(f"{name} ({master}) is neither free nor used: inputs {inputs}, outputs {outputs}")
            continue
        rows.append((cluster, name, master, x / units, y / units, state))

    missing = sorted(used - {row[1].replace("\\", "") for row in rows if row[5] == "used"})
    if missing:
        problems.append(f"{len(missing)} spares of the fix are not in the layout as used, the first {missing[0]}")
    if problems:
        for problem in problems[:20]:
            print(f"spare_map: {problem}", file=sys.stderr)
        sys.exit(f"spare_map: {len(problems)} spares could not be classed")

    with open(args.out, "w") as stream:
        stream.write(f"# spare map of {args.def_file}, written by scripts/spare_map.py\n")
        stream.write("cluster\tinstance\tmaster\tx_um\ty_um\tstate\n")
        for row in rows:
            stream.write("%s\t%s\t%s\t%.3f\t%.3f\t%s\n" % row)
    counts = collections.Counter((row[2], row[5]) for row in rows)
    clusters = len({row[0] for row in rows})
    print(f"spare_map: {len(rows)} cells in {clusters} clusters")
    for (master, state), count in sorted(counts.items()):
        print(f"  {master:24s} {state:5s} {count}")


if __name__ == "__main__":
    main()
