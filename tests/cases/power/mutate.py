#!/usr/bin/env python3
"""Bad netlists for the power bench, made from the real ones at run time."""

import pathlib
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")

# case: (netlist edited, what goes wrong, failure the bench must print)
CASES = {
    "clamp_with_clock": ("top", "clamps turn on as the tile clocks stop, 2 cycles early",
                         "power-down step 2: expected clamps on"),
    "reset_with_clamps": ("top", "tile resets assert with the clamps, 2 cycles early",
                          "power-down step 3: expected tile resets asserted"),
    "ack_with_clamps": ("top", "pwr_off_ack rises with the clamps, before the tile resets",
                        "power-down step 3: expected tile resets asserted"),
    "ack_at_request": ("top", "pwr_off_ack follows pwr_off_req at once",
                       "power-down step 1: expected tile clocks stopped"),
    "clock_kept": ("top", "tile clocks keep running while pwr_off_req is high",
                   "power-down step 1: expected tile clocks stopped"),
    "clamp_bypass": ("top", "cfg_configured of tile 4 passes its clamp gate",
                     "unknown management output"),
    "trigger_swap": ("top", "trig_vector bits 0 and 1 swapped",
                     "trigger after configuration: first output vector 00000010"),
    "tile_enable_kept": ("tile", "CTRL.ENABLE of the tile is not cleared by reset",
                         "power-up after reset: tile outputs after reset"),
    "clamp_removed": ("top", "clamp gate of ev_bitmap[5] of tile 3 replaced by an OR gate",
                      "clamp outputs of tile 3 not 0 while clamped"),
    "ack_on_abort": ("top", "pwr_off_ack raised in the off state after a request withdrawn during stopping",
                     "abort step 4: expected tile clocks started"),
    "abort_skips_reset": ("top", "tile resets held released after a request withdrawn during stopping",
                          "abort step 3: expected tile resets asserted"),
    "clamp_late_stopping": ("top", "a fall of rail good during stopping clamps only at the stop step",
                            "rail fault during stopping: clamps off"),
    "clamp_late_releasing": ("top", "clamps released on schedule during releasing whatever rail good does",
                             "rail fault 1 cycles into releasing: clamps off"),
}


# Yosys ends an instance with "\n  );", OpenROAD with "));" on its last pin
INSTANCE = re.compile(r"^(\s*)(?!module\b)(\w+)(\s+)(\\\S+ |\w+)(\s*\()(.*?)(\)\s*;)", re.M | re.S)


def net(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


class Netlist:
    def __init__(self, text, module):
        self.text = text
        self.module = module
        self.cells = {}
        self.bodies = {}
        for match in INSTANCE.finditer(text):
            name = match.group(4).strip().lstrip("\\")
            self.cells[name] = match.group(2)
            self.bodies[name] = match.group(6)
        self.edits = {}
        self.lines = []

    def instances(self, name_regex):
        names = [name for name in self.cells if re.fullmatch(name_regex, name)]
        if not names:
            sys.exit(f"mutate: no instance matches {name_regex}")
        return names

    def pin(self, name, pin):
        if name not in self.bodies:
            sys.exit(f"mutate: no instance {name}")
        connection = re.search(r"\." + pin + r"\((.*?)\)\s*(,|$)", self.bodies[name], re.S)
        if not connection:
            sys.exit(f"mutate: no pin {pin} on {name}")
        return net(connection.group(1))

    def driver(self, wire):
        target = re.escape(wire.strip())
        for name, body in self.bodies.items():
            for pin in OUTPUT_PINS:
                if re.search(r"\." + pin + r"\(\s*" + target + r"\s*\)", body):
                    return self.cells[name], name, pin
        sys.exit(f"mutate: no driver of {wire}")

    def rewire(self, name, pin, new_net):
        self.pin(name, pin)
        self.edits.setdefault(name, {})[pin] = new_net

    def gate(self, names, pin, expression):
        """Replace the net on pin of each instance by expression(old net)."""
        wires = {}
        for name in names:
            old = self.pin(name, pin)
            if old not in wires:
                wires[old] = f"power_case_{len(wires)}"
                self.lines.append(f"  wire {wires[old]};")
                self.lines.append(f"  assign {wires[old]} = {expression(old)};")
            self.rewire(name, pin, wires[old])

    def render(self):
        def edit(match):
            name = match.group(4).strip().lstrip("\\")
            body = match.group(6)
            for pin, new_net in self.edits.get(name, {}).items():
                body = re.sub(r"(\." + pin + r"\()(.*?)(\)\s*(,|$))",
                              lambda m: m.group(1) + new_net + m.group(3), body, count=1, flags=re.S)
            return "".join(match.group(1, 2, 3, 4, 5)) + body + match.group(7)

        text = INSTANCE.sub(edit, self.text) if self.edits else self.text
        if self.lines:
            found = re.search(r"^module\s+" + self.module + r"\b.*?^endmodule", text, re.M | re.S)
            if not found:
                sys.exit(f"mutate: no module {self.module}")
            # declarations go after the header, since a net must be declared before use
            declarations = [line for line in self.lines if line.lstrip().startswith(("wire ", "reg "))]
            statements = [line for line in self.lines if not line.lstrip().startswith(("wire ", "reg "))]
            header = text.index(";", found.start()) + 1
            insert = found.end() - len("endmodule")
            text = (text[:header] + "\n" + "\n".join(declarations) + text[header:insert]
                    + "\n".join(statements) + "\n" + text[insert:])
        return text


def main():
    if sys.argv[1:] == ["--list"]:
        for case, (_, _, expected) in CASES.items():
            print(f"{case}\t{expected}")
        return
    if len(sys.argv) != 5 or sys.argv[1] not in CASES:
        sys.exit("usage: mutate.py --list (cases and the failure each must give)\n"
                 "       mutate.py CASE TOP_NETLIST TILE_NETLIST OUT_DIR (writes top.v and tile.v)")
    case, top_path, tile_path, out = sys.argv[1], *map(pathlib.Path, sys.argv[2:])
    top = Netlist(top_path.read_text(), "amphibole_trig")
    tile = Netlist(tile_path.read_text(), "port_tile")

    clamps = top.instances(r"u_clamp_\d\.gen_bit\[\d+\]\.u_and")
    gate_enable = top.pin("u_tile_gate_0.u_icg", "ENA")
    clamp_enable = top.pin(clamps[0], "B")

    if case == "clamp_with_clock":
        top.gate(clamps, "B", lambda old: f"{old} & ({gate_enable} | ~pwr_off_req)")
    elif case == "reset_with_clamps":
        tiles = [f"u_tile_{t}" for t in range(8)]
        top.gate(tiles, "rst_n", lambda old: f"{old} & ({clamp_enable} | ~pwr_off_req)")
    elif case in ("ack_with_clamps", "ack_at_request"):
        _, name, pin = top.driver("pwr_off_ack")
        top.rewire(name, pin, "power_case_ack")
        early = f"~{clamp_enable} & pwr_off_req" if case == "ack_with_clamps" else "pwr_off_req"
        top.lines += ["  wire power_case_ack;", f"  assign pwr_off_ack = power_case_ack | ({early});"]
    elif case == "clock_kept":
        gates = [f"u_tile_gate_{t}.u_icg" for t in range(8)]
        top.gate(gates, "ENA", lambda old: f"{old} | pwr_off_req")
    elif case == "clamp_bypass":
        # bit 4 of a tile's clamped outputs is cfg_configured (see the packing in the top)
        name = "u_clamp_4.gen_bit[4].u_and"
        data = top.pin(name, "A")
        output = top.pin(name, "Y")
        top.rewire(name, "Y", "power_case_unused")
        top.lines += ["  wire power_case_unused;", f"  assign {output} = {data};"]
    elif case == "clamp_removed":
        # bits 83 to 100 of a tile's clamped outputs are ev_bitmap; an OR gate passes its
        # data while the enable is low
        name = "u_clamp_3.gen_bit[88].u_and"
        top.pin(name, "Y")
        pattern = re.compile(r"\bAND2x2_ASAP7_75t_[LR](\s+" + re.escape("\\" + name) + r" )")
        if len(pattern.findall(top.text)) != 1:
            sys.exit(f"mutate: clamp gate {name} is not one AND2x2 cell")
        top.text = pattern.sub(r"OR2x2_ASAP7_75t_L\1", top.text)
    elif case in ("ack_on_abort", "abort_skips_reset"):
        # A request that rises with the clamps off and falls before the tile resets is
        # withdrawn; the flag holds until the clamps are off again.
        reset = top.pin("u_tile_0", "rst_n")
        top.lines += [
            "  reg power_case_armed = 1'b0;",
            "  reg power_case_withdrawn = 1'b0;",
            "  always @(posedge clk_core) begin",
            f"    if (pwr_off_req && {clamp_enable}) power_case_armed <= 1'b1;",
            f"    else if (!{reset}) power_case_armed <= 1'b0;",
            f"    if (power_case_armed && !pwr_off_req && {reset}) power_case_withdrawn <= 1'b1;",
            f"    else if ({clamp_enable} && !power_case_armed) power_case_withdrawn <= 1'b0;",
            "  end",
        ]
        if case == "ack_on_abort":
            _, name, pin = top.driver("pwr_off_ack")
            top.rewire(name, pin, "power_case_ack")
            top.lines += ["  wire power_case_ack;",
                          f"  assign pwr_off_ack = power_case_ack | (power_case_withdrawn & ~{reset});"]
        else:
            tiles = [f"u_tile_{t}" for t in range(8)]
            top.gate(tiles, "rst_n", lambda old: f"{old} | power_case_withdrawn")
    elif case == "clamp_late_stopping":
        # with the request high, the clamps wait for the stop step, 2 cycles after the clocks stop
        top.lines += [
            "  reg [1:0] power_case_stopped = 2'd0;",
            "  always @(posedge clk_core)",
            f"    power_case_stopped <= {gate_enable} ? 2'd0 : power_case_stopped == 2'd2 ? 2'd2 : power_case_stopped + 2'd1;",
        ]
        top.gate(clamps, "B", lambda old: f"{old} | (pwr_off_req & ({gate_enable} | power_case_stopped < 2'd2))")
    elif case == "clamp_late_releasing":
        # from the release of the tile resets until the clocks start, the clamps open 2 cycles
        # after the release whatever rail good does
        reset = top.pin("u_tile_0", "rst_n")
        top.lines += [
            "  reg power_case_reset = 1'b0;",
            "  reg [1:0] power_case_released = 2'd0;",
            "  reg power_case_window = 1'b0;",
            "  always @(posedge clk_core) begin",
            f"    power_case_reset <= {reset};",
            f"    if ({reset} && !power_case_reset) power_case_window <= 1'b1;",
            f"    else if ({gate_enable}) power_case_window <= 1'b0;",
            "    power_case_released <= !power_case_window ? 2'd0 : power_case_released == 2'd2 ? 2'd2 : power_case_released + 2'd1;",
            "  end",
        ]
        top.gate(clamps, "B", lambda old: f"{old} | (power_case_window & power_case_released == 2'd2)")
    elif case == "trigger_swap":
        for bit in (0, 1):
            _, name, pin = top.driver(f"trig_vector[{bit}]")
            top.rewire(name, pin, f"power_case_vector_{bit}")
            top.lines.append(f"  wire power_case_vector_{bit};")
        top.lines += ["  assign trig_vector[0] = power_case_vector_1;",
                      "  assign trig_vector[1] = power_case_vector_0;"]
    elif case == "tile_enable_kept":
        # follow cfg_configured back through buffers and inverters to its flop
        wire = "cfg_configured"
        for _ in range(4):
            cell, name, pin = tile.driver(wire)
            if re.match(r"(DFF|SDF)", cell):
                break
            if not re.match(r"(INV|BUF|HB)", cell):
                sys.exit(f"mutate: cfg_configured reaches {cell} {name}, not a flop")
            wire = tile.pin(name, "A")
        else:
            sys.exit("mutate: no flop behind cfg_configured")
        data = tile.pin(name, "D")
        state = tile.pin(name, pin)
        held = f"{data} | ~{state}" if pin == "QN" else f"{data} | {state}"
        tile.rewire(name, "D", "power_case_enable")
        tile.lines += ["  wire power_case_enable;", f"  assign power_case_enable = {held};"]

    out.mkdir(parents=True, exist_ok=True)
    (out / "top.v").write_text(top.render())
    (out / "tile.v").write_text(tile.render())
    print(f"mutate: {case}: {CASES[case][1]}")


if __name__ == "__main__":
    main()
