#!/usr/bin/env python3
"""Zero-delay Verilog models of standard cells from their Liberty functions, for Verilator."""

import argparse
import re
import sys


def fail(message):
    print(f"liberty models: FAIL: {message}")
    sys.exit(1)


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def first(self, kind):
        return next((child for child in self.children if child.kind == kind), None)


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def parse_liberty(path):
    text = open(path).read()
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                fail(f"cannot read {path} at character {position}")
            break
        position = match.end()
        if match.group(1) or match.group(2):
            continue
        tokens.append(match.group(3) or match.group(4) or match.group(5))
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [arg.strip('"') for arg in tokens[index + 2:end] if arg != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    if len(stack) != 1:
        fail(f"unbalanced braces in {path}")
    return root


# FUNCTIONS
# Liberty binds ' and ! tightest, then ^, then * & and a space, then + and |
class Expression:
    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"cannot read the function '{text}'")
        self.position = 0
        self.text = text

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def verilog(self):
        result = self.either()
        if self.peek() is not None:
            fail(f"unexpected '{self.peek()}' in '{self.text}'")
        return result

    def either(self):
        terms = [self.both()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.both())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def both(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        operands = [self.unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def unary(self):
        if self.peek() == "!":
            self.take()
            return f"(~{self.unary()})"
        token = self.take()
        if token == "(":
            result = self.either()
            if self.take() != ")":
                fail(f"unbalanced parentheses in '{self.text}'")
        elif token in ("0", "1"):
            result = f"1'b{token}"
        elif token and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            fail(f"unexpected '{token}' in '{self.text}'")
        while self.peek() == "'":
            self.take()
            result = f"(~{result})"
        return result


def verilog(text):
    return Expression(text).verilog()


# CELLS
LEVELS = {"L": "1'b0", "H": "1'b1"}


def storage_block(group, cell):
    """The always block of one ff or latch group, with clear and preset ahead of the clock."""
    state, inverted = group.args
    attributes = group.attributes
    lines = []
    branches = []
    if "clear" in attributes and "preset" in attributes:
        both = [attributes.get("clear_preset_var1"), attributes.get("clear_preset_var2")]
        if any(level not in LEVELS for level in both):
            fail(f"{cell}: clear and preset together give {both}, which the models do not handle")
        branches.append((f"{verilog(attributes['clear'])} & {verilog(attributes['preset'])}", LEVELS[both[0]], LEVELS[both[1]]))
    if "clear" in attributes:
        branches.append((verilog(attributes["clear"]), "1'b0", "1'b1"))
    if "preset" in attributes:
        branches.append((verilog(attributes["preset"]), "1'b1", "1'b0"))
    if group.kind == "ff":
        data = verilog(attributes["next_state"])
        lines.append(f"  wire clocked = {verilog(attributes['clocked_on'])};")
        events = ["posedge clocked"]
        if "clear" in attributes:
            lines.append(f"  wire cleared = {verilog(attributes['clear'])};")
            events.append("posedge cleared")
        if "preset" in attributes:
            lines.append(f"  wire preset = {verilog(attributes['preset'])};")
            events.append("posedge preset")
        lines.append(f"  always @({' or '.join(events)}) begin")
        assign = "<="
        branches.append(("1'b1", data, f"~({data})"))
    else:
        data = verilog(attributes["data_in"])
        lines.append("  always_latch begin")
        assign = "="
        branches.append((verilog(attributes["enable"]), data, f"~({data})"))
    for number, (condition, high, low) in enumerate(branches):
        keyword = "if" if number == 0 else "else if"
        if condition == "1'b1":
            lines.append("    else begin" if number else "    begin")
        else:
            lines.append(f"    {keyword} ({condition}) begin")
        lines.append(f"      {state} {assign} {high};")
        lines.append(f"      {inverted} {assign} {low};")
        lines.append("    end")
    lines.append("  end")
    return lines


def statetable_block(group, cell):
    """A statetable of one internal node as a latch: rows in order, N holds."""
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        fail(f"{cell}: a statetable of {len(nodes)} nodes is not handled")
    node = nodes[0]
    lines = ["  always_latch begin"]
    rows = [row.strip() for row in group.attributes["table"].replace("\\", "").split(",") if row.strip()]
    first = True
    for row in rows:
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(inputs) or len(parts[1]) != 1 or len(parts[2]) != 1:
            fail(f"{cell}: cannot read the statetable row '{row}'")
        terms = []
        for name, level in zip(inputs, parts[0]):
            if level == "L":
                terms.append(f"~{name}")
            elif level == "H":
                terms.append(name)
            elif level != "-":
                fail(f"{cell}: input level '{level}' in '{row}' is not handled")
        if parts[1][0] != "-":
            fail(f"{cell}: a row that depends on the present state ('{row}') is not handled")
        condition = " & ".join(terms) or "1'b1"
        result = parts[2][0]
        if result == "N":
            statement = ";"
        elif result in LEVELS:
            statement = f"{node} = {LEVELS[result]};"
        else:
            fail(f"{cell}: next state '{result}' in '{row}' is not handled")
        lines.append(f"    {'if' if first else 'else if'} ({condition}) {statement}")
        first = False
    lines.append("  end")
    return lines


def cell_model(cell):
    name = cell.args[0]
    pins = [child for child in cell.children if child.kind == "pin"]
    if any(child.kind in ("bus", "bundle") for child in cell.children):
        fail(f"{name}: bus pins are not handled")
    ports = [pin for pin in pins if pin.attributes.get("direction") in ("input", "output", "inout")]
    lines = [f"module {name} ({', '.join(pin.args[0] for pin in ports)});"]
    for pin in ports:
        lines.append(f"  {pin.attributes['direction']} {pin.args[0]};")

    # State, left out of the trace so that only the pins are dumped
    storage = [child for child in cell.children if child.kind in ("ff", "latch")]
    tables = [child for child in cell.children if child.kind == "statetable"]
    if storage or tables:
        lines.append("  /*verilator tracing_off*/")
    for group in storage:
        lines.append(f"  reg {group.args[0]}, {group.args[1]};")
    for group in tables:
        for node in group.args[1].split():
            lines.append(f"  reg {node};")
    for group in storage:
        lines.extend(storage_block(group, name))
    for group in tables:
        lines.extend(statetable_block(group, name))
    if storage or tables:
        lines.append("  /*verilator tracing_on*/")

    for pin in ports:
        if pin.attributes["direction"] == "input":
            continue
        function = pin.attributes.get("function") or pin.attributes.get("state_function")
        if not function and pin.attributes["direction"] == "inout":
            continue
        if not function:
            fail(f"{name}: output {pin.args[0]} has no function")
        value = verilog(function)
        if "three_state" in pin.attributes:
            value = f"({verilog(pin.attributes['three_state'])}) ? 1'bz : {value}"
        lines.append(f"  assign {pin.args[0]} = {value};")
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", help="model only the cells that this netlist uses")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = parse_liberty(args.liberty).first("library")
    if library is None:
        fail(f"no library group in {args.liberty}")
    cells = {cell.args[0]: cell for cell in library.children if cell.kind == "cell"}
    if not cells:
        fail(f"no cells in {args.liberty}")
    wanted = sorted(cells)
    if args.netlist:
        used = set(re.findall(r"^\s*(sg13g2_\w+)\s", open(args.netlist).read(), re.M))
        missing = sorted(used - set(cells))
        if missing:
            fail(f"{args.netlist} uses cells that {args.liberty} does not have: {' '.join(missing)}")
        wanted = sorted(used)
        if not wanted:
            fail(f"{args.netlist} uses no cell of {args.liberty}")

    lines = [f"// Generated by flow/power/liberty_models.py from {args.liberty.split('/')[-1]}", "`timescale 1ns/1ps", ""]
    for name in wanted:
        lines.extend(cell_model(cells[name]))
        lines.append("")
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print(f"liberty models: {len(wanted)} cells written to {args.out}")


if __name__ == "__main__":
    main()
