#!/usr/bin/env python3
# Static IR drop of the tile and the top, added per net, from their sign-off reports

import argparse
import json
import re
import sys

# The requirement is 3% at 1.25 times the workload power. Static drop is linear in
# current, so at the workload power the levels may add to 3% / 1.25.
SUM_LIMIT_PCT = 2.4

# Text of a drop/NET item, as sign-off writes it
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<limit>[-+0-9.eE]+)\), "
                       r"(?P<mv>[-+0-9.eE]+) mV at (?P<where>\S+) \(")


class Failure(Exception):
    pass


def read_report(path, level):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read the {level} report {path}: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Failure(f"{path} has no checks, so it is not a sign-off report")
    if report.get("name") != level:
        raise Failure(f"{path} is the report of {report.get('name')!r}, not of {level}")
    return report


def level_drops(report, path, level, nets):
    """Worst drop of each supply net of one level, in percent of the supply."""
    if "ir" in report.get("not_run", []) or "ir" not in report["checks"]:
        raise Failure(f"the ir check did not run in {path}")
    check = report["checks"]["ir"]
    status = check.get("status")
    if status == "n/a":
        raise Failure(f"the ir check of {level} judged nothing: {'; '.join(check.get('notes', []))}")
    if status not in ("pass", "fail", "open", "error"):
        raise Failure(f"the ir check of {level} has the unknown status {status!r}")

    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if item.get("status") == "error" and name == "run":
            raise Failure(f"the ir check of {level} could not run: {text}")
        if item.get("status") == "error":
            raise Failure(f"the ir check of {level} could not measure {name}: {text}")
        if not name.startswith("drop/"):
            raise Failure(f"the ir check of {level} has an item {name!r} that this script does not know")
        match = DROP_TEXT.match(text)
        if not match:
            raise Failure(f"cannot read the {level} item {name}: {text!r}")
        drops[name[len("drop/"):]] = {"pct": float(match["pct"]), "where": match["where"]}

    missing = [net for net in nets if net not in drops]
    if missing:
        raise Failure(f"the ir check of {level} has no drop for {', '.join(missing)}")

    # The figure is the worst net, so it must agree with the items read above
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        raise Failure(f"the ir check of {level} gives no figure ir_drop_pct")
    worst = max(drop["pct"] for drop in drops.values())
    if abs(worst - figure) > 1e-4 * max(abs(figure), 1e-3):
        raise Failure(f"{level}: ir_drop_pct is {figure:.5g} but the worst net item reads {worst:.5g}")
    return drops


def same_inputs(tile, top):
    """Files that both runs read must have been the same files."""
    common = sorted(set(tile.get("inputs", {})) & set(top.get("inputs", {})))
    if not common:
        raise Failure("the reports share no input file, so they cannot be shown to be of the same tile")
    changed = [path for path in common if tile["inputs"][path] != top["inputs"][path]]
    if changed:
        raise Failure(f"the two runs read different versions of {', '.join(changed[:3])}"
                      + (f" and {len(changed) - 3} more" if len(changed) > 3 else ""))
    return len(common)


def main():
    parser = argparse.ArgumentParser(description="Adds the tile's and the top's static IR drop per supply net.")
    parser.add_argument("--tile", required=True, help="report.json of the tile's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--tile-name", default="port_tile")
    parser.add_argument("--top-name", default="amphibole_trig")
    parser.add_argument("--tile-nets", default="VDD_PORT,VSS", help="nets that the tile must report")
    parser.add_argument("--top-nets", default="VDD,VDD_PORT,VSS", help="nets that the top must report")
    parser.add_argument("--limit", type=float, default=SUM_LIMIT_PCT, help="percent of the supply")
    args = parser.parse_args()

    try:
        tile = read_report(args.tile, args.tile_name)
        top = read_report(args.top, args.top_name)
        tile_drops = level_drops(tile, args.tile, args.tile_name, args.tile_nets.split(","))
        top_drops = level_drops(top, args.top, args.top_name, args.top_nets.split(","))
        strays = sorted(set(tile_drops) - set(top_drops))
        if strays:
            raise Failure(f"the tile's {', '.join(strays)} has no drop in the top's report")
        shared = same_inputs(tile, top)
    except Failure as error:
        print(f"FAIL ir_sum: {error}")
        return 1
    except (AttributeError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL ir_sum: a report is not laid out as expected ({error!r})")
        return 1

    # Sum per net
    # A tile net is fed through the top's grid, so its cells see the top's drop at
    # the tile's pins plus the tile's own. Each level's worst pin is taken, even where
    # they lie under different tiles.
    totals = {net: drop["pct"] + tile_drops.get(net, {"pct": 0.0})["pct"] for net, drop in top_drops.items()}
    print(f"static IR drop at the workload power, in % of the supply, summed over the levels "
          f"(limit {args.limit:g}%, {shared} input files agree)")
    row = "{:<10} {:>7} {:<24} {:>7} {:<24} {:>7} {:>6}  {}"
    print(row.format("net", "tile", "tile worst at", "top", "top worst at", "sum", "limit", "result"))
    for net in sorted(totals):
        own, above = tile_drops.get(net), top_drops[net]
        print(row.format(net, f"{own['pct']:.3f}" if own else "-", own["where"] if own else "-",
                         f"{above['pct']:.3f}", above["where"], f"{totals[net]:.3f}", f"{args.limit:g}",
                         "ok" if totals[net] <= args.limit else "over"))

    over = [f"{net} {total:.3f}%" for net, total in sorted(totals.items()) if total > args.limit]
    if over:
        print(f"FAIL ir_sum: {', '.join(over)} over {args.limit:g}% summed over the levels")
        return 1
    worst = max(totals, key=totals.get)
    print(f"PASS ir_sum: worst net {worst} at {totals[worst]:.3f}% of {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
