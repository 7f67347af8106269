#!/usr/bin/env python3
"""Bump map of the top: each bump's net and position, from the sign-off feed points."""

import argparse
import re
import sys
import tomllib


def fail(message):
    print(f"bump map: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feed_points", help="bumps.toml written by flow/bumps.tcl")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--first", type=float, required=True)
    parser.add_argument("--pad-half", type=float, required=True)
    args = parser.parse_args()

    try:
        with open(args.feed_points, "rb") as file:
            text = file.read()
        config = tomllib.loads(text.decode())
    except (OSError, tomllib.TOMLDecodeError, UnicodeDecodeError) as error:
        fail(f"can't read {args.feed_points}: {error}")

    # The generator's own count of bumps by net
    match = re.search(r"^# Bumps: (.*)$", text.decode(), re.MULTILINE)
    if not match:
        fail(f"{args.feed_points} has no '# Bumps:' line")
    stated = {}
    for item in match.group(1).split(","):
        fields = item.split()
        if len(fields) != 2 or not fields[1].isdigit():
            fail(f"unparsed bump count '{item.strip()}'")
        stated[fields[0]] = int(fields[1])

    sources = config.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{args.feed_points} has no [power] sources")

    # Each feed point lies under the bump of the nearest grid point
    bumps = {}
    for net, points in sources.items():
        for point in points:
            if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                fail(f"unparsed feed point {point} of {net}")
            layer, x, y = point
            column = round((x - args.first) / args.pitch)
            row = round((y - args.first) / args.pitch)
            bump_x = args.first + column * args.pitch
            bump_y = args.first + row * args.pitch
            if abs(y - bump_y) > 0.001 or abs(x - bump_x) > args.pad_half:
                fail(f"feed point of {net} at ({x:.3f}, {y:.3f}) is under no bump of the {args.pitch:g} um grid")
            bump = bumps.setdefault((row, column), {"net": net, "x": bump_x, "y": bump_y, "straps": []})
            if bump["net"] != net:
                fail(f"bump at ({bump_x:.1f}, {bump_y:.1f}) has feed points of {bump['net']} and {net}")
            bump["straps"].append(f"{layer}@{x:.3f}")

    counts = {}
    for bump in bumps.values():
        counts[bump["net"]] = counts.get(bump["net"], 0) + 1
    if counts != stated:
        fail(f"bumps by net {counts} differ from the stated {stated}")

    with open(args.output, "w") as out:
        out.write("# Bump map of amphibole_trig, written by flow/handoff/bump_map.py from the top's power grid\n")
        out.write(f"# Grid {args.pitch:g} um from {args.first:g} um at the die's lower left corner. "
                  "Positions are bump centres in um.\n")
        out.write("# Bumps: " + ", ".join(f"{net} {counts[net]}" for net in sorted(counts)) + "\n")
        out.write(f"{'row':>3} {'col':>3} {'x':>8} {'y':>8} {'net':<9} feed straps\n")
        for (row, column), bump in sorted(bumps.items()):
            out.write(f"{row:>3} {column:>3} {bump['x']:>8.3f} {bump['y']:>8.3f} {bump['net']:<9} "
                      f"{' '.join(sorted(bump['straps']))}\n")


if __name__ == "__main__":
    main()
