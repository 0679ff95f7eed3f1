#!/usr/bin/env python3
"""Threshold voltage mix of the placed standard cells in a DEF, for the block and per unit."""
import argparse
import re
import sys

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram7_")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_components(path):
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if in_components:
                match = COMPONENT.match(line)
                if match:
                    yield match.group(1).replace("\\", ""), match.group(2)
    if in_components:
        raise ValueError(f"{path}: COMPONENTS has no end")
    raise ValueError(f"{path}: no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--units", help="file for the table per unit")
    parser.add_argument("--max-slvt", type=float)
    parser.add_argument("--min-rvt", type=float)
    args = parser.parse_args()

    counts = {}
    unknown = []
    for name, master in read_components(args.def_file):
        if LEFT_OUT.match(master) or MACRO.match(master):
            continue
        # a master of no known flavour fails the count rather than drop out of it
        match = FLAVOUR.search(master)
        if not match:
            unknown.append(f"{name} ({master})")
            continue
        unit = name.split(".")[0] if name.startswith("u_") and "." in name else "layout"
        counts.setdefault(unit, {"SL": 0, "L": 0, "R": 0})[match.group(1)] += 1
    if unknown:
        print(f"FAIL vt_mix: {len(unknown)} cells of masters with no flavour, first {unknown[0]}")
        return 1
    if not counts:
        print("FAIL vt_mix: no standard cells")
        return 1

    total = {vt: sum(unit[vt] for unit in counts.values()) for vt in FLAVOURS}
    cells = sum(total.values())
    shares = {vt: 100.0 * total[vt] / cells for vt in FLAVOURS}
    print("vt_mix: " + ", ".join(f"{FLAVOURS[vt]} {total[vt]} ({shares[vt]:.1f} %)" for vt in FLAVOURS)
          + f" of {cells} standard cells")
    if args.units:
        with open(args.units, "w") as handle:
            handle.write("unit\tcells\tSLVT\tLVT\tRVT\tSLVT %\tLVT %\tRVT %\n")
            for unit in sorted(counts):
                row = counts[unit]
                size = sum(row.values())
                handle.write(f"{unit}\t{size}\t{row['SL']}\t{row['L']}\t{row['R']}\t"
                             + "\t".join(f"{100.0 * row[vt] / size:.1f}" for vt in FLAVOURS) + "\n")

    failures = 0
    if args.max_slvt is not None and shares["SL"] > args.max_slvt:
        print(f"FAIL vt_mix: SLVT {shares['SL']:.1f} % over {args.max_slvt} %")
        failures += 1
    if args.min_rvt is not None and shares["R"] < args.min_rvt:
        print(f"FAIL vt_mix: RVT {shares['R']:.1f} % under {args.min_rvt} %")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL vt_mix: {error}")
        sys.exit(1)
