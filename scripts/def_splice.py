#!/usr/bin/env python3
"""Splice the routed entries of some nets from one DEF into another, in place of their entries there."""

import argparse
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def sections(path, wanted):
    """The routed DEF's VIAS entries by name and the NETS entries of the wanted nets, each as its lines."""
    vias = {}
    nets = {}
    section = None
    entry = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if section is None:
                if text.startswith("VIAS "):
                    section = vias
                elif text.startswith("NETS "):
                    section = nets
                continue
            if text in ("END VIAS", "END NETS"):
                if entry is not None:
                    fail(f"{path}, line {number}: {text} inside an entry")
                section = None
                continue
            if entry is None:
                if not text.startswith("- "):
                    fail(f"{path}, line {number}: expected an entry, read {text[:60]!r}")
                entry = (text.split()[1], [line])
            else:
                entry[1].append(line)
            if text.endswith(";"):
                if section is vias or entry[0] in wanted:
                    section[entry[0]] = entry[1]
                entry = None
    if section is not None or entry is not None:
        fail(f"{path} ends inside a section")
    return vias, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the DEF whose entries are replaced")
    parser.add_argument("--routed", required=True, help="the DEF with the routed nets")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        wanted = {line.strip() for line in stream if line.strip()}
    if not wanted:
        fail(f"{args.nets} names no net")
    vias, routed = sections(args.routed, wanted)
    missing = sorted(wanted - routed.keys())
    if missing:
        fail(f"{len(missing)} nets are not in {args.routed}, the first {missing[0]}")
    unrouted = sorted(name for name in wanted if not any("ROUTED" in line for line in routed[name]))
    if unrouted:
        fail(f"{len(unrouted)} nets have no routing in {args.routed}, the first {unrouted[0]}")

    replaced = set()
    added_vias = 0
    section = None
    skipping = False
    with open(args.base) as source, open(args.out, "w") as out:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("VIAS ") or text.startswith("NETS "):
                    section = text.split()[0]
                    base_vias = set()
                out.write(line)
                continue
            if text == f"END {section}":
                if section == "VIAS":
                    for name, lines in vias.items():
                        if name not in base_vias:
                            out.writelines(lines)
                            added_vias += 1
                section = None
                out.write(line)
                continue
            if section == "VIAS":
                if text.startswith("- "):
                    name = text.split()[1]
                    base_vias.add(name)
                    if name in vias and vias[name][0].strip() != text:
                        fail(f"{args.base}, line {number}: via {name} differs from the one in {args.routed}")
                out.write(line)
                continue
            if not skipping and text.startswith("- ") and text.split()[1] in wanted:
                name = text.split()[1]
                out.writelines(routed[name])
                replaced.add(name)
                skipping = not text.endswith(";")
                continue
            if skipping:
                skipping = not text.endswith(";")
                continue
            out.write(line)
    if added_vias:
        fail(f"{added_vias} vias of {args.routed} are not in {args.base}; the VIAS count would be wrong")
    missing = sorted(wanted - replaced)
    if missing:
        fail(f"{len(missing)} nets are not in {args.base}, the first {missing[0]}")
    print(f"def_splice: {len(replaced)} routed nets spliced into {args.out}")


if __name__ == "__main__":
    main()
