#!/usr/bin/env python3
"""Shift bench and kit cell mapping for one traced level."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def reference(path):
    """Hierarchical name of an instance below the bench's dut."""
    parts = ["dut"]
    for name in path:
        parts.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} ")
    return ".".join(parts)


def xorshift_seed(chain):
    seed = (0x2545F491 + chain * 0x9E3779B9) & 0xFFFFFFFF
    return seed or 1


def write_cells(cells, models, clock_to_output, path):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in cells:
        kit = netlist.kit_name(cell)
        model = models.get(kit)
        if model is None:
            lines.append(f"// {cell} has no kit model; it has no pins in the netlist")
            lines.append(f"module {cell};")
            lines.append("endmodule")
            lines.append("")
            continue
        delayed = model.kind in ("scan_flop", "sequential")
        if cell == kit:
            if delayed:
                raise netlist.NetlistError(f"{cell} is the kit model itself, so its output cannot be delayed")
            continue
        lines.append(f"module {cell} ({', '.join(model.ports)});")
        for port in model.ports:
            lines.append(f"  {model.directions[port]} {port};")
        connections = []
        for port in model.ports:
            if delayed and model.directions[port] == "output":
                lines.append(f"  wire {port}_cell;")
                connections.append(f".{port}({port}_cell)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {kit} u_cell ({', '.join(connections)});")
        if delayed:
            for port in model.outputs:
                lines.append(f"  assign #{clock_to_output} {port} = {port}_cell;")
        lines.append("endmodule")
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_bench(trace, clocks, resets, margin, path):
    ports = {port["name"]: port for port in trace["ports"]}
    scan_in, scan_out = trace["scan_in"], trace["scan_out"]
    chains = trace["chains"]
    msb, lsb = ports[scan_out]["range"]
    low, high = min(msb, lsb), max(msb, lsb)
    flush = max(chain["length"] for chain in chains)
    cycles = flush + margin

    for chain in chains:
        if chain["clock"] not in clocks:
            raise netlist.NetlistError(f"chain {chain['index']} runs on {chain['clock']}, "
                                       "which the bench does not clock")
    for name in list(clocks) + list(resets):
        if ports.get(name, {}).get("direction") != "input":
            raise netlist.NetlistError(f"{name} is not an input of {trace['top']}")

    connections = []
    for name, port in ports.items():
        width = 1 if port["range"] is None else abs(port["range"][0] - port["range"][1]) + 1
        if name in (scan_in, scan_out):
            value = name
        elif port["direction"] == "output":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name in trace["holds"]:
            value = f"1'b{trace['holds'][name]}"
        elif name in resets:
            value = f"1'b{resets[name]}"
        else:
            value = f"{{{width}{{1'bx}}}}"
        connections.append(f"    .{name}({value})")

    lines = [
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam integer FLUSH = {flush};",
        f"  localparam integer CYCLES = {cycles};",
        "",
        "  reg clock = 1'b0;",
        f"  reg [{msb}:{lsb}] {scan_in};",
        f"  wire [{msb}:{lsb}] {scan_out};",
        "",
        f"  integer length [{low}:{high}];",
        f"  reg inverting [{low}:{high}];",
        f"  reg [31:0] state [{low}:{high}];",
        f"  reg [CYCLES:0] sent [{low}:{high}];",
        f"  integer compared [{low}:{high}];",
        f"  integer mismatches [{low}:{high}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer failures;",
        "  integer unknown;",
        "  reg expected;",
        "",
        f"  {trace['top']} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // every clock of the level runs from this one at 100 MHz",
        "  always #5 clock = ~clock;",
        "",
        "  task drive(input integer bit_number);",
        f"    for (chain = {low}; chain <= {high}; chain = chain + 1) begin",
        "      state[chain] = state[chain] ^ (state[chain] << 13);",
        "      state[chain] = state[chain] ^ (state[chain] >> 17);",
        "      state[chain] = state[chain] ^ (state[chain] << 5);",
        "      sent[chain][bit_number] = state[chain][0];",
        f"      {scan_in}[chain] = state[chain][0];",
        "    end",
        "  endtask",
        "",
        "  task compare(input integer edges);",
        f"    for (chain = {low}; chain <= {high}; chain = chain + 1)",
        "      if (edges >= length[chain]) begin",
        "        expected = sent[chain][edges - length[chain]] ^ inverting[chain];",
        "        compared[chain] = compared[chain] + 1;",
        f"        if ({scan_out}[chain] !== expected) begin",
        "          mismatches[chain] = mismatches[chain] + 1;",
        "          failures = failures + 1;",
        "          if (failures <= 20)",
        f"            $display(\"SCAN FAIL chain %0d after %0d edges: {scan_out} %b, expected %b\",",
        f"                     chain, edges, {scan_out}[chain], expected);",
        "        end",
        "      end",
        "  endtask",
        "",
        "  task flop_unknown(input [8*160-1:0] name, input integer edges);",
        "    begin",
        "      unknown = unknown + 1;",
        "      if (unknown <= 10)",
        "        $display(\"SCAN FAIL %0s is unknown after %0d edges\", name, edges);",
        "    end",
        "  endtask",
        "",
        "  task check_flops(input integer edges);",
        "    begin",
    ]
    for chain in chains:
        for flop in chain["flops"]:
            label = "/".join(flop)[-160:].replace("\\", "\\\\").replace('"', '\\"')
            lines.append(f"      if (({reference(flop)}.QN ^ 1'b0) === 1'bx) flop_unknown(\"{label}\", edges);")
    lines += [
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    failures = 0;",
        "    unknown = 0;",
    ]
    for chain in chains:
        index = chain["index"]
        lines.append(f"    length[{index}] = {chain['length']};")
        lines.append(f"    inverting[{index}] = 1'b{int(chain['inverting'])};")
        lines.append(f"    state[{index}] = 32'h{xorshift_seed(index):08x};")
        lines.append(f"    compared[{index}] = 0;")
        lines.append(f"    mismatches[{index}] = 0;")
    lines += [
        "",
        "    drive(0);",
        "    for (cycle = 1; cycle <= CYCLES && failures <= 20 && unknown == 0; cycle = cycle + 1) begin",
        "      @(negedge clock);",
        "      compare(cycle);",
        "      if (cycle == FLUSH || cycle == CYCLES)",
        "        check_flops(cycle);",
        "      drive(cycle);",
        "    end",
        "    if (cycle <= CYCLES) begin",
        "      $display(\"SCAN FAIL run stopped after %0d edges\", cycle - 1);",
        "      failures = failures + 1;",
        "    end",
        "",
        f"    for (chain = {low}; chain <= {high}; chain = chain + 1) begin",
        "      $display(\"chain %0d: %0d flops, %0s, %0d bits compared, %0d mismatches\", chain, length[chain],",
        "               inverting[chain] ? \"inverting\" : \"not inverting\", compared[chain], mismatches[chain]);",
        "      if (compared[chain] != CYCLES - length[chain] + 1)",
        "        failures = failures + 1;",
        "    end",
        "    $display(\"%0d edges, %0d failures, %0d flops unknown\", cycle - 1, failures, unknown);",
        "    if (failures == 0 && unknown == 0)",
        "      $display(\"SCAN PASS\");",
        "    else",
        "      $display(\"SCAN FAIL\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--trace", required=True)
    parser.add_argument("--kit-models", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--reset", action="append", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--clock-to-output", default="0.1", help="ns on every flop output")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cells", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.trace) as handle:
            trace = json.load(handle)
        resets = {}
        for reset in arguments.reset:
            port, _, value = reset.partition("=")
            if value not in ("0", "1"):
                raise netlist.NetlistError(f"reset {reset} is not PORT=0 or PORT=1")
            resets[port] = value
        models = netlist.read_kit_models(arguments.kit_models)
        write_cells(trace["cells"], models, arguments.clock_to_output, arguments.cells)
        write_bench(trace, arguments.clock, resets, arguments.margin, arguments.bench)
    except (netlist.NetlistError, OSError, KeyError, ValueError) as error:
        print(f"scan bench: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
