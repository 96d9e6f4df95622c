#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLAVORS = ("RVT", "LVT", "SLVT")

CELL = re.compile(r'cell\s*\(\s*"?(\w+)"?\s*\)')
PIN = re.compile(r'pin\s*\(\s*"?(\w+)"?\s*\)')
STORAGE = re.compile(r'(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*"?([^";]*)"?\s*;')


class LibertyError(Exception):
    pass


class Expression:
    # a liberty function, in which ! and ' negate, *, & and a space mean and, + and | mean or, and ^ is xor
    def __init__(self, text, cell):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]|\S", text)
        self.position = 0
        self.cell = cell
        self.text = text

    def fail(self):
        raise LibertyError(f"{self.cell}: function '{self.text}' is not read")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def convert(self):
        result = self.disjunction()
        if self.peek() is not None:
            self.fail()
        return result

    def disjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive(self):
        terms = [self.conjunction()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def conjunction(self):
        terms = [self.factor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.position += 1
            elif token is None or token in ("+", "|", "^", ")"):
                break
            terms.append(self.factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor(self):
        token = self.peek()
        if token is None:
            self.fail()
        self.position += 1
        if token == "!":
            result = "~" + self.factor()
        elif token == "(":
            result = self.disjunction()
            if self.peek() != ")":
                self.fail()
            self.position += 1
        elif token in ("0", "1"):
            result = "1'b" + token
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            result = token
        else:
            self.fail()
        while self.peek() == "'":
            self.position += 1
            result = "~" + result
        return result


def verilog(text, cell):
    return Expression(text, cell).convert()


def read_cells(handle):
    # cell, pin and storage groups by their nesting depth, one statement per line as the kit writes them
    cells = {}
    depth = 0
    cell = None
    group = None
    for line in handle:
        text = line.strip()
        if depth == 1:
            match = CELL.match(text)
            if match:
                cell = {"pins": [], "storage": None, "gate": None}
                cells[match.group(1)] = cell
        elif depth == 2 and cell is not None:
            group = None
            pin = PIN.match(text)
            storage = STORAGE.match(text)
            attribute = ATTRIBUTE.match(text)
            if pin:
                group = {"name": pin.group(1)}
                cell["pins"].append(group)
            elif storage:
                if cell["storage"] is not None:
                    cell["storage"] = "several"
                else:
                    group = {"kind": storage.group(1), "state": storage.group(2), "inverse": storage.group(3)}
                    cell["storage"] = group
            elif attribute and attribute.group(1) == "clock_gating_integrated_cell":
                cell["gate"] = attribute.group(2)
        elif depth == 3 and group is not None:
            attribute = ATTRIBUTE.match(text)
            if attribute:
                group[attribute.group(1)] = attribute.group(2)
        depth += text.count("{") - text.count("}")
    return cells


def cell_model(name, cell):
    pins = [(pin["name"], pin.get("direction"), pin.get("function"))
            for pin in cell["pins"] if pin.get("direction") != "internal"]
    if not pins or any(direction not in ("input", "output") for _, direction, _ in pins):
        return None, "pins without a direction"

    inputs = [pin for pin, direction, _ in pins if direction == "input"]
    outputs = [(pin, function) for pin, direction, function in pins if direction == "output"]
    ports = ", ".join(pin for pin, _, _ in pins)
    lines = [f"module {name} ({ports});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    if cell["gate"] is not None:
        # the enable latch is open while CLK is low, and the test enable bypasses it
        if cell["gate"] != "latch_posedge_precontrol" or sorted(inputs) != ["CLK", "ENA", "SE"] or len(outputs) != 1:
            return None, f"clock gate of type {cell['gate']}"
        lines += [
            "  reg enable;",
            "  always @(CLK or ENA or SE)",
            "    if (!CLK)",
            "      enable = ENA | SE;",
            f"  assign {outputs[0][0]} = CLK & enable;",
            "endmodule",
        ]
        return "\n".join(lines), None

    storage = cell["storage"]
    if storage == "several":
        return None, "more than one storage group"
    if storage:
        kind = storage["kind"]
        state = storage["state"]
        inverse = storage["inverse"]
        attributes = {key: value for key, value in storage.items()
                      if key not in ("kind", "state", "inverse", "power_down_function")}
        if set(attributes) & {"clear", "preset", "clear_preset_var1", "clear_preset_var2"}:
            return None, "asynchronous clear or preset"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        if kind == "ff":
            if set(attributes) != {"clocked_on", "next_state"}:
                return None, "flop without clocked_on and next_state"
            lines.append(f"  wire clock = {verilog(attributes['clocked_on'], name)};")
            lines.append(f"  wire next = {verilog(attributes['next_state'], name)};")
            # an edge to an unknown clock, as behind a clock gate with an unknown enable, may or may
            # not have clocked the flop, so it leaves the flop unknown unless the value would stay
            lines.append("  always @(posedge clock)")
            lines.append("    if (clock === 1'b1)")
            lines.append(f"      {state} <= next;")
            lines.append(f"    else if ({state} !== next)")
            lines.append(f"      {state} <= 1'bx;")
        else:
            if set(attributes) != {"enable", "data_in"}:
                return None, "latch without enable and data_in"
            lines.append(f"  wire enable = {verilog(attributes['enable'], name)};")
            lines.append(f"  wire data = {verilog(attributes['data_in'], name)};")
            lines.append("  always @(enable or data)")
            lines.append("    if (enable === 1'b1)")
            lines.append(f"      {state} = data;")
            lines.append(f"    else if (enable !== 1'b0 && {state} !== data)")
            lines.append(f"      {state} = 1'bx;")

    for pin, function in outputs:
        if function is None:
            return None, f"output {pin} without a function"
        lines.append(f"  assign {pin} = {verilog(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines), None


def main():
    parser = argparse.ArgumentParser(description="verilog models of the ASAP7 cells from their Liberty functions")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    libraries = []
    for family in FAMILIES:
        for flavor in FLAVORS:
            found = glob.glob(os.path.join(arguments.platform, f"lib/NLDM/asap7sc7p5t_{family}_{flavor}_SS_*.lib*"))
            if len(found) != 1:
                print(f"cells: expected one {family} {flavor} SS library, found {len(found)}")
                return 1
            libraries += found

    models = {}
    skipped = {}
    try:
        for library in libraries:
            opener = gzip.open if library.endswith(".gz") else open
            with opener(library, "rt") as handle:
                cells = read_cells(handle)
            for name, cell in cells.items():
                model, reason = cell_model(name, cell)
                if model is None:
                    skipped[name] = reason
                else:
                    models[name] = model
    except (OSError, LibertyError) as error:
        print(f"cells: {error}")
        return 1

    with open(arguments.out, "w") as out:
        out.write("\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"cells: {len(models)} models from {len(libraries)} libraries")
    for name in sorted(skipped):
        print(f"cells: no model of {name}: {skipped[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
