#!/usr/bin/env python3
"""Print the [power] feed points of sign-off: where the top's M8 straps cross the block's M7 straps.

usage: python3 scripts/ir_sources.py build/flow/results/asap7/pucch_rx/base/6_final.def
"""
import re
import sys

# top's M8 straps, east-west, one VDD and one VSS per pitch, from the block's south edge
M8_PITCH = 21.6
M8_FIRST = {"VDD": 5.4, "VSS": 16.2}


def m7_straps(path):
    straps = {}
    net = None
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                named = re.match(r"\s*- (\S+)", line)
                if named:
                    net = named.group(1)
                stripe = re.search(r" M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if stripe and net:
                    x0, y0, x1, y1 = (int(value) / units for value in stripe.groups())
                    if x0 == x1:
                        straps.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return straps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    straps = m7_straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"no M7 straps of {net} in {sys.argv[1]}")
    print("[power]")
    for net in ("VDD", "VSS"):
        points = []
        for x, bottom, top in sorted(straps[net]):
            y = M8_FIRST[net]
            while y <= top:
                if y >= bottom:
                    points.append(f'["M7", {x:.3f}, {y:.1f}]')
                y = round(y + M8_PITCH, 3)
        print(f"sources.{net} = [")
        for start in range(0, len(points), 6):
            print("  " + ", ".join(points[start:start + 6]) + ",")
        print("]")


if __name__ == "__main__":
    main()
