#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

RUN_SECONDS = 300

parser = argparse.ArgumentParser()
parser.add_argument("--faults", type=Path, required=True)
parser.add_argument("--out", type=Path, required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--simulate", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--bench", nargs="+", required=True)
options = parser.parse_args()
start = time.monotonic()


def read_table(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, _, plusargs = line.partition(" ")
        if not plusargs.strip():
            sys.exit(f"{path}:{number}: a fault without a bench run")
        rows.append((name, plusargs.strip()))
    return rows


def run_label(plusargs):
    return plusargs.replace("+", "").replace("=", "_").replace(" ", "_")


def file_list(folder, rtl_copy):
    paths = []
    for path in options.models + options.rtl:
        paths.append(str(rtl_copy / path) if rtl_copy and path.startswith("rtl/") else path)
    paths += options.bench
    listing = folder / "files.f"
    listing.write_text("\n".join(paths) + "\n")
    return listing


def simulate(listing, plusargs, log):
    command = options.simulate.replace("{files}", str(listing)).replace("{args}", plusargs).replace("{log}", str(log))
    began = time.monotonic()
    try:
        status = subprocess.run(command, shell=True, timeout=RUN_SECONDS).returncode
    except subprocess.TimeoutExpired:
        status = None
    seconds = time.monotonic() - began
    lines = log.read_text(errors="replace").splitlines() if log.exists() else []
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    errors = sum(1 for line in lines if line.startswith("ERROR"))
    if status is None:
        return "error", f"time-out after {RUN_SECONDS} s", seconds
    if status not in (0, 1):
        return "error", f"exit code {status}", seconds
    if not verdicts:
        last = next((line.strip() for line in reversed(lines) if line.strip()), "an empty log")
        return "error", f"no bench verdict, the log ends with: {last}", seconds
    if "BENCH FAIL" in verdicts:
        return "fail", f"{errors} ERROR lines", seconds
    if status != 0:
        return "error", "bench passed with exit code 1 (a failed assertion)", seconds
    return "pass", "", seconds


def prepare(name, patch):
    folder = options.out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree("rtl", folder / "rtl")
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", str(folder), "-i", str(patch.resolve())],
                             capture_output=True, text=True)
    (folder / "patch.log").write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0:
        return None
    return file_list(folder, folder)


# the table against the patches
table = read_table(options.faults / "runs.txt")
patches = {path.stem: path for path in sorted(options.faults.glob("*.patch"))}
names = list(dict.fromkeys(name for name, _ in table))
problems = [f"{name}: no patch" for name in names if name not in patches]
problems += [f"{name}: no row in runs.txt" for name in patches if name not in names]
if problems:
    print("\n".join(problems))
    sys.exit(1)

shutil.rmtree(options.out, ignore_errors=True)
options.out.mkdir(parents=True)

# clean RTL first
clean_runs = list(dict.fromkeys(plusargs for _, plusargs in table))
clean_folder = options.out / "clean"
clean_folder.mkdir()
clean_list = file_list(clean_folder, None)
with ThreadPoolExecutor(options.jobs) as pool:
    clean = list(pool.map(lambda plusargs: simulate(clean_list, plusargs, clean_folder / f"{run_label(plusargs)}.log"),
                          clean_runs))
dirty = False
for plusargs, (verdict, detail, seconds) in zip(clean_runs, clean):
    print(f"{'pass' if verdict == 'pass' else 'FAIL':<11} unpatched RTL {plusargs} ({seconds:.1f} s) {detail}".rstrip())
    dirty |= verdict != "pass"
if dirty:
    print("planted faults not run: the runs do not pass on the unpatched RTL")
    sys.exit(1)

# patched copies, every run side by side
with ThreadPoolExecutor(options.jobs) as pool:
    lists = dict(zip(names, pool.map(lambda name: prepare(name, patches[name]), names)))


def fault_run(row):
    name, plusargs = row
    if lists[name] is None:
        return "error", "patch does not apply, see " + str(options.out / name / "patch.log"), 0.0
    return simulate(lists[name], plusargs, options.out / name / f"{run_label(plusargs)}.log")


with ThreadPoolExecutor(options.jobs) as pool:
    results = list(pool.map(fault_run, table))

# one line per fault
counts = {"caught": 0, "NOT CAUGHT": 0, "error": 0}
for name in names:
    runs = [(plusargs, result) for (row_name, plusargs), result in zip(table, results) if row_name == name]
    if any(result[0] == "error" for _, result in runs):
        outcome = "error"
        detail = "; ".join(f"{plusargs}: {result[1]}" for plusargs, result in runs if result[0] == "error")
    elif any(result[0] == "fail" for _, result in runs):
        outcome = "caught"
        detail = "; ".join(f"{plusargs}: {result[1]}" for plusargs, result in runs if result[0] == "fail")
    else:
        outcome = "NOT CAUGHT"
        detail = ", ".join(f"{plusargs} passes" for plusargs, _ in runs)
    counts[outcome] += 1
    seconds = sum(result[2] for _, result in runs)
    print(f"{outcome:<11} {name:<32} {detail} ({seconds:.1f} s)")

print(f"planted faults: {counts['caught']} caught, {counts['NOT CAUGHT']} not caught, {counts['error']} errors, "
      f"{len(clean_runs) + len(table)} runs at {options.jobs} at once, {time.monotonic() - start:.0f} s wall")
sys.exit(0 if counts["caught"] == len(names) else 1)
