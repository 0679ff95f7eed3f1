#!/usr/bin/env python3
"""Endpoint slack of the recovery's timer against the sign-off's on one layout, per mode and corner."""
import statistics
import sys

signoff_dir, prefix = sys.argv[1:]
CASES = [("func", "SS", "setup", "func_ss_max", 80), ("func", "FF", "hold", "func_ff_min", 20),
         ("shift", "FF", "hold", "shift_ff_min", 20)]


def signoff_slacks(mode, corner, kind):
    slacks = {}
    with open(f"{signoff_dir}/timing/{mode}/{corner}/sta.tsv") as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == kind:
                value = float(fields[4]) * 1000.0
                slacks[fields[5]] = min(value, slacks.get(fields[5], value))
    if not slacks:
        sys.exit(f"no {kind} slack in the sign-off's {mode} {corner} report")
    return slacks


def endpoint_class(name):
    if "/" not in name:
        return "ports"
    if "u_macro/" in name:
        return "SRAM pins"
    if ".pin_" in name:
        return "registers behind input ports"
    return "registers"


for mode, corner, kind, suffix, near in CASES:
    signoff = signoff_slacks(mode, corner, kind)
    with open(f"{prefix}_{suffix}.tsv") as handle:
        own = {name: float(value) for name, value in (line.rstrip("\n").split("\t") for line in handle)}
    matched = [name for name in own if name in signoff and signoff[name] < near]
    if not matched:
        sys.exit(f"no endpoint of {mode} {corner} {kind} under {near} ps in both reports")
    print(f"{mode} {corner} {kind}: worst {min(signoff.values()):.2f} ps in the sign-off, {min(own.values()):.2f} ps here; "
          f"{len(matched)} endpoints under {near} ps in the sign-off")
    classes = {}
    for name in matched:
        classes.setdefault(endpoint_class(name), []).append(own[name] - signoff[name])
    for name, differences in sorted(classes.items()):
        print(f"  {name:30s} {len(differences):6d} endpoints, here minus sign-off: median {statistics.median(differences):6.2f}, "
              f"largest {max(differences):6.2f} ps")
