#!/usr/bin/env python3
"""Wall time of every tool session of a sign-off run, from its logs: each session's log is created when the tool
starts and last written when it ends."""

import argparse
import collections
import os
import re
import subprocess
import sys


def fail(message):
    sys.exit(f"session_times: {message}")


def kind_of(path):
    """A session's kind: its path with numbers, modes and corners made general."""
    kind = re.sub(r"\d+", "N", path)
    kind = re.sub(r"/(func|shift)/", "/MODE/", kind)
    kind = re.sub(r"/(SS|TT|FF)/", "/CORNER/", kind)
    kind = re.sub(r"run\.test=[^/]*\.log$", "run.TEST.log", kind)
    kind = re.sub(r"faults/[^/]+/", "faults/FAULT/", kind)
    kind = re.sub(r"macros/[^/]+", "macros/MACRO", kind)
    return kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the sign-off run's folder")
    parser.add_argument("--sessions", help="file for every session's line")
    args = parser.parse_args()

    logs = []
    for root, _, files in os.walk(args.folder):
        for name in files:
            if name.endswith(".log.cmd") and name[:-4] in files:
                logs.append(os.path.join(root, name[:-4]))
    if not logs:
        fail(f"{args.folder} holds no session log")
    result = subprocess.run(["stat", "-c", "%W %Y %n", *logs], capture_output=True, text=True, check=False)
    if result.returncode != 0:
        fail(f"stat failed: {result.stderr.strip()}")
    sessions = []
    for line in result.stdout.splitlines():
        born, written, path = line.split(" ", 2)
        if born in ("0", "-"):
            fail(f"the file system gives no creation time for {path}")
        with open(path + ".cmd") as stream:
            command = stream.read().split("&&", 1)[-1].split()
        tool = os.path.basename(command[0]) if command else "?"
        if tool == "prlimit":
            tool = next((os.path.basename(word) for word in command[1:] if not word.startswith("-")), tool)
        relative = os.path.relpath(path, args.folder)
        sessions.append((int(born), int(written) - int(born), tool, relative))
    sessions.sort()

    first = sessions[0][0]
    last = max(born + seconds for born, seconds, _, _ in sessions)
    if args.sessions:
        with open(args.sessions, "w") as stream:
            stream.write("start_s\twall_s\ttool\tlog\n")
            for born, seconds, tool, path in sessions:
                stream.write(f"{born - first}\t{seconds}\t{tool}\t{path}\n")

    longest = collections.OrderedDict()
    for born, seconds, tool, path in sorted(sessions, key=lambda row: -row[1]):
        kind = kind_of(path)
        if kind not in longest:
            longest[kind] = (seconds, tool, path, sum(1 for row in sessions if kind_of(row[3]) == kind))
    print(f"{len(sessions)} sessions over {(last - first) / 60:.1f} min, first start to last end")
    print("longest_min\tsessions\ttool\tkind\tlongest session")
    for kind, (seconds, tool, path, count) in longest.items():
        print(f"{seconds / 60:.1f}\t{count}\t{tool}\t{kind}\t{path}")


if __name__ == "__main__":
    main()
