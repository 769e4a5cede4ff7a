#!/usr/bin/env python3
"""Write the miter and the SymbiYosys job that compare one unit with its copy at a base commit.

The unit and its base copy run side by side from the same inputs, with the scan controls held
low. Every clock gate becomes an enable: each flop on a gated clock goes to clk behind a
multiplexer on the gate's enable. Each SRAM macro gives both copies the same free word on a read,
and the miter requires both copies to give it the same operation in every cycle. The job has
two tasks: a bounded check from reset (abc bmc3) and a proof for every reachable state (abc pdr).
"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

SUFFIX = "_ref"
MODELS = Path(__file__).resolve().parent / "formal_models.sv"
SKIPPED = {"clock_gate.sv"}  # replaced by the formal model in both copies
FREE = "equiv_free_word"  # the read word of the SRAM model


def fail(message):
    sys.exit(f"equiv_miter: {message}")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{' '.join(command[:3])} failed:\n{result.stderr.strip() or result.stdout[-2000:]}")
    return result.stdout


def yosys(log, script):
    run(["yosys", "-q", "-l", str(log), "-p", "; ".join(script)])


# Each edit is PATTERN=>REPLACEMENT, a Python regular expression applied to both copies
def apply_edits(text, edits):
    for edit in edits:
        pattern, replacement = edit.split("=>", 1)
        text = re.sub(pattern, replacement, text)
    return text


# REFERENCE COPY
# Every module of the base commit gets the suffix, so both copies elaborate side by side. The
# substitution is on whole identifiers, which renames instantiations along with declarations.
def write_reference(base, folder, edits):
    folder.mkdir(parents=True, exist_ok=True)
    names = [line for line in run(["git", "ls-tree", "--name-only", base, "rtl/"]).split()
             if line.endswith(".sv") and Path(line).name not in SKIPPED]
    if not names:
        fail(f"no RTL at {base}")
    sources = {Path(name).name: run(["git", "show", f"{base}:{name}"]) for name in names}

    modules = set()
    for text in sources.values():
        modules.update(re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE))
    pattern = re.compile(r"\b(" + "|".join(sorted(modules)) + r")\b")

    paths = []
    for name, text in sorted(sources.items()):
        path = folder / name
        path.write_text(pattern.sub(lambda match: match.group(1) + SUFFIX, apply_edits(text, edits)))
        paths.append(path)
    return paths


# REVISED COPY
def write_revised(rtl, replacements, folder, edits):
    folder.mkdir(parents=True, exist_ok=True)
    paths = {path.name: path for path in sorted(Path(rtl).glob("*.sv")) if path.name not in SKIPPED}
    for replacement in replacements:
        path = Path(replacement)
        if not path.is_file():
            fail(f"no file {replacement}")
        paths[path.name] = path
    if not paths:
        fail(f"no RTL in {rtl}")
    copies = []
    for name, path in sorted(paths.items()):
        copy = folder / name
        copy.write_text(apply_edits(path.read_text(), edits))
        copies.append(copy)
    return copies


# PORTS
def read_ports(unit, sources, folder):
    listing = folder / "ports.txt"
    yosys(folder / "ports.log", [
        f"read_slang {' '.join(str(path) for path in [MODELS, *sources])} --top {unit}{SUFFIX} --top {unit}",
        f"tee -q -o {listing} portlist {unit}{SUFFIX} {unit}"])
    ports = {}
    module = None
    for line in listing.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1]
            ports[module] = {}
            continue
        match = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\w+)", line.strip())
        if module is None or not match:
            fail(f"unparsed port line '{line}' in {listing}")
        direction, high, low, name = match.groups()
        ports[module][name] = (direction, int(high) - int(low) + 1)
    for module in (unit + SUFFIX, unit):
        if not ports.get(module):
            fail(f"no ports of {module} in {listing}")
    return ports[unit + SUFFIX], ports[unit]


# A port may be only in one copy if it is an input held low. There must be one clock, clk.
def classify(unit, reference, revised, held):
    for name in sorted(set(reference) | set(revised)):
        if name in reference and name in revised:
            if reference[name] != revised[name]:
                fail(f"port {name} of {unit} is {reference[name]} at the base and {revised[name]} now")
        elif name not in held or (reference.get(name) or revised.get(name))[0] != "input":
            fail(f"port {name} of {unit} is only in one copy and is not a held input")
        if (reference.get(name) or revised.get(name))[0] == "inout":
            fail(f"inout port {name} of {unit} is not supported")

    ports = {**reference, **revised}
    inputs = [name for name, (direction, _) in ports.items() if direction == "input"]
    clocks = [name for name in inputs if name == "clk" or name.endswith("_clk")]
    if clocks != ["clk"]:
        fail(f"{unit} has the clocks {' '.join(clocks) or 'none'}, and only a unit on clk alone is supported")
    resets = [name for name in inputs if name == "rst_n" or name.endswith("_rst_n")]
    outputs = [name for name, (direction, _) in ports.items() if direction == "output"]
    if not outputs:
        fail(f"{unit} has no outputs")
    return ports, resets, outputs


def label(prefix, name):
    return prefix + "_" + re.sub(r"\W+", "_", name).strip("_")


# MITER
# Inputs of the miter are free in every solver step, which is one cycle of clk
def write_miter(path, unit, ports, reference, revised, resets, outputs, macros, held, reset_cycles, hints=()):
    def vector(name):
        width = ports[name][1]
        return f"[{width - 1}:0] " if width > 1 else ""

    data = [name for name, (direction, _) in ports.items()
            if direction == "input" and name != "clk" and name not in resets and name not in held]
    free = ["input logic clk"] + [f"input logic {name}" for name in resets]
    free += [f"input logic {vector(name)}{name}" for name in data]
    lines = [f"// Miter of {unit} against its base copy {unit}{SUFFIX}, written by tests/equiv/equiv_miter.py.",
             f"module equiv_{unit} (", "  " + ",\n  ".join(free), ");", "",
             "  // RESET AND CHECK WINDOW",
             f"  // Resets are asserted in the first {reset_cycles} cycles and free after, and outputs are",
             "  // compared from the first cycle out of reset.",
             "  logic [15:0] cycle = 16'd0;",
             "  logic checking;", "",
             "  always_ff @(posedge clk) begin",
             "    if (cycle != 16'hFFFF) begin",
             "      cycle <= cycle + 16'd1;",
             "    end",
             "  end", "",
             f"  assign checking = cycle >= 16'd{reset_cycles};", "",
             "  always_comb begin",
             f"    if (cycle < 16'd{reset_cycles}) begin"]
    lines += [f"      assume (!{name});" for name in resets]
    lines += ["    end", "  end", ""]

    lines += ["  // Scan controls are held low, so both copies run in functional mode"]
    lines += [f"  wire {vector(name)}{name} = '0;" for name in held if name in ports]

    lines += ["", "  // COPIES"]
    for name in outputs:
        lines.append(f"  logic {vector(name)}reference_{name};")
        lines.append(f"  logic {vector(name)}revised_{name};")
    for module, instance, own in ((unit + SUFFIX, "reference", reference), (unit, "revised", revised)):
        connections = [f".{name}({instance + '_' + name if own[name][0] == 'output' else name})" for name in own]
        lines += ["", f"  {module} {instance} (", "    " + ",\n    ".join(connections), "  );"]

    lines += ["", "  // OUTPUTS", "  always_comb begin", "    if (checking) begin"]
    lines += [f"      {label('port', name)}: assert (reference_{name} == revised_{name});" for name in outputs]
    lines += ["    end", "  end", ""]

    if macros:
        lines += ["  // SRAM MACROS",
                  "  // Both copies' macros of one name read the same free word, which stands for any contents",
                  "  // only while both give the macro the same operation. This holds from the first cycle.",
                  "  always_comb begin"]
        lines += [f"    {label('macro', name)}: assert (reference.{name}.operation == revised.{name}.operation);"
                  for name in macros]
        lines += ["  end", ""]
    if hints:
        lines += ["  // REGISTERS",
                  "  // Registers of one name in both copies, for the induction proof alone: they give no verdict",
                  "  // of their own, but while they hold, the solver takes them as given in later steps.",
                  "  always_comb begin", "    if (checking) begin"]
        lines += [f"      {label('register', name)}: assert (reference.{name} == revised.{name});" for name in hints]
        lines += ["    end", "  end", ""]
    lines += ["endmodule", ""]
    path.write_text("\n".join(lines))


# Instance paths of the SRAM model in one copy, from the read words of the flattened unit
def find_macros(unit, sources, folder):
    listing = folder / f"macros_{unit}.txt"
    yosys(folder / f"macros_{unit}.log", [
        f"read_slang {' '.join(str(path) for path in [MODELS, *sources])} --top {unit}",
        f"hierarchy -top {unit}", "flatten", f"tee -q -o {listing} select -list w:*.read_value"])
    names = []
    for line in listing.read_text().splitlines():
        line = line.strip()
        if not line:
            continue
        match = re.fullmatch(re.escape(unit) + r"/\\?(\S+)\.read_value", line)
        if not match:
            fail(f"unparsed line '{line}' in {listing}")
        names.append(match.group(1))
    return sorted(names)


# Registers of the unit's own scope with one name and width in both copies, from the flattened
# netlist of the miter
def find_registers(path, top):
    module = json.loads(path.read_text())["modules"][top]
    outputs = set()
    for cell in module["cells"].values():
        if "Q" in cell["connections"]:
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    found = {}
    for name, net in module["netnames"].items():
        match = re.fullmatch(r"(reference|revised)\.([A-Za-z_]\w*(?:\[\d+\])?)", name)
        if match and net["bits"] and all(bit in outputs for bit in net["bits"]):
            found.setdefault(match.group(2), {})[match.group(1)] = len(net["bits"])
    return sorted(name for name, copies in found.items()
                  if len(copies) == 2 and copies["reference"] == copies["revised"])


# CLOCK GATES AS ENABLES AND SHARED READ WORDS
# Every flop on the gated_clk of a clock gate goes to clk, and a multiplexer ahead of it keeps the
# flop's value while the gate's gate_open is low. A gated clock read by anything but a flop's clock
# pin, a flop on another clock or a falling edge, and a latch stop the check. Each macro's
# read_value becomes an input of the miter, shared by the macro of that name in both copies.
def rewrite(source, destination, top, macros):
    design = json.loads(source.read_text())
    module = design["modules"][top]
    nets = module["netnames"]
    clock = nets["clk"]["bits"][0]

    gates = {}
    for name, net in nets.items():
        if name.endswith(".gate_open"):
            prefix = name[:-len(".gate_open")]
            gated = nets.get(prefix + ".gated_clk")
            if gated is None or not isinstance(gated["bits"][0], int):
                fail(f"no gated_clk beside {name}")
            gates.setdefault(gated["bits"][0], []).append((prefix, net["bits"][0]))

    counts = {prefix: 0 for users in gates.values() for prefix, _ in users}
    next_bit = 1 + max(bit for net in nets.values() for bit in net["bits"] if isinstance(bit, int))
    added = {}
    for name, cell in module["cells"].items():
        if cell["type"] == FREE:
            continue
        if "latch" in cell["type"] or cell["type"] in ("$sr", "$ff") or cell["type"].startswith("$_"):
            fail(f"cell {name} of type {cell['type']} has no single-clock meaning")
        for port, bits in cell["connections"].items():
            readers = [bit for bit in bits if bit in gates]
            if readers and port != "CLK" and cell["port_directions"][port] == "input":
                fail(f"gated clock of {gates[readers[0]][0][0]} is read by {name} at {port}")
        if "CLK" not in cell["connections"]:
            continue
        if int(cell["parameters"].get("CLK_POLARITY", "1"), 2) != 1:
            fail(f"flop {name} is on a falling edge")
        bit = cell["connections"]["CLK"][0]
        if bit == clock:
            continue
        if bit not in gates:
            fail(f"flop {name} is on a clock that is neither clk nor a clock gate")
        for prefix, _ in gates[bit]:
            counts[prefix] += 1
        enable = gates[bit][0][1]
        width = len(cell["connections"]["D"])
        loaded = list(range(next_bit, next_bit + width))
        next_bit += width
        added[f"$equiv_gate${len(added)}"] = {
            "hide_name": 1, "type": "$mux",
            "parameters": {"WIDTH": format(width, "032b")}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "S": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["Q"], "B": cell["connections"]["D"], "S": [enable],
                            "Y": loaded}}
        cell["connections"]["D"] = loaded
        cell["connections"]["CLK"] = [clock]
    module["cells"].update(added)
    idle = [prefix for prefix, count in counts.items() if count == 0]
    if idle:
        fail(f"clock gates without flops: {' '.join(idle)}")

    # Read words: the free word cells go, and their outputs become one input port for each macro
    words = {name: cell["connections"]["value"] for name, cell in module["cells"].items()
             if cell["type"] == FREE}
    shared = {}
    for macro in macros:
        reference = words.pop(f"reference.{macro}.u_read_value", None)
        revised = words.pop(f"revised.{macro}.u_read_value", None)
        if reference is None or revised is None or len(reference) != len(revised):
            fail(f"no read word of {macro} in both copies")
        if not all(isinstance(bit, int) for bit in reference + revised):
            fail(f"read word of {macro} is constant")
        del module["cells"][f"reference.{macro}.u_read_value"], module["cells"][f"revised.{macro}.u_read_value"]
        shared.update(zip(revised, reference))
        module["ports"][label("read", macro)] = {"direction": "input", "bits": reference}
    if words:
        fail(f"read words of no listed macro: {' '.join(words)}")
    design["modules"].pop(FREE, None)
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                cell["connections"][port] = [shared.get(bit, bit) for bit in bits]
    destination.write_text(json.dumps(design))
    return counts


# SYMBIYOSYS JOB
# The bounded check reads the netlist that compares outputs and macros; the proof reads either the
# same (abc pdr) or the one with the register comparison too (k-induction in smtbmc).
def write_job(path, top, netlists, depth, timeout, checks, engine):
    prove = ["prove: smtbmc yices", f"prove: depth {depth + 1}"] if engine == "induction" else ["prove: abc pdr"]
    path.write_text("\n".join([
        "[tasks]", "bmc", "prove", "",
        "[options]", "bmc: mode bmc", f"bmc: depth {depth + 1}", "prove: mode prove",
        *[line for line in prove if "depth" in line], "multiclock off", f"timeout {timeout}", "",
        "[engines]", "bmc: abc bmc3", *[line for line in prove if "depth" not in line], "",
        "[script]", f"bmc: read_json {netlists['bmc'].name}", f"prove: read_json {netlists['prove'].name}",
        f"hierarchy -top {top}",
        f"bmc: select -assert-count {checks['bmc']} t:$check r:FLAVOR=assert %i",
        f"prove: select -assert-count {checks['prove']} t:$check r:FLAVOR=assert %i", "",
        "[files]", *[f"{netlist.name} {netlist.resolve()}" for netlist in sorted(set(netlists.values()))], ""]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True)
    parser.add_argument("--depth", type=int, required=True, help="cycles of clk for the bounded check")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--base", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--new", action="append", default=[], help="file in place of the RTL file of its name")
    parser.add_argument("--edit", action="append", default=[], help="PATTERN=>REPLACEMENT in both copies")
    parser.add_argument("--hold", default="scan_en scan_mode", help="inputs held low")
    parser.add_argument("--reset-cycles", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--proof-engine", choices=("pdr", "induction"), default="pdr")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    held = args.hold.split()
    reference = write_reference(args.base, args.out / "reference", args.edit)
    revised = write_revised(args.rtl, args.new, args.out / "revised", args.edit)
    sources = reference + revised

    reference_ports, revised_ports = read_ports(args.unit, sources, args.out)
    ports, resets, outputs = classify(args.unit, reference_ports, revised_ports, held)
    macros = find_macros(args.unit, revised, args.out)
    if macros != find_macros(args.unit + SUFFIX, reference, args.out):
        fail("the copies' macros differ")

    top = f"equiv_{args.unit}"
    miter = args.out / f"{top}.sv"

    def build(name, hints):
        write_miter(miter.with_name(name + ".sv"), args.unit, ports, reference_ports, revised_ports, resets,
                    outputs, macros, held, args.reset_cycles, hints)
        files = " ".join(str(path) for path in [MODELS, miter.with_name(name + ".sv"), *sources])
        flat = args.out / f"{name}_flat.json"
        yosys(args.out / f"{name}.log", [
            f"read_slang --top {top} {files}", f"prep -flatten -top {top}", "memory_map", "opt_clean",
            "setundef -zero -init t:*ff* %co:+[Q] w:* %i", f"write_json {flat}"])
        netlist = args.out / f"{name}.json"
        return netlist, rewrite(flat, netlist, top, macros)

    netlist, counts = build(top, [])
    gated = ", ".join(f"{prefix} {count}" for prefix, count in sorted(counts.items()))
    print(f"equiv_miter: flops moved behind their clock gates: {gated or 'none'}")
    netlists = {"bmc": netlist, "prove": netlist}
    checks = {"bmc": len(outputs) + len(macros), "prove": len(outputs) + len(macros)}
    hints = []
    if args.proof_engine == "induction":
        hints = find_registers(args.out / f"{top}_flat.json", top)
        if not hints:
            fail("no registers of one name in both copies for the induction")
        netlists["prove"], _ = build(top + "_registers", hints)
        checks["prove"] += len(hints)
        print(f"equiv_miter: registers compared in the induction: {' '.join(hints)}")

    write_job(args.out / f"{top}.sby", top, netlists, args.depth, args.timeout, checks, args.proof_engine)
    print(f"equiv_miter: {top} with {len(outputs)} outputs and {len(macros)} macros compared, resets "
          f"{' '.join(resets) or 'none'}, held {' '.join(name for name in held if name in ports) or 'none'}, "
          f"proof by {args.proof_engine}" + (f", edits {' '.join(args.edit)}" if args.edit else ""))


if __name__ == "__main__":
    main()
