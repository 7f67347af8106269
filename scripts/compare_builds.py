#!/usr/bin/env python3
# Stage-by-stage comparison of two build folders
# usage: python3 scripts/compare_builds.py BUILD_A BUILD_B [--level LEVEL]... [--last STAGE]

import argparse
import hashlib
import os
import sys

STAGES = {
    "port_tile": ["1_synth", "2_floorplan", "3_pdn", "4_gpl", "5_place", "6_scan", "7_cts", "views_cts",
                  "8_grt", "8_route", "9_final", "views", "gds"],
    "amphibole_trig": ["1_synth", "2_floorplan", "3_pdn", "4_gpl", "5_place", "6_scan", "7_cts",
                       "8_grt", "8_route", "9_final", "10_eco", "gds"],
}
FINAL_STAGE = {"port_tile": "9_final", "amphibole_trig": "10_eco"}
VIEW_SUFFIXES = (".lef", ".lib", ".insertion")
SIDE_SUFFIXES = (".def", ".v", ".spef", ".rpt", ".odb")
CHUNK = 1 << 20

# GDS record types whose data holds the modification and access dates
GDS_DATED = {0x0102, 0x0502}


class Unreadable(Exception):
    pass


def raw_chunks(path):
    with open(path, "rb") as stream:
        while True:
            chunk = stream.read(CHUNK)
            if not chunk:
                return
            yield chunk


# SPEF writers put the time of writing in the header
def spef_chunks(path):
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(b"*DATE"):
                yield line


# Every GDS structure carries the dates of its writing, which are zeroed
def gds_chunks(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    start = 0
    while position < len(data):
        if position + 4 > len(data):
            raise Unreadable(f"{path}: record header cut short at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length == 0:
            # Writers may pad the stream's end with zeros
            if any(data[position:]):
                raise Unreadable(f"{path}: zero-length record at byte {position}")
            break
        if length < 4 or position + length > len(data):
            raise Unreadable(f"{path}: record of {length} bytes at byte {position} runs past the end")
        if kind in GDS_DATED:
            yield data[start:position + 4]
            yield bytes(length - 4)
            start = position + length
        position += length
    if not data:
        raise Unreadable(f"{path}: empty stream")
    yield data[start:]


def digest(chunks):
    hasher = hashlib.sha256()
    for chunk in chunks:
        hasher.update(chunk)
    return hasher.digest()


def same_bytes(path_a, path_b):
    if os.path.getsize(path_a) != os.path.getsize(path_b):
        return False
    with open(path_a, "rb") as stream_a, open(path_b, "rb") as stream_b:
        while True:
            chunk_a = stream_a.read(CHUNK)
            if chunk_a != stream_b.read(CHUNK):
                return False
            if not chunk_a:
                return True


# "equal", "dates" (equal once dates are masked) or "differs"
def compare_file(path_a, path_b):
    if same_bytes(path_a, path_b):
        return "equal"
    masked = {".spef": spef_chunks, ".gds": gds_chunks}.get(os.path.splitext(path_a)[1])
    if masked is None:
        return "differs"
    if digest(masked(path_a)) == digest(masked(path_b)):
        return "dates"
    return "differs"


def stage_files(folder, level, stage):
    if stage == "1_synth":
        return [f"{stage}.v"]
    if stage == "gds":
        return [f"{FINAL_STAGE[level]}.gds"]
    if stage.startswith("views"):
        if not os.path.isdir(os.path.join(folder, stage)):
            return []
        return sorted(os.path.join(stage, name) for name in os.listdir(os.path.join(folder, stage))
                      if name.endswith(VIEW_SUFFIXES))
    return [f"{stage}.odb"]


# Files that the stage writes beside its database: DEF, netlist, SPEF,
# reports and intermediate databases
def side_files(folder, stage, database):
    if stage == "gds" or stage.startswith("views") or not os.path.isdir(folder):
        return []
    return sorted(name for name in os.listdir(folder)
                  if (name.startswith(stage + ".") or name.startswith(stage + "_"))
                  and name.endswith(SIDE_SUFFIXES) and name not in database)


def stamp_file(stage):
    if stage == "gds":
        return None
    if stage.startswith("views"):
        return os.path.join(stage, "views.hash")
    return f"{stage}.hash"


def compare_stage(level_a, level_b, level, stage):
    files_a = stage_files(level_a, level, stage)
    files_b = stage_files(level_b, level, stage)
    database = sorted(set(files_a) | set(files_b))
    if not database:
        return "missing", f"missing in A and B (no view files in {stage}/)"
    absent_a = [name for name in database if not os.path.isfile(os.path.join(level_a, name))]
    absent_b = [name for name in database if not os.path.isfile(os.path.join(level_b, name))]
    if absent_a or absent_b:
        where = []
        if absent_a:
            where.append("A (" + " ".join(absent_a) + ")")
        if absent_b:
            where.append("B (" + " ".join(absent_b) + ")")
        return "missing", "missing in " + " and ".join(where)

    differing = []
    differing_names = set()
    masked = []
    for name in database + sorted(set(side_files(level_a, stage, database)) | set(side_files(level_b, stage, database))):
        path_a = os.path.join(level_a, name)
        path_b = os.path.join(level_b, name)
        if not os.path.isfile(path_a):
            verdict = "differs", f"{name} (only in B)"
        elif not os.path.isfile(path_b):
            verdict = "differs", f"{name} (only in A)"
        else:
            try:
                verdict = compare_file(path_a, path_b), name
            except Unreadable as error:
                verdict = "differs", f"{name} (unreadable: {error})"
        if verdict[0] == "differs":
            differing.append(verdict[1])
            differing_names.add(name)
        elif verdict[0] == "dates":
            masked.append(name)

    stamp = stamp_file(stage)
    note = ""
    if stamp:
        stamp_a = os.path.join(level_a, stamp)
        stamp_b = os.path.join(level_b, stamp)
        if os.path.isfile(stamp_a) and os.path.isfile(stamp_b):
            note = ", stamps equal" if same_bytes(stamp_a, stamp_b) else ", stamps differ"
    if differing:
        database_verdict = "database differs" if differing_names & set(database) else "database equal"
        return "differs", f"differs ({database_verdict}{note}): " + " ".join(differing)
    if masked:
        return "equal", "equal but for the dates in " + " ".join(masked)
    return "equal", "equal"


def main():
    parser = argparse.ArgumentParser(description="Compare two build folders stage by stage")
    parser.add_argument("build_a")
    parser.add_argument("build_b")
    parser.add_argument("--level", action="append", choices=sorted(STAGES),
                        help="level to compare (repeatable, default both)")
    parser.add_argument("--last", help="last stage compared at each level")
    args = parser.parse_args()

    for folder in (args.build_a, args.build_b):
        if not os.path.isdir(folder):
            print(f"compare_builds: {folder} is not a folder")
            return 2
    levels = args.level or ["port_tile", "amphibole_trig"]
    if args.last and not all(args.last in STAGES[level] for level in levels):
        print(f"compare_builds: {args.last} is not a stage of every level compared")
        return 2

    print(f"A: {args.build_a}")
    print(f"B: {args.build_b}")
    counts = {"equal": 0, "differs": 0, "missing": 0}
    for level in levels:
        stages = STAGES[level]
        if args.last:
            stages = stages[:stages.index(args.last) + 1]
        for stage in stages:
            kind, line = compare_stage(os.path.join(args.build_a, level), os.path.join(args.build_b, level),
                                       level, stage)
            counts[kind] += 1
            print(f"{level:<15} {stage:<12} {line}", flush=True)
    print(f"compare_builds: {counts['equal']} equal, {counts['differs']} differ, {counts['missing']} missing")
    return 0 if counts["differs"] == 0 and counts["missing"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
