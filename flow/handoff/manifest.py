#!/usr/bin/env python3
"""Manifest of the hand-off folder, and its contents list without the run's own figures."""

import argparse
import hashlib
import os
import re
import sys

VIEWS = {
    "gds": "GDS",
    "lef": "LEF abstract",
    "lib": "Liberty",
    "spef": "SPEF",
    "sdc": "SDC",
    "upf": "UPF",
    "pins": "pin order",
    "bumps": "bump map",
}
LEVELS = ("port_tile", "amphibole_trig")


def fail(message):
    print(f"manifest: {message}", file=sys.stderr)
    sys.exit(1)


def describe(folder, path):
    """Level, view and corner or mode of one hand-off file, from its name and content."""
    kind, name = path.split("/", 1) if "/" in path else ("", path)
    stem = name.split(".")[0]
    level = next((level for level in LEVELS if stem == level or stem.startswith(level + "_")), None)
    if level is None:
        fail(f"{path}: no level in its name")
    suffix = stem[len(level) + 1:]

    if kind == "netlist":
        if suffix == "flat":
            return level, "netlist, both levels", "-"
        if name.endswith(".pg.v"):
            return level, "netlist with supply pins", "-"
        return level, "netlist", "-"
    if kind not in VIEWS:
        fail(f"{path}: unknown view folder '{kind}'")
    view = VIEWS[kind]
    if kind == "lib":
        with open(os.path.join(folder, path)) as file:
            head = file.read(4000)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", head)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", head)
        if not suffix or not voltage or not temperature:
            fail(f"{path}: no corner in its name or no nominal voltage and temperature in its header")
        return level, view, f"{suffix.upper()} {float(voltage.group(1)):g} V {float(temperature.group(1)):g} C"
    if kind == "sdc":
        if not suffix:
            fail(f"{path}: no mode in its name")
        return level, view, suffix
    if kind == "spef":
        return level, view, "every corner (one extraction rule set)"
    return level, view, "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("entries", nargs="+", help="FILE=SOURCE, FILE relative to --dir")
    args = parser.parse_args()
    if not args.commit.strip():
        fail("no commit given")

    rows = []
    for entry in args.entries:
        path, _, source = entry.partition("=")
        if not source:
            fail(f"entry '{entry}' names no source")
        full = os.path.join(args.dir, path)
        if not os.path.isfile(full) or os.path.getsize(full) == 0:
            fail(f"{full} is missing or empty")
        digest = hashlib.sha256()
        with open(full, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append((path, *describe(args.dir, path), source, os.path.getsize(full), digest.hexdigest()))
    rows.sort(key=lambda row: (LEVELS.index(row[1]), row[0]))

    width = max(len(row[0]) for row in rows)
    header = f"{'file':<{width}}  {'level':<14}  {'view':<26}  {'corner or mode':<40}"
    with open(os.path.join(args.dir, "contents.txt"), "w") as out:
        out.write("# Hand-off views of amphibole_trig, listed by flow/handoff/manifest.py\n")
        out.write(header.rstrip() + "\n")
        for path, level, view, corner, *_ in rows:
            out.write(f"{path:<{width}}  {level:<14}  {view:<26}  {corner}".rstrip() + "\n")

    with open(os.path.join(args.dir, "manifest.txt"), "w") as out:
        out.write("# Hand-off views of amphibole_trig, written by flow/handoff/manifest.py\n")
        out.write(f"# run {args.run}, commit {args.commit}\n")
        out.write(f"{header}  {'bytes':>11}  {'sha256':<64}  source\n")
        for path, level, view, corner, source, size, digest in rows:
            out.write(f"{path:<{width}}  {level:<14}  {view:<26}  {corner:<40}  {size:>11}  {digest}  {source}\n")


if __name__ == "__main__":
    main()
