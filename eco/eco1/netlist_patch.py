#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO from the frozen and the new synthesized netlists."""
import argparse
import hashlib
import json
import random
import re
import sys

try:
    from pysat.solvers import Solver
except ImportError:
    raise SystemExit("netlist patch: FAIL: the python-sat package is missing (pip install python-sat)")

SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_dllrq", "RM_IHPSG13")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = {"CLK"}
BUFFERS = ("sg13g2_buf_",)


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            design = json.load(file)
        module = design["modules"]["mfec"]
        self.cells = module["cells"]
        self.driver = {}
        self.names = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "output":
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("PORT", port_bit(name, port["bits"], index))
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(port_bit(name, net["bits"], index))
        self.memo = {}

    def is_sequential(self, name):
        return self.cells[name]["type"].startswith(SEQUENTIAL)

    def inputs(self, name):
        cell = self.cells[name]
        return {pin: bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "input"}

    # Structural hash of a bit: equal hashes in two netlists mean the same gates from the same
    # registers, ports and constants
    def key(self, bit):
        if isinstance(bit, str):
            return "const " + bit
        if bit in self.memo:
            return self.memo[bit]
        source = self.driver.get(bit)
        if source is None:
            raise SystemExit(f"netlist patch: FAIL: bit {bit} ({self.names.get(bit)}) has no driver")
        if source[0] == "PORT":
            key = "port " + source[1]
        else:
            name, pin = source
            master = self.cells[name]["type"]
            if self.is_sequential(name):
                key = f"register {name} {pin}"
            elif master in TIES:
                key = f"const {TIES[master]}"
            else:
                inputs = sorted((p, self.key(b)) for p, b in self.inputs(name).items())
                key = hashlib.sha1(repr((master, pin, inputs)).encode()).hexdigest()
        self.memo[bit] = key
        return key

    def public_name(self, bit):
        names = [n for n in self.names.get(bit, []) if not n.startswith(("_", "$"))]
        return sorted(names)[0] if names else None


def port_bit(name, bits, index):
    return name if len(bits) == 1 else f"{name}[{index}]"


# CELL FUNCTIONS
# Each combinational output's function from the Liberty file, as a truth table over its inputs
class Logic:
    def __init__(self, path):
        self.functions = {}
        cell = pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    self.functions[cell] = {}
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    self.functions[cell][pin] = match.group(1)
        self.compiled = {}

    def evaluate(self, master, pin, values, mask):
        """The output's value for input words of any width, mask giving the width"""
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"netlist patch: FAIL: no Liberty function for {master}/{pin}")
            if not re.fullmatch(r"[\sA-Za-z0-9_()!*+^]+", function):
                raise SystemExit(f"netlist patch: FAIL: Liberty function {function!r} of {master}/{pin} not understood")
            text = function.replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b([A-Za-z]\w*)\b", r'v["\1"]', text)
            self.compiled[key] = eval(f"lambda v, mask: ({text}) & mask")
        return self.compiled[key](values, mask)


# CUT POINTS
# A net of a copied cone that computes the same function of the registers, macros and ports as a
# net of the frozen netlist is taken from the layout instead of being copied. Random simulation of
# both netlists proposes the pairs, and a SAT proof of each pair decides it.
class Equivalence:
    WORDS = 4096

    def __init__(self, frozen, new, logic, seed=1):
        self.frozen, self.new, self.logic = frozen, new, logic
        self.mask = (1 << self.WORDS) - 1
        self.random = random.Random(seed)
        self.leaf_words = {}
        self.values = {id(frozen): {}, id(new): {}}
        self.by_signature = {}
        # The frozen flow removes synthesis buffers, so a buffer's output is not in the layout; the
        # buffer's input, with the same function, is a candidate of its own
        for bit in sorted(b for b in frozen.driver if not isinstance(b, str)):
            if self.leaf_key(frozen, bit) is not None:
                continue
            if frozen.cells[frozen.driver[bit][0]]["type"].startswith(BUFFERS):
                continue
            self.by_signature.setdefault(self.simulate(frozen, bit), []).append(bit)
        self.proofs = 0
        self.refuted = 0

    # Registers, macros, ports and constants are shared by name between the two netlists
    def leaf_key(self, netlist, bit):
        if isinstance(bit, str):
            return "const " + bit
        source = netlist.driver.get(bit)
        if source is None:
            raise SystemExit(f"netlist patch: FAIL: bit {bit} has no driver")
        if source[0] == "PORT":
            return "port " + source[1]
        name, pin = source
        if netlist.is_sequential(name):
            return f"register {name} {pin}"
        if netlist.cells[name]["type"] in TIES:
            return f"const {TIES[netlist.cells[name]['type']]}"
        return None

    def simulate(self, netlist, bit):
        values = self.values[id(netlist)]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.leaf_key(netlist, current)
            if key is not None:
                if key.startswith("const"):
                    values[current] = self.mask if key.endswith("1") else 0
                else:
                    if key not in self.leaf_words:
                        self.leaf_words[key] = self.random.getrandbits(self.WORDS)
                    values[current] = self.leaf_words[key]
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            inputs = netlist.inputs(name)
            missing = [b for b in inputs.values() if b not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = self.logic.evaluate(netlist.cells[name]["type"], pin,
                                                  {p: values[b] for p, b in inputs.items()}, self.mask)
            stack.pop()
        return values[bit]

    # Tseitin clauses of a cone, one clause for each row of each cell's truth table
    def encode(self, netlist, bit, variables, clauses, tag):
        stack = [bit]
        while stack:
            current = stack.pop()
            node = (tag, current)
            key = self.leaf_key(netlist, current)
            if key is not None:
                if key not in variables:
                    variables[key] = len(variables) + 1
                    if key.startswith("const"):
                        clauses.append([variables[key] if key.endswith("1") else -variables[key]])
                variables[node] = variables[key]
                continue
            if node in variables:
                continue
            variables[node] = len(variables) + 1
            name, pin = netlist.driver[current]
            inputs = sorted(netlist.inputs(name).items())
            master = netlist.cells[name]["type"]
            stack.extend(b for _, b in inputs)
            pending_inputs = [(p, b) for p, b in inputs]
            clauses.append(("cell", node, master, pin, pending_inputs, tag))

    def prove(self, frozen_bit, new_bit):
        variables = {}
        raw = []
        self.encode(self.frozen, frozen_bit, variables, raw, "frozen")
        self.encode(self.new, new_bit, variables, raw, "new")
        clauses = []
        for item in raw:
            if item[0] != "cell":
                clauses.append(item)
                continue
            _, node, master, pin, inputs, tag = item
            output = variables[node]
            literals = [variables[(tag, b)] for _, b in inputs]
            for row in range(1 << len(inputs)):
                values = {p: (row >> i) & 1 for i, (p, _) in enumerate(inputs)}
                value = self.logic.evaluate(master, pin, values, 1)
                clause = [-lit if (row >> i) & 1 else lit for i, lit in enumerate(literals)]
                clause.append(output if value else -output)
                clauses.append(clause)
        a = variables[("frozen", frozen_bit)]
        b = variables[("new", new_bit)]
        clauses.append([a, b])
        clauses.append([-a, -b])
        self.proofs += 1
        with Solver(name="cadical153", bootstrap_with=clauses) as solver:
            differs = solver.solve()
        if differs:
            self.refuted += 1
        return not differs

    def match(self, new_bit, tries=4):
        """A frozen bit proven equal to new_bit, or None"""
        candidates = self.by_signature.get(self.simulate(self.new, new_bit), [])
        for frozen_bit in candidates[:tries]:
            if self.prove(frozen_bit, new_bit):
                return frozen_bit
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist as JSON")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL as JSON")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--twins", required=True, help="flop and scan twin pairs, as in the flow settings")
    parser.add_argument("--liberty", required=True, help="Liberty file that gives the cells' functions")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    frozen = Netlist(args.frozen)
    new = Netlist(args.new)
    twins = dict(zip(args.twins.split()[0::2], args.twins.split()[1::2]))

    # REGISTERS
    # A register is new when the frozen netlist lacks its name. A register of both netlists is
    # changed when an input's cone differs and reads a new register. ABC maps many unchanged cones
    # differently, and those stay as they are in the layout.
    new_registers = sorted(n for n in new.cells if new.is_sequential(n) and n not in frozen.cells)
    removed_registers = sorted(n for n in frozen.cells if frozen.is_sequential(n) and n not in new.cells)
    if removed_registers:
        raise SystemExit(f"netlist patch: FAIL: registers removed by the change are not handled: {removed_registers[:5]}")
    new_keys = {f"register {n} {p}" for n in new_registers for p, b in new.cells[n]["connections"].items()
                if new.cells[n]["port_directions"][p] == "output"}

    def reads_new(bit, seen):
        key = new.key(bit)
        if key in new_keys:
            return True
        if bit in seen or isinstance(bit, str):
            return False
        seen.add(bit)
        source = new.driver[bit]
        if source[0] == "PORT" or new.is_sequential(source[0]) or new.cells[source[0]]["type"] in TIES:
            return False
        return any(reads_new(b, seen) for b in new.inputs(source[0]).values())

    restructured = 0
    targets = []
    for name in sorted(new.cells):
        if not new.is_sequential(name) or name in new_registers:
            continue
        old_inputs = frozen.inputs(name)
        for pin, bit in sorted(new.inputs(name).items()):
            if new.key(bit) == frozen.key(old_inputs[pin]):
                continue
            if reads_new(bit, set()):
                targets.append((name, pin, bit))
            else:
                restructured += 1
    changed_registers = sorted({t[0] for t in targets})
    for name in new_registers:
        for pin, bit in sorted(new.inputs(name).items()):
            if pin not in CLOCK_PINS:
                targets.append((name, pin, bit))

    # CONES
    # A cone stops at registers, macros, ports and constants, and at any net that computes the
    # same function as a net of the frozen netlist, proven by SAT, which the layout already drives
    equivalence = Equivalence(frozen, new, Logic(args.liberty))
    cuts = {}

    cells = {}
    nets = {}

    def reference(bit):
        if isinstance(bit, str):
            return ["const", bit]
        key = new.key(bit)
        source = new.driver[bit]
        if source[0] == "PORT":
            return ["port", source[1]]
        name, pin = source
        if new.is_sequential(name):
            return ["pin", name, pin]
        if new.cells[name]["type"] in TIES:
            return ["const", str(TIES[new.cells[name]["type"]])]
        if bit not in cuts:
            cuts[bit] = equivalence.match(bit)
        if cuts[bit] is not None:
            frozen_cell, frozen_pin = frozen.driver[cuts[bit]]
            net_names = sorted(frozen.names.get(cuts[bit], []))
            return ["drv", frozen_cell, frozen_pin, net_names[0] if net_names else ""]
        net = nets.setdefault(bit, f"{args.prefix}net_{len(nets)}")
        if name not in cells:
            cells[name] = None
            cells[name] = {pin_name: reference(b) for pin_name, b in sorted(new.inputs(name).items())}
            for out_pin, bits in new.cells[name]["connections"].items():
                if new.cells[name]["port_directions"][out_pin] == "output":
                    out_net = nets.setdefault(bits[0], f"{args.prefix}net_{len(nets)}")
                    cells[name][out_pin] = ["new", out_net]
        return ["new", net]

    connections = []
    for name, pin, bit in targets:
        connections.append((name, pin, reference(bit)))

    # OUTPUT
    def tcl_list(items):
        return "{" + " ".join(tcl_word(i) for i in items) + "}"

    def tcl_word(text):
        return "{" + text + "}" if re.search(r"[\s\[\]\$\\{}\"]", text) else text

    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/eco1/netlist_patch.py from the frozen and the new synthesized netlists\n")
        for name in new_registers:
            master = new.cells[name]["type"]
            if master not in twins:
                raise SystemExit(f"netlist patch: FAIL: new register {name} is a {master}, which has no scan twin")
            out.write(f"patch_register {tcl_word(name)} {twins[master]}\n")
        for name in changed_registers:
            out.write(f"patch_changed {tcl_word(name)}\n")
        for name, pins in sorted(cells.items()):
            master = new.cells[name]["type"]
            pin_list = " ".join(f"{p} {tcl_list(r)}" for p, r in sorted(pins.items()))
            out.write(f"patch_cell {tcl_word(args.prefix + name.lstrip('$'))} {master} {{{pin_list}}}\n")
        for name, pin, ref in connections:
            out.write(f"patch_connect {tcl_word(name)} {pin} {tcl_list(ref)}\n")

    # OLD CONES
    # Frozen cells that feed only the changed inputs die with them
    loads = {}
    for name, cell in frozen.cells.items():
        for pin, bit in frozen.inputs(name).items():
            loads.setdefault(bit, []).append((name, pin))
    changed_inputs = {(t[0], t[1]) for t in targets if t[0] in changed_registers}
    # A reused net and the buffers that lead to it in the synthesized netlist keep their loads
    reused = set()
    for bit in (b for b in cuts.values() if b is not None):
        reused.add(bit)
    dead = set()
    grew = True
    while grew:
        grew = False
        for name, cell in frozen.cells.items():
            if name in dead or frozen.is_sequential(name):
                continue
            outputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
            if any(bit in reused for bit in outputs):
                continue
            sinks = [sink for bit in outputs for sink in loads.get(bit, [])]
            if sinks and all(sink[0] in dead or sink in changed_inputs for sink in sinks):
                dead.add(name)
                grew = True

    leaves = {}
    for pins in list(cells.values()) + [{0: c[2]} for c in connections]:
        for ref in pins.values():
            if ref[0] != "new":
                leaves.setdefault(ref[0], set()).add(" ".join(ref[1:]))
    summary = {
        "new_registers": new_registers,
        "changed_registers": changed_registers,
        "changed_pins": [f"{t[0]}/{t[1]}" for t in targets if t[0] in changed_registers],
        "cone_cells": len(cells),
        "cone_cells_by_master": count_by(new.cells[n]["type"] for n in cells),
        "leaf_counts": {kind: len(names) for kind, names in sorted(leaves.items())},
        "reused_nets": sorted(leaves.get("net", [])),
        "reused_frozen_cells": sorted({ref.split()[0] for ref in leaves.get("drv", [])}),
        "cut_candidates": len(cuts),
        "cut_proofs": equivalence.proofs,
        "cut_proofs_refuted": equivalence.refuted,
        "restructured_unchanged_inputs": restructured,
        "cone_nets": len(nets),
        "frozen_cells_feeding_only_changed_inputs": len(dead),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print(f"netlist patch: {len(new_registers)} new registers, {len(changed_registers)} changed, "
          f"{len(cells)} cone cells, {len(dead)} frozen cells that feed only changed inputs, "
          f"{len(leaves.get('drv', []))} frozen nets reused at cut points ({equivalence.proofs} SAT proofs, "
          f"{equivalence.refuted} candidates refuted), "
          f"{restructured} register inputs mapped differently by synthesis and left as they are")


def count_by(items):
    counts = {}
    for item in items:
        counts[item] = counts.get(item, 0) + 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
