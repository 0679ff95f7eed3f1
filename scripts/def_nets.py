"""Reading of the COMPONENTS and NETS sections of a DEF, shared by the spare map and the wire count."""

import hashlib
import re

CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def _entries(stream, path, section):
    """Yield the entries of one section as lists of lines, once the section's header has been read."""
    entry = []
    for line in stream:
        text = line.strip()
        if text == f"END {section}":
            if entry:
                raise DefError(f"{path}: END {section} inside an entry")
            return
        if not entry and not text.startswith("- "):
            raise DefError(f"{path}: expected an entry of {section}, read {text[:60]!r}")
        entry.append(text)
        if text.endswith(";"):
            yield entry
            entry = []
    raise DefError(f"{path}: the file ends inside {section}")


def read(path, components=True, nets=True, routing=False):
    """Components as name -> (master, x, y, orientation), and nets as name -> list of (instance, pin) connections,
    with the SHA-256 of each net's wiring text when routing is asked for (name -> (connections, digest))."""
    units = None
    found = {"COMPONENTS": False, "NETS": False, "SPECIALNETS": False}
    placed = {}
    connected = {}
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            section = text.split()[0] if text else ""
            if section not in found or len(text.split()) < 2 or not text.split()[1].isdigit():
                continue
            found[section] = True
            for entry in _entries(stream, path, section):
                name = entry[0].split()[1]
                if section == "COMPONENTS":
                    if not components:
                        continue
                    match = PLACED.search(" ".join(entry))
                    if not match:
                        raise DefError(f"{path}: component {name} is not placed")
                    placed[name] = (entry[0].split()[2], int(match.group(1)), int(match.group(2)), match.group(3))
                elif nets or routing:
                    whole = " ".join(entry)
                    head = whole.split(" + ", 1)[0]
                    pins = [(a, b) for a, b in CONNECTION.findall(head) if not re.fullmatch(r"[-\d*]+", a)]
                    key = name if section == "NETS" else f"special {name}"
                    if routing:
                        digest = hashlib.sha256(whole[len(head):].encode()).hexdigest()
                        connected[key] = (pins, digest)
                    else:
                        connected[key] = pins
    if units is None:
        raise DefError(f"{path}: no UNITS statement")
    missing = [section for section, seen in found.items() if not seen and section != "SPECIALNETS"]
    if missing:
        raise DefError(f"{path}: no {' or '.join(missing)} section")
    return units, placed, connected
