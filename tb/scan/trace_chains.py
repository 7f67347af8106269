#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist from its scan output back to its scan input."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def tcl_pattern(pattern):
    """Regular expression for a Tcl string match pattern."""
    out = []
    position = 0
    while position < len(pattern):
        character = pattern[position]
        if character == "\\" and position + 1 < len(pattern):
            out.append(re.escape(pattern[position + 1]))
            position += 2
            continue
        if character == "*":
            out.append(".*")
        elif character == "?":
            out.append(".")
        elif character == "[":
            end = pattern.find("]", position + 1)
            if end < 0:
                raise netlist.NetlistError(f"unclosed bracket in pattern {pattern}")
            out.append("[" + re.escape(pattern[position + 1:end]).replace("\\-", "-") + "]")
            position = end
        else:
            out.append(re.escape(character))
        position += 1
    return re.compile("".join(out) + r"\Z", re.DOTALL)


class Tracer:
    def __init__(self, design, scan_in, scan_out):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.clock_memo = {}

    def name(self, number):
        return "/".join(self.design.cells[number][0])

    def reader(self, net):
        loads = self.design.loads.get(net, [])
        if not loads:
            return "nothing"
        number, pin = loads[0]
        return f"{self.name(number)} pin {pin}"

    def trace(self, index):
        """Flops of chain index from scan_in to scan_out, and the inversions on the way."""
        design = self.design
        start = f"{self.scan_in}[{index}]"
        net = design.port_net(self.scan_out, index)
        where = f"port {self.scan_out}[{index}]"
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return flops, inversions, f"loops back on itself at {where}"
            seen.add(net)
            if net in (0, 1):
                return flops, inversions, f"{where} is tied to {net}"
            driver = design.driver.get(net)
            if driver is None:
                return flops, inversions, f"{where} is not driven"
            if driver[0] == "port":
                if driver[1] != start:
                    return flops, inversions, f"starts at port {driver[1]}, not {start}"
                flops.reverse()
                return flops, inversions, None

            _, number, output = driver
            path, cell, model, pins = design.cells[number]
            if model.kind == "logic" and not model.inputs:
                return flops, inversions, f"{where} is tied by {self.name(number)} ({cell})"
            if model.kind == "logic":
                followed = design.sensitised_input(number, output)
                if followed is None:
                    held = " ".join(f"{pin}={value}" for pin, value in design.input_values(number).items()
                                    if value is not None)
                    return flops, inversions, (f"stops at {self.name(number)} ({cell}), which the held inputs "
                                               f"do not open{f' ({held})' if held else ''}")
                pin, inverting = followed
                inversions += inverting
                net = pins[pin]
                where = f"{self.name(number)} pin {pin}"
            elif model.kind == "scan_flop":
                if design.values.get(pins.get("SE")) != 1:
                    return flops, inversions, f"passes {self.name(number)}, whose SE is not held at 1"
                flops.append(number)
                inversions += 1
                if "SI" not in pins:
                    return flops, inversions, f"SI of {self.name(number)} is not connected"
                net = pins["SI"]
                where = f"{self.name(number)} pin SI"
            else:
                return flops, inversions, f"stops at {self.name(number)} ({cell}), which is not a scan flop"

    def clock(self, net):
        """Clock port behind a clock pin and whether the way there inverts."""
        design = self.design
        walked = []
        inverted = 0
        result = None
        while result is None:
            if net in self.clock_memo:
                root, polarity, problem = self.clock_memo[net]
                result = (root, polarity ^ inverted, problem)
                break
            if any(net == walked_net for walked_net, _ in walked):
                result = (None, 0, "runs in a loop")
                break
            walked.append((net, inverted))
            driver = design.driver.get(net)
            if net in (0, 1) or design.values.get(net) is not None:
                result = (None, 0, "is held constant in shift")
            elif driver is None:
                result = (None, 0, f"is not driven (read by {self.reader(net)})")
            elif driver[0] == "port":
                result = (driver[1], inverted, None)
            else:
                _, number, output = driver
                path, cell, model, pins = design.cells[number]
                if model.kind == "logic":
                    followed = design.sensitised_input(number, output)
                    if followed is None:
                        result = (None, 0, f"stops at {self.name(number)} ({cell}), which the held inputs do not open")
                    else:
                        inverted ^= followed[1]
                        net = pins[followed[0]]
                elif model.kind == "clock_gate":
                    enables = design.input_values(number)
                    if enables.get("ENA") != 1 and enables.get("SE") != 1:
                        result = (None, 0, f"passes clock gate {self.name(number)}, which the held inputs do not open")
                    else:
                        net = pins.get("CLK")
                else:
                    result = (None, 0, f"stops at {self.name(number)} ({cell})")
        root, polarity, problem = result
        for walked_net, walked_inversion in walked:
            self.clock_memo[walked_net] = (root, polarity ^ walked_inversion, problem)
        return root, polarity, problem


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0], fromfile_prefix_chars="@")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in shift")
    parser.add_argument("--sync-first-stages", action="append", default=[],
                        help="MODULE=PATTERNS, Tcl string match patterns on the module's own flop names")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    if arguments.json and os.path.exists(arguments.json):
        os.remove(arguments.json)

    holds = {}
    for hold in arguments.hold:
        port, _, value = hold.partition("=")
        if value not in ("0", "1"):
            print(f"scan trace: hold {hold} is not PORT=0 or PORT=1", file=sys.stderr)
            return 2
        holds[port] = int(value)
    first_stages = {}
    try:
        for entry in arguments.sync_first_stages:
            module, _, patterns = entry.partition("=")
            first_stages[module] = [(pattern, tcl_pattern(pattern)) for pattern in patterns.split()]
    except netlist.NetlistError as error:
        print(f"scan trace: {error}", file=sys.stderr)
        return 2

    design = netlist.load(arguments.netlist, arguments.top, arguments.kit_models)
    try:
        design.propagate(holds)
    except netlist.NetlistError as error:
        print(f"scan trace: {error}", file=sys.stderr)
        return 2
    for module in first_stages:
        if module not in design.modules:
            print(f"scan trace: synchronizer patterns given for {module}, which is in no netlist", file=sys.stderr)
            return 2

    tracer = Tracer(design, arguments.scan_in, arguments.scan_out)
    problems = list(design.problems)

    out_port = [port for port in design.ports if port[0] == arguments.scan_out]
    in_port = [port for port in design.ports if port[0] == arguments.scan_in]
    if not out_port or not in_port:
        print(f"scan trace: {arguments.top} has no {arguments.scan_in} or {arguments.scan_out} port", file=sys.stderr)
        return 2
    indices = [index for index, _ in out_port[0][3]]
    if sorted(indices) != sorted(index for index, _ in in_port[0][3]) or None in indices:
        print(f"scan trace: {arguments.scan_in} and {arguments.scan_out} are not buses of one range", file=sys.stderr)
        return 2

    # Chains
    chains = []
    owner_chain = {}
    for index in sorted(indices):
        flops, inversions, problem = tracer.trace(index)
        chain = {"index": index, "length": len(flops), "inverting": inversions % 2 == 1, "flops": flops}
        if problem:
            chain["problem"] = problem
            problems.append(f"chain {index} is broken: {problem} ({len(flops)} flops traced back from "
                            f"{arguments.scan_out}[{index}])")
        elif not flops:
            problems.append(f"chain {index} has no scan flop between {arguments.scan_in}[{index}] and "
                            f"{arguments.scan_out}[{index}]")
        for number in flops:
            if number in owner_chain:
                problems.append(f"{tracer.name(number)} is on chains {owner_chain[number]} and {index}")
            owner_chain[number] = index
        chains.append(chain)

    # Clock of every flop on a chain
    for chain in chains:
        domains = {}
        for number in chain["flops"]:
            path, cell, model, pins = design.cells[number]
            root, inverted, problem = tracer.clock(pins.get("CLK"))
            if problem:
                problems.append(f"clock of {tracer.name(number)} on chain {chain['index']} {problem}")
                continue
            edge = "falling" if (cell.startswith("SDFL") ^ bool(inverted)) else "rising"
            domains.setdefault(f"{root} {edge}", []).append(number)
        chain["domains"] = sorted(domains)
        if len(domains) > 1:
            counts = ", ".join(f"{len(members)} on {domain} (first {tracer.name(members[0])})"
                               for domain, members in sorted(domains.items()))
            problems.append(f"chain {chain['index']} mixes clock domains: {counts}")

    # Synchronizer first stages at chain ends
    # The flow matches these patterns against OpenDB names, in which brackets carry a backslash.
    matched = {(module, pattern): 0 for module, patterns in first_stages.items() for pattern, _ in patterns}
    for number, (path, cell, model, pins) in enumerate(design.cells):
        if model.kind != "scan_flop":
            continue
        module = design.owners[number]
        database_name = path[-1].replace("[", "\\[").replace("]", "\\]")
        for pattern, expression in first_stages.get(module, []):
            if expression.match(database_name):
                matched[(module, pattern)] += 1
                chain = owner_chain.get(number)
                if chain is not None and chains[chain]["flops"] and chains[chain]["flops"][-1] == number:
                    problems.append(f"chain {chain} ends on {tracer.name(number)}, the first stage of a "
                                    f"synchronizer ({module} pattern {pattern})")
    for (module, pattern), count in matched.items():
        if count == 0:
            problems.append(f"synchronizer pattern {pattern} of {module} matches no scan flop")

    # Flops off the chains
    missing = [number for number, cell in enumerate(design.cells)
               if cell[2].kind == "scan_flop" and number not in owner_chain]
    if missing:
        names = ", ".join(tracer.name(number) for number in missing[:5])
        problems.append(f"{len(missing)} scan flops are on no chain ({names}{', ...' if len(missing) > 5 else ''})")
    unscannable = [number for number, cell in enumerate(design.cells) if cell[2].kind == "sequential"]
    if unscannable:
        names = ", ".join(f"{tracer.name(number)} ({design.cells[number][1]})" for number in unscannable[:5])
        problems.append(f"{len(unscannable)} sequential cells are not scan flops ({names})")

    # Report
    print(f"scan trace of {arguments.top} from {', '.join(arguments.netlist)}")
    print(f"held in shift: {' '.join(f'{port}={value}' for port, value in holds.items()) or 'nothing'}")
    print(f"{'chain':>5}  {'flops':>6}  {'inverting':<9}  {'clock':<18}  first flop, last flop")
    for chain in chains:
        flops = chain["flops"]
        ends = f"{tracer.name(flops[0])}, {tracer.name(flops[-1])}" if flops else "-"
        clock = " + ".join(chain["domains"]) or "-"
        state = " BROKEN" if "problem" in chain else ""
        print(f"{chain['index']:>5}  {chain['length']:>6}  {'yes' if chain['inverting'] else 'no':<9}  "
              f"{clock:<18}  {ends}{state}")
    scan_flops = sum(1 for cell in design.cells if cell[2].kind == "scan_flop")
    longest = max((chain["length"] for chain in chains), default=0)
    print(f"{len(chains)} chains, {len(owner_chain)} of {scan_flops} scan flops on them, longest {longest}")
    for cell, count in sorted(design.unmodelled.items()):
        print(f"{count} instances of {cell} have no pins and no kit model")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"SCAN TRACE FAIL ({len(problems)} problems)")
        return 1
    if scan_flops == 0:
        print("FAIL no scan flops in the design")
        print("SCAN TRACE FAIL (1 problems)")
        return 1

    if arguments.json:
        ports = [{"name": name, "direction": direction, "range": span} for name, direction, span, _ in design.ports]
        record = {
            "top": arguments.top,
            "netlists": arguments.netlist,
            "holds": holds,
            "scan_in": arguments.scan_in,
            "scan_out": arguments.scan_out,
            "ports": ports,
            "cells": sorted({cell[1] for cell in design.cells} | set(design.unmodelled)),
            "chains": [{"index": chain["index"], "length": chain["length"], "inverting": chain["inverting"],
                        "clock": chain["domains"][0].split()[0], "edge": chain["domains"][0].split()[1],
                        "flops": [list(design.cells[number][0]) for number in chain["flops"]]}
                       for chain in chains],
        }
        with open(arguments.json, "w") as handle:
            json.dump(record, handle)
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
