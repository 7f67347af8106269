# SLVT share of the cells of each level, read from its database
# openroad -python -no_init -no_splash scripts/slvt_share.py build/port_tile/9_final.odb build/amphibole_trig/9_final.odb

import argparse
import os
import sys

import odb

LIMIT_PCT = 35.0

# Cells are counted as in the placed cell count: every cell of the netlist, ties
# included. Physical-only cells and macros are left out by their LEF class.
COUNTED = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
LEFT_OUT = {"CORE_SPACER": "fill", "CORE_WELLTAP": "tap", "CORE_ANTENNACELL": "diode"}
THRESHOLDS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}


class Failure(Exception):
    pass


def threshold(master):
    for suffix, name in THRESHOLDS.items():
        if master.endswith(suffix):
            return name
    raise Failure(f"cannot tell the threshold voltage of {master}")


def count(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise Failure(f"{path} holds no design")

    cells = {name: 0 for name in THRESHOLDS.values()}
    left_out = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        kind = master.getType()
        if master.isBlock():
            left_out["macro"] = left_out.get("macro", 0) + 1
        elif kind in LEFT_OUT:
            left_out[LEFT_OUT[kind]] = left_out.get(LEFT_OUT[kind], 0) + 1
        elif kind in COUNTED:
            cells[threshold(master.getName())] += 1
        else:
            raise Failure(f"{instance.getName()} in {path} ({master.getName()}) has the class {kind}, "
                          "which is neither counted nor left out")
    if sum(cells.values()) == 0:
        raise Failure(f"{path} has no cells to count")
    return block.getName(), cells, left_out


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of each level")
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the cells")
    args = parser.parse_args()

    levels = []
    try:
        for path in args.databases:
            levels.append((path, *count(path)))
    except Failure as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    print(f"SLVT share of the cells, at most {args.limit:g}% at each level")
    print("counted: classes " + ", ".join(sorted(COUNTED)) + "; left out: macros (BLOCK), "
          + ", ".join(f"{what} ({kind})" for kind, what in LEFT_OUT.items()))
    row = "{:<16} {:<36} {:>7} {:>7} {:>7} {:>5} {:>8}  {:<6} {}"
    print(row.format("level", "database", "cells", "LVT", "SLVT", "RVT", "SLVT %", "result", "left out"))
    over = []
    for path, level, cells, left_out in levels:
        total = sum(cells.values())
        share = 100.0 * cells["SLVT"] / total
        result = "ok" if share <= args.limit else "over"
        if share > args.limit:
            over.append(f"{level} {share:.1f}% ({cells['SLVT']} of {total})")
        print(row.format(level, path, total, cells["LVT"], cells["SLVT"], cells["RVT"], f"{share:.2f}", result,
                         ", ".join(f"{number} {what}" for what, number in sorted(left_out.items())) or "none"))

    if over:
        print(f"FAIL slvt_share: {', '.join(over)} SLVT, over {args.limit:g}% of the cells")
        return 1
    path, level, cells, _ = max(levels, key=lambda entry: entry[2]["SLVT"] / sum(entry[2].values()))
    print(f"PASS slvt_share: at most {100.0 * cells['SLVT'] / sum(cells.values()):.2f}% SLVT ({level}), "
          f"limit {args.limit:g}%")
    return 0


# sys.exit inside openroad prints a traceback, so the status is handed over directly
status = main()
sys.stdout.flush()
os._exit(status)
