#!/usr/bin/env python3
# Holds the top's UPF to its synthesized netlist: domains, supplies, states and clamps.

import argparse
import glob
import os
import re
import sys
import tkinter
from collections import defaultdict


class UpfError(Exception):
    pass


# UPF reader
# The UPF is sourced by a real Tcl interpreter, so loops and variables work as in
# any UPF tool. Every command that is not listed here stops the read.
OPTIONS = {
    "upf_version": ({}, set(), 1),
    "set_design_top": ({}, set(), 1),
    "create_supply_port": ({"-direction": "one", "-domain": "one"}, set(), 1),
    "create_supply_net": ({"-domain": "one"}, {"-reuse"}, 1),
    "connect_supply_net": ({"-ports": "list"}, set(), 1),
    "create_power_domain": ({"-elements": "list"}, {"-include_scope"}, 1),
    "set_domain_supply_net": ({"-primary_power_net": "one", "-primary_ground_net": "one"}, set(), 1),
    "add_port_state": ({"-state": "many"}, set(), 1),
    "create_pst": ({"-supplies": "list"}, set(), 1),
    "add_pst_state": ({"-pst": "one", "-state": "list"}, set(), 1),
    "set_isolation": ({"-domain": "one", "-applies_to": "one", "-location": "one", "-clamp_value": "one",
                       "-isolation_power_net": "one", "-isolation_ground_net": "one",
                       "-isolation_signal": "one", "-isolation_sense": "one", "-instance": "list"},
                      {"-update"}, 1),
    "map_isolation_cell": ({"-domain": "one", "-lib_cells": "list"}, set(), 1),
    "set_level_shifter": ({"-domain": "one", "-applies_to": "one", "-location": "one"}, {"-no_shift"}, 1),
}


class Upf:
    def __init__(self, path):
        self.path = path
        self.commands = []
        self.error = None
        self.interp = tkinter.Tcl()
        for name in OPTIONS:
            self.interp.createcommand(name, self.recorder(name))

    def recorder(self, name):
        def record(*words):
            try:
                self.commands.append((name, self.parse(name, words)))
            except UpfError as error:
                self.error = f"{name}: {error}"
                raise
        return record

    def parse(self, name, words):
        keys, flags, positional = OPTIONS[name]
        options = {"": []}
        words = list(words)
        while words:
            word = words.pop(0)
            if word in flags:
                options[word] = True
            elif word in keys:
                if not words:
                    raise UpfError(f"{word} has no value")
                value = words.pop(0)
                if keys[word] == "list":
                    options[word] = list(self.interp.splitlist(value))
                elif keys[word] == "many":
                    options.setdefault(word, []).append(list(self.interp.splitlist(value)))
                else:
                    options[word] = value
            elif word.startswith("-"):
                raise UpfError(f"option {word} is not understood")
            else:
                options[""].append(word)
        if len(options[""]) != positional:
            raise UpfError(f"expected {positional} name, got {options['']}")
        options["name"] = options.pop("")[0]
        return options

    def read(self):
        try:
            self.interp.call("source", self.path)
        except tkinter.TclError as error:
            trace = self.interp.eval("set errorInfo")
            where = re.findall(r'\(file "[^"]*" line (\d+)\)', trace)
            line = f" (line {where[-1]})" if where else ""
            raise UpfError(f"{self.error or error or trace.splitlines()[0]}{line}")

    def all(self, name):
        return [options for command, options in self.commands if command == name]


# netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\$[\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not found:
            raise UpfError(f"module {top} not found in {path}")
        self.tokens = [match.group(0) for match in TOKEN.finditer(found.group(1))]
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.alias = {}
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, token):
        found = self.next()
        if found != token:
            raise UpfError(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self):
        # header port list
        self.expect("(")
        while self.next() != ")":
            pass
        self.expect(";")
        while self.position < len(self.tokens):
            word = self.next()
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise UpfError(f"netlist: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.union(a, b)
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            msb = int(self.next())
            self.expect(":")
            lsb = int(self.next())
            self.expect("]")
            bits = (msb, lsb)
        while True:
            name = self.name(self.next())
            self.ranges[name] = bits
            if kind != "wire" and kind != "reg":
                self.ports[name] = kind
            if self.next() == ";":
                return

    def instance(self, master):
        if self.peek() == "#":
            self.next()
            self.skip_group()
        name = self.name(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.next() != ".":
                raise UpfError(f"netlist: {name} has a positional connection")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        self.cells[name] = (master, pins)

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            token = self.next()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            first = self.expression()
            if self.peek() == "{":
                # replication
                inner = self.expression()
                self.expect("}")
                return inner * self.count(first)
            bits.extend(first)
            while self.peek() == ",":
                self.next()
                bits.extend(self.expression())
            self.expect("}")
            return bits
        constant = CONSTANT.fullmatch(token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2).lower(), constant.group(3)
            radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base]
            if any(char in "xXzZ?" for char in digits):
                return [("const", "x")] * width
            value = int(digits.replace("_", ""), radix)
            return [("const", str((value >> index) & 1)) for index in reversed(range(width))]
        if token.isdigit():
            return [("const", char) for char in format(int(token), "032b")]
        name = self.name(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        bits = self.ranges.get(name)
        if bits is None:
            return [(name, None)]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    @staticmethod
    def count(bits):
        return int("".join(value for _, value in bits), 2)

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.alias[a] = b


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def lef_directions(paths):
    directions = {}
    master = pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions.setdefault(master, {})[pin] = words[1].lower()
    return directions


def rtl_directions(path, module):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+" + module + r"\b.*?\);", text, flags=re.S)
    if not found:
        raise UpfError(f"module {module} not found in {path}")
    ports = re.findall(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)", found.group(0))
    return {name: (direction, bool(width)) for direction, width, name in ports}


# checks
class Check:
    def __init__(self):
        self.failures = 0

    def fail(self, group, message):
        self.failures += 1
        print(f"FAIL {group}: {message}")

    def ok(self, group, message):
        print(f"ok   {group}: {message}")

    @staticmethod
    def note(group, message):
        print(f"note {group}: {message}")


def brief(items, count=6):
    items = list(items)
    shown = ", ".join(items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def main():
    parser = argparse.ArgumentParser(description="Check a UPF against the top's netlist.")
    parser.add_argument("--upf", default="upf/amphibole_trig.upf")
    parser.add_argument("--tile-upf", default="upf/port_tile.upf")
    parser.add_argument("--netlist", default="build/amphibole_trig/1_synth.v")
    parser.add_argument("--top", default="amphibole_trig")
    parser.add_argument("--tile", default="port_tile")
    parser.add_argument("--tile-rtl", default="rtl/port_tile.sv")
    parser.add_argument("--top-domain", default="PD_TOP")
    parser.add_argument("--tile-domain", default="PD_PORT")
    parser.add_argument("--lef", nargs="*")
    args = parser.parse_args()

    lefs = args.lef
    if lefs is None:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
        lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    for path in [args.upf, args.tile_upf, args.netlist, args.tile_rtl] + lefs:
        if not os.path.isfile(path):
            print(f"FAIL inputs: cannot read {path}")
            return 2
    if not lefs:
        print("FAIL inputs: no cell LEF found")
        return 2

    check = Check()
    try:
        upf = Upf(args.upf)
        upf.read()
        tile_upf = Upf(args.tile_upf)
        tile_upf.read()
    except UpfError as error:
        print(f"FAIL upf: {error}")
        return 1
    try:
        netlist = Netlist(args.netlist, args.top)
        tile_pins = rtl_directions(args.tile_rtl, args.tile)
    except (UpfError, IndexError, ValueError) as error:
        print(f"FAIL netlist: cannot parse {args.netlist}: {error}")
        return 1
    directions = lef_directions(lefs)
    unknown = sorted({master for master, _ in netlist.cells.values() if master != args.tile and master not in directions})
    if unknown:
        print(f"FAIL netlist: cells not in the cell LEFs, so their loads are unknown: {brief(unknown)}")
        return 1
    check.ok("upf", f"{len(upf.commands)} commands in {args.upf}, {len(tile_upf.commands)} in {args.tile_upf}")

    # supplies
    supply_ports = {o["name"] for o in upf.all("create_supply_port")}
    supply_nets = {o["name"] for o in upf.all("create_supply_net")}
    tile_ports = {o["name"] for o in tile_upf.all("create_supply_port")}
    tiles = sorted(name for name, (master, _) in netlist.cells.items() if master == args.tile)
    missing = []
    connected = defaultdict(list)
    for options in upf.all("connect_supply_net"):
        if options["name"] not in supply_nets:
            missing.append(f"net {options['name']} (connect_supply_net)")
        for port in options.get("-ports", []):
            connected[options["name"]].append(port)
            if "/" in port:
                instance, pin = port.rsplit("/", 1)
                if instance not in tiles:
                    missing.append(f"instance {instance} of {port}")
                elif pin not in tile_ports:
                    missing.append(f"{args.tile} supply port {pin} of {port}")
            elif port not in supply_ports:
                missing.append(f"port {port}")
    domain_supply = {}
    for options in upf.all("set_domain_supply_net"):
        domain_supply[options["name"]] = (options.get("-primary_power_net"), options.get("-primary_ground_net"))
        for net in domain_supply[options["name"]]:
            if net not in supply_nets:
                missing.append(f"net {net} (primary of {options['name']})")
    for options in upf.all("set_isolation"):
        for key in ("-isolation_power_net", "-isolation_ground_net"):
            if key in options and options[key] not in supply_nets:
                missing.append(f"net {options[key]} ({key} of {options['name']})")
    for net in sorted(supply_nets):
        if not any(port in supply_ports for port in connected[net]):
            missing.append(f"a top supply port on net {net}")
    for tile in tiles:
        for pin in sorted(tile_ports):
            if not any(port == f"{tile}/{pin}" for ports in connected.values() for port in ports):
                missing.append(f"connection of {tile}/{pin}")

    # The tile's own UPF must put the whole tile on the pins that the top feeds from PD_PORT.
    tile_domains = tile_upf.all("create_power_domain")
    if len(tile_domains) != 1 or not tile_domains[0].get("-include_scope"):
        missing.append(f"a single domain over the whole {args.tile} in {args.tile_upf}")
    else:
        tile_supply = {o["name"]: (o.get("-primary_power_net"), o.get("-primary_ground_net"))
                       for o in tile_upf.all("set_domain_supply_net")}
        tile_nets = tile_supply.get(tile_domains[0]["name"], (None, None))
        tile_net_ports = {o["name"]: o.get("-ports", []) for o in tile_upf.all("connect_supply_net")}
        top_nets = domain_supply.get(args.tile_domain, (None, None))
        for tile_net, top_net in zip(tile_nets, top_nets):
            pins = [port for port in tile_net_ports.get(tile_net, []) if port in tile_ports]
            fed = all(any(f"{tile}/{pin}" in connected[top_net] for pin in pins) for tile in tiles)
            if not pins or not fed:
                missing.append(f"{args.tile} net {tile_net} fed from {top_net} on every tile")

    missing = list(dict.fromkeys(missing))
    if missing:
        check.fail("supplies", f"{len(missing)} missing: {brief(missing)}")
    else:
        check.ok("supplies", f"ports {' '.join(sorted(supply_ports))}, every net connected, "
                             f"{len(tiles)} tiles on {' '.join(sorted(tile_ports))}")

    # power states
    port_states = {}
    for options in upf.all("add_port_state"):
        for state in options.get("-state", []):
            port_states.setdefault(options["name"], {})[state[0]] = state[1:]
    faults = [f"port {port} has states but is not a supply port" for port in port_states if port not in supply_ports]
    psts = {o["name"]: o.get("-supplies", []) for o in upf.all("create_pst")}
    rows = {}
    for options in upf.all("add_pst_state"):
        supplies = psts.get(options.get("-pst"))
        if supplies is None:
            faults.append(f"state {options['name']} names no table that exists")
            continue
        values = options.get("-state", [])
        if len(values) != len(supplies):
            faults.append(f"state {options['name']} has {len(values)} entries for {len(supplies)} supplies")
            continue
        for supply, value in zip(supplies, values):
            if value not in port_states.get(supply, {}):
                faults.append(f"state {options['name']} uses {supply} state {value}, which is not defined")
        rows[options["name"]] = dict(zip(supplies, values))

    def is_off(supply, state):
        return port_states.get(supply, {}).get(state) == ["off"]

    top_power = domain_supply.get(args.top_domain, (None, None))[0]
    tile_power = domain_supply.get(args.tile_domain, (None, None))[0]
    both_on = [name for name, row in rows.items()
               if top_power in row and tile_power in row
               and not is_off(top_power, row[top_power]) and not is_off(tile_power, row[tile_power])]
    port_off = [name for name, row in rows.items()
                if top_power in row and tile_power in row
                and not is_off(top_power, row[top_power]) and is_off(tile_power, row[tile_power])]
    if not both_on:
        faults.append(f"no state with {top_power} and {tile_power} on")
    if not port_off:
        faults.append(f"no state with {tile_power} off and {top_power} on")
    if faults:
        check.fail("states", brief(faults))
    else:
        check.ok("states", f"both on in {' '.join(both_on)}, {tile_power} off in {' '.join(port_off)}")

    # domains
    domains = {o["name"]: o for o in upf.all("create_power_domain")}
    faults = []
    for name in (args.top_domain, args.tile_domain):
        if name not in domains:
            faults.append(f"domain {name} is not created")
        elif name not in domain_supply:
            faults.append(f"domain {name} has no primary supply")
    elements = {}
    scope_domains = []
    for name, options in domains.items():
        for element in options.get("-elements", []):
            if element == ".":
                scope_domains.append(name)
                continue
            path = element.replace("/", ".")
            if path not in netlist.cells and not any(cell.startswith(path + ".") for cell in netlist.cells):
                faults.append(f"element {element} of {name} is not in the netlist")
            elements[path] = name
        if options.get("-include_scope"):
            scope_domains.append(name)
    if len(scope_domains) != 1:
        faults.append(f"{len(scope_domains)} domains hold the top scope ({' '.join(scope_domains)})")

    def domain_of(cell):
        path = cell
        while True:
            if path in elements:
                return elements[path]
            if "." not in path:
                return scope_domains[0] if len(scope_domains) == 1 else None
            path = path.rsplit(".", 1)[0]

    misplaced = []
    for cell, (master, _) in sorted(netlist.cells.items()):
        want = args.tile_domain if master == args.tile else args.top_domain
        have = domain_of(cell)
        if have != want:
            misplaced.append(f"{cell} ({master}) in {have}, not {want}")
    if misplaced:
        faults.append(f"{len(misplaced)} cells in the wrong domain: {brief(misplaced)}")
    if faults:
        check.fail("domains", brief(faults))
    else:
        check.ok("domains", f"{len(tiles)} tiles in {args.tile_domain}, "
                            f"{len(netlist.cells) - len(tiles)} other cells in {args.top_domain}")

    # strategies
    strategies = {}
    faults = []
    for options in upf.all("set_isolation"):
        if options.get("-update"):
            if options["name"] not in strategies:
                faults.append(f"isolation {options['name']} is updated but not defined")
                continue
            strategies[options["name"]].update(options)
        else:
            strategies[options["name"]] = dict(options)
    mapped = {}
    for options in upf.all("map_isolation_cell"):
        if options["name"] not in strategies:
            faults.append(f"map_isolation_cell names isolation {options['name']}, which is not defined")
        mapped[options["name"]] = options.get("-lib_cells", [])
        for cell in mapped[options["name"]]:
            if cell not in directions:
                faults.append(f"cell {cell} of {options['name']} is not in the cell LEFs")
    for name, options in strategies.items():
        if options.get("-domain") not in domains:
            faults.append(f"isolation {name} is on domain {options.get('-domain')}, which is not created")
    for options in upf.all("set_level_shifter"):
        if options.get("-domain") not in domains:
            faults.append(f"level shifter {options['name']} is on domain {options.get('-domain')}, which is not created")
        elif not options.get("-no_shift"):
            faults.append(f"level shifter {options['name']} shifts, but both rails are at one voltage")
    if faults:
        check.fail("strategies", brief(faults))
    else:
        check.ok("strategies", f"isolation {' '.join(sorted(strategies))}, every name and domain defined")

    # isolation of tile outputs
    faults = []
    output_strategies = [o for o in strategies.values()
                         if o.get("-domain") == args.tile_domain and o.get("-applies_to", "both") in ("outputs", "both")]
    if len(output_strategies) != 1:
        check.fail("isolation", f"{len(output_strategies)} isolation strategies on the outputs of {args.tile_domain}")
        return 1
    strategy = output_strategies[0]
    signal = strategy.get("-isolation_signal")
    if strategy.get("-location") != "parent":
        faults.append(f"{strategy['name']} is located in {strategy.get('-location')}, not parent")
    # An AND2 with an active-low enable holds its output at 0 and no other value.
    if strategy.get("-clamp_value") != "0" or strategy.get("-isolation_sense") != "low":
        faults.append(f"{strategy['name']} clamps to {strategy.get('-clamp_value')} with sense "
                      f"{strategy.get('-isolation_sense')}, but an AND2 clamp gives 0 with sense low")
    if strategy.get("-isolation_power_net") != top_power:
        faults.append(f"{strategy['name']} is powered by {strategy.get('-isolation_power_net')}, "
                      f"not by {args.top_domain}'s {top_power}")
    if signal is None or signal not in netlist.ranges:
        faults.append(f"isolation signal {signal} is not a net of {args.top}")
    enable = netlist.find((signal, None))
    clamp_cells = set(mapped.get(strategy["name"], []))
    instance_map = {}
    for pair in strategy.get("-instance", []):
        cell, port = upf.interp.splitlist(pair)
        instance_map[port] = cell.replace("/", ".")

    loads = defaultdict(list)
    for cell, (master, pins) in netlist.cells.items():
        for pin, bits in pins.items():
            if master == args.tile:
                direction = tile_pins.get(pin, ("unknown", False))[0]
            else:
                direction = directions.get(master, {}).get(pin, "unknown")
            if direction in ("input", "inout"):
                for bit in bits:
                    loads[netlist.find(bit)].append((cell, pin))
    for name, direction in netlist.ports.items():
        if direction in ("output", "inout"):
            bits = netlist.ranges.get(name)
            indexes = [None] if bits is None else range(min(bits), max(bits) + 1)
            for index in indexes:
                loads[netlist.find((name, index))].append(("port", name if index is None else f"{name}[{index}]"))

    # The enable may reach a clamp through the buffers that repair adds
    buffered = {}
    for cell, (master, pins) in netlist.cells.items():
        if re.match(r"BUFx", master) and pins.get("A") and pins.get("Y"):
            buffered[netlist.find(pins["Y"][0])] = netlist.find(pins["A"][0])

    def source(bit):
        seen = set()
        while bit in buffered and bit not in seen:
            seen.add(bit)
            bit = buffered[bit]
        return bit

    checked = 0
    unloaded = []
    seen_ports = set()
    for tile in tiles:
        pins = netlist.cells[tile][1]
        for pin, (direction, is_bus) in tile_pins.items():
            if direction != "output":
                continue
            bits = pins.get(pin, [])
            if not bits:
                unloaded.append(f"{tile}/{pin}")
                continue
            for position, bit in enumerate(bits):
                port = f"{tile}/{pin}[{len(bits) - 1 - position}]" if is_bus else f"{tile}/{pin}"
                seen_ports.add(port)
                checked += 1
                sinks = loads.get(netlist.find(bit), [])
                if not sinks:
                    unloaded.append(port)
                    continue
                if len(sinks) != 1 or sinks[0][0] == "port":
                    faults.append(f"{port} reaches {brief([f'{c}/{p}' for c, p in sinks], 3)}")
                    continue
                cell, input_pin = sinks[0]
                master, cell_pins = netlist.cells[cell]
                if not re.match(r"AND2x", master) or (clamp_cells and master not in clamp_cells):
                    faults.append(f"{port} reaches {cell}/{input_pin}, a {master} and not a clamp")
                    continue
                if domain_of(cell) != args.top_domain:
                    faults.append(f"clamp {cell} of {port} is in {domain_of(cell)}")
                others = [p for p, d in directions[master].items() if d == "input" and p != input_pin]
                other_bits = [netlist.find(b) for p in others for b in cell_pins.get(p, [])]
                if [source(b) for b in other_bits] != [source(enable)]:
                    faults.append(f"{port} reaches {cell}/{input_pin}, whose other input is "
                                  f"{' '.join(bit_name(b) for b in other_bits) or 'open'}, not {signal}")
                if instance_map and instance_map.get(port) != cell:
                    faults.append(f"{port} is clamped by {cell}, but {strategy['name']} names "
                                  f"{instance_map.get(port, 'no instance')}")
    for port, cell in instance_map.items():
        if port not in seen_ports:
            faults.append(f"{strategy['name']} names {port}, which is not a tile output in the netlist")
        elif cell not in netlist.cells and port not in unloaded:
            faults.append(f"{strategy['name']} names {cell} for {port}, which is not in the netlist")
    if instance_map and len(instance_map) != len(strategy.get("-instance", [])):
        faults.append(f"{strategy['name']} names a tile output more than once")
    if unloaded:
        check.note("isolation", f"{len(unloaded)} tile outputs drive nothing and need no clamp: {brief(unloaded, 4)}")
    if faults:
        check.fail("isolation", f"{len(faults)} faults: {brief(faults, 4)}")
    else:
        check.ok("isolation", f"{checked - len(unloaded)} tile outputs each reach one "
                              f"{'/'.join(sorted(clamp_cells)) or 'AND2'} in {args.top_domain} enabled by {signal}"
                              + (f", as {strategy['name']} maps them" if instance_map else ""))

    print(f"check_upf: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
