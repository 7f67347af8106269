# Starting, placed and final utilization of each level, read from its databases
# openroad -python -no_init -no_splash scripts/utilization.py --start build/port_tile/2_floorplan.odb build/port_tile/5_place.odb

import argparse
import os
import sys

import odb

# The floorplan sizes the tile's core for the netlist at 57%, and then rounds up to
# whole row pairs and sites. That lowers the start by up to 1.6 points, so we allow
# 2 points either way. A level whose rows were sized otherwise is given its own
# start with --level-target (the top's spine, frozen with the die outline: see the
# plan's floorplan section).
START_PCT = 57.0
START_TOLERANCE = 2.0

# Fill and decap take no part in utilization. Taps do, since they hold row space.
LOGIC = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL = {"CORE_WELLTAP", "CORE_ANTENNACELL"}
FILL = {"CORE_SPACER"}


class Failure(Exception):
    pass


def area(box, units):
    return float(box.dx()) * float(box.dy()) / units / units


def clipped(box, core):
    width = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    height = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    return float(max(width, 0)) * float(max(height, 0))


def survey(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise Failure(f"{path} holds no design")
    units = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    if core.dx() <= 0 or core.dy() <= 0:
        raise Failure(f"{path} has no core area")

    found = {"level": block.getName(), "stage": os.path.splitext(os.path.basename(path))[0], "path": path,
             "core": area(core, units), "macro": 0.0, "logic": 0.0, "physical": 0.0, "cells": 0, "macros": []}
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        size = float(master.getWidth()) * float(master.getHeight()) / units / units
        if master.isBlock():
            found["macro"] += clipped(instance.getBBox(), core) / units / units
            found["macros"].append(instance.getBBox())
        elif kind in LOGIC:
            found["logic"] += size
            found["cells"] += 1
        elif kind in PHYSICAL:
            found["physical"] += size
            found["cells"] += 1
        elif kind not in FILL:
            raise Failure(f"{instance.getName()} in {path} ({master.getName()}) has the class {kind}, "
                          "which this script does not know how to count")
    if found["macro"] >= found["core"]:
        raise Failure(f"{path}: the macros cover the whole core")
    found["rows"] = [row.getBBox() for row in block.getRows()]
    if not found["rows"]:
        raise Failure(f"{path} has no rows")
    found["row_area"] = sum(area(box, units) for box in found["rows"])
    found["units"] = units
    return found


def sized_rows(start):
    """Rows that the floorplan sized for the netlist: the whole core, or the spine between the stacks."""
    if not start["macros"]:
        return "core", start["row_area"]
    middle = sum(box.xMin() + box.xMax() for box in start["macros"]) / (2.0 * len(start["macros"]))
    left = [box.xMax() for box in start["macros"] if (box.xMin() + box.xMax()) / 2.0 < middle]
    right = [box.xMin() for box in start["macros"] if (box.xMin() + box.xMax()) / 2.0 >= middle]
    if not left or not right:
        raise Failure(f"{start['path']}: the macros do not form two stacks, so there is no spine to measure")
    spine = [box for box in start["rows"] if box.xMin() >= max(left) and box.xMax() <= min(right)]
    if not spine:
        raise Failure(f"{start['path']}: no row lies in the spine between the stacks")
    return "spine", sum(area(box, start["units"]) for box in spine)


def main():
    parser = argparse.ArgumentParser(description="Starting, placed and final utilization of each level")
    parser.add_argument("--start", action="append", required=True, help="floorplan database of a level")
    parser.add_argument("databases", nargs="*", help="later databases of the same levels")
    parser.add_argument("--target", type=float, default=START_PCT, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=START_TOLERANCE, help="points either way")
    parser.add_argument("--level-target", action="append", default=[], metavar="LEVEL=PCT",
                        help="starting utilization of one level, percent, in place of --target")
    args = parser.parse_args()

    try:
        starts = [survey(path) for path in args.start]
        later = [survey(path) for path in args.databases]
        levels = [found["level"] for found in starts]
        if len(set(levels)) != len(levels):
            raise Failure(f"more than one start database for {', '.join(sorted(set(levels)))}")
        strays = [found["path"] for found in later if found["level"] not in levels]
        if strays:
            raise Failure(f"no start database is given for the level of {', '.join(strays)}")
        sized = {found["level"]: sized_rows(found) for found in starts}
        targets = {}
        for item in args.level_target:
            level, _, value = item.partition("=")
            try:
                targets[level] = float(value)
            except ValueError:
                raise Failure(f"--level-target {item} is not LEVEL=PCT") from None
            if level not in levels:
                raise Failure(f"--level-target names {level}, for which no start database is given")
    except Failure as error:
        print(f"FAIL utilization: {error}")
        return 1

    print("utilization: standard cells (fill and decap left out, taps in) over the core minus the macros, "
          "and over the rows (reported, not judged)")
    row = "{:<16} {:<12} {:>7} {:>10} {:>14} {:>8} {:>10} {:>8}"
    print(row.format("level", "stage", "cells", "cell um2", "core-macro um2", "util %", "rows um2", "rows %"))
    for found in sorted(starts + later, key=lambda found: (levels.index(found["level"]), found["stage"])):
        cells = found["logic"] + found["physical"]
        free = found["core"] - found["macro"]
        print(row.format(found["level"], found["stage"], found["cells"], f"{cells:.1f}", f"{free:.1f}",
                         f"{100.0 * cells / free:.1f}", f"{found['row_area']:.1f}",
                         f"{100.0 * cells / found['row_area']:.1f}"))

    # Start rule
    print()
    print(f"start: netlist cells (taps left out) over the rows sized for them, {args.target:g}% "
          f"+- {args.tolerance:g} points" +
          "".join(f", {level} {pct:g}%" for level, pct in sorted(targets.items())))
    row = "{:<16} {:<12} {:<6} {:>10} {:>10} {:>8}  {}"
    print(row.format("level", "stage", "rows", "cell um2", "rows um2", "start %", "result"))
    missed, starting = [], []
    for found in starts:
        where, rows = sized[found["level"]]
        start = 100.0 * found["logic"] / rows
        target = targets.get(found["level"], args.target)
        good = abs(start - target) <= args.tolerance
        starting.append(f"{found['level']} {start:.1f}% of {target:g}%")
        if not good:
            missed.append(f"{found['level']} starts at {start:.1f}%, not {target:g}% +- {args.tolerance:g} points")
        print(row.format(found["level"], found["stage"], where, f"{found['logic']:.1f}", f"{rows:.1f}",
                         f"{start:.1f}", "ok" if good else "off"))

    if missed:
        print(f"FAIL utilization: {', '.join(missed)}")
        return 1
    print(f"PASS utilization: start within {args.tolerance:g} points of its target ({', '.join(starting)})")
    return 0


# sys.exit inside openroad prints a traceback, so the status is handed over directly
status = main()
sys.stdout.flush()
os._exit(status)
