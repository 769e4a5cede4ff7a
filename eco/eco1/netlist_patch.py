#!/usr/bin/env python3
"""Write the netlist patch of a functional ECO from the frozen and the new synthesized netlists."""
import argparse
import hashlib
import json
import re
import sys

SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_dfrbpq", "sg13g2_sdfrbp", "sg13g2_slgcp", "sg13g2_dllrq", "RM_IHPSG13")
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = {"CLK"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="frozen synthesized netlist as JSON")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL as JSON")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--twins", required=True, help="flop and scan twin pairs, as in the flow settings")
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
    # A cone stops at registers, macros, ports and constants, and at any net of the frozen
    # netlist that has a name and the same structure, which the layout already drives
    frozen_by_key = {}
    for bit in frozen.driver:
        name = frozen.public_name(bit)
        if name is not None:
            frozen_by_key.setdefault(frozen.key(bit), name)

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
        if key in frozen_by_key:
            return ["net", frozen_by_key[key]]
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
    dead = set()
    grew = True
    while grew:
        grew = False
        for name, cell in frozen.cells.items():
            if name in dead or frozen.is_sequential(name):
                continue
            outputs = [bits[0] for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == "output"]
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
        "restructured_unchanged_inputs": restructured,
        "cone_nets": len(nets),
        "frozen_cells_feeding_only_changed_inputs": len(dead),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=2)
        out.write("\n")
    print(f"netlist patch: {len(new_registers)} new registers, {len(changed_registers)} changed, "
          f"{len(cells)} cone cells, {len(dead)} frozen cells that feed only changed inputs, "
          f"{len(leaves.get('net', []))} frozen nets reused, "
          f"{restructured} register inputs mapped differently by synthesis and left as they are")


def count_by(items):
    counts = {}
    for item in items:
        counts[item] = counts.get(item, 0) + 1
    return dict(sorted(counts.items()))


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
