#!/usr/bin/env python3
"""Writes copies of a traced level's netlists with one chain fault put in."""

import argparse
import json
import os
import re
import sys


def flop_path(trace, chain, position):
    flops = trace["chains"][int(chain)]["flops"]
    if position == "middle":
        index = len(flops) // 2
    elif position == "last":
        index = len(flops) - 1
    else:
        index = int(position)
    return flops[index]


def module_of(texts, name):
    number, start, _ = find_instance(texts, name)
    return number, texts[number].rindex("module ", 0, start)


def find_instance(texts, name):
    pattern = re.compile(r"(?m)^[ \t]*[A-Za-z_][A-Za-z0-9_$]*[ \t]+\\?" + re.escape(name) + r"(?=\s)\s*\(")
    found = [(number, match) for number, text in enumerate(texts) for match in pattern.finditer(text)]
    if len(found) != 1:
        sys.exit(f"break_chain: instance {name} found {len(found)} times")
    number, match = found[0]
    end = texts[number].index(");", match.end())
    return number, match.end(), end


def pin_span(texts, name, pin):
    number, start, end = find_instance(texts, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(texts[number], start, end)
    if not match:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    close = texts[number].index(")", match.end())
    return number, match.end(), close


def get_pin(texts, name, pin):
    number, start, end = pin_span(texts, name, pin)
    return texts[number][start:end]


def set_pin(texts, name, pin, value):
    number, start, end = pin_span(texts, name, pin)
    texts[number] = texts[number][:start] + value + texts[number][end:]


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog="edits:\n"
               "  cut CHAIN POSITION                  SI of that flop left unconnected\n"
               "  swap CHAIN POSITION CHAIN POSITION  SI nets of two flops of one module exchanged\n"
               "  rewire INSTANCE PIN NET [...]       pins moved to other nets\n"
               "POSITION counts flops from scan_in (0 is the first), or is middle or last.")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("edit", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.trace) as handle:
        trace = json.load(handle)
    texts = []
    for path in trace["netlists"]:
        with open(path) as handle:
            texts.append(handle.read())
    original = list(texts)

    operation, values = arguments.edit[0], arguments.edit[1:]
    # An edit changes the flop's module, so every instance of that module gets it
    if operation == "cut" and len(values) == 2:
        path = flop_path(trace, *values)
        set_pin(texts, path[-1], "SI", "")
        print(f"break_chain: SI of {'/'.join(path)} (chain {values[0]}) left unconnected")
    elif operation == "swap" and len(values) == 4:
        first = flop_path(trace, *values[:2])
        second = flop_path(trace, *values[2:])
        if module_of(texts, first[-1]) != module_of(texts, second[-1]):
            sys.exit("break_chain: a swap between two modules would take net names out of their module")
        first_net = get_pin(texts, first[-1], "SI")
        second_net = get_pin(texts, second[-1], "SI")
        set_pin(texts, first[-1], "SI", second_net)
        set_pin(texts, second[-1], "SI", first_net)
        print(f"break_chain: SI of {'/'.join(first)} (chain {values[0]}) and {'/'.join(second)} "
              f"(chain {values[2]}) swapped")
    elif operation == "rewire" and values and len(values) % 3 == 0:
        for index in range(0, len(values), 3):
            name, pin, net = values[index:index + 3]
            set_pin(texts, name, pin, net)
            print(f"break_chain: {name} pin {pin} moved to {net}")
    else:
        sys.exit(f"break_chain: cannot read edit {' '.join(arguments.edit)}")

    if texts == original:
        sys.exit("break_chain: the edit changed nothing")
    os.makedirs(arguments.out_dir, exist_ok=True)
    for number, text in enumerate(texts):
        with open(os.path.join(arguments.out_dir, f"netlist_{number}.v"), "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
