#!/usr/bin/env python3
"""Workload power of the final netlist by group, unit, register and clock branch."""

import argparse
import collections
import json
import re
import sys

CLOCK_PERIOD_NS = 7.5
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


# NETLIST
def read_netlist(path):
    """Cells as {name: (type, {pin: [nets]})} from a flat structural netlist."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    for match in pattern.finditer(body):
        cell_type, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
            nets = [part.strip() for part in net.strip().strip("{}").split(",")] if net.strip() else []
            connections[pin] = [part.lstrip("\\").strip() for part in nets if part]
        cells[name] = (cell_type, connections)
    if len(cells) < 1000:
        fail(f"only {len(cells)} cells read from {path}")
    return cells


OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "COUT", "S"}


def net_maps(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell_type, pins) in cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads


# UNITS
def top_unit_nets(rtl_dir):
    """Nets of the top module driven by a unit's output port, mapped to the unit's instance."""
    outputs = {}
    for path in sorted(__import__("glob").glob(f"{rtl_dir}/*.sv")):
        text = open(path).read()
        module = re.search(r"^module\s+(\w+)", text, re.M)
        if module:
            outputs[module.group(1)] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    top = open(f"{rtl_dir}/mfec.sv").read()
    units = {}
    for module, instance, body in re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", top, re.S | re.M):
        for port, net in re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]+)?\s*\)", body):
            if port in outputs.get(module, set()) and net:
                units[re.sub(r"\[.*", "", net)] = instance
    return units


def unit_of(name, top_nets):
    match = re.match(r"(u_\w+)", name)
    if match:
        return re.sub(r"(u_enc)\d", r"\1", match.group(1))
    base = re.sub(r"[\[$].*", "", name)
    if base in top_nets:
        return re.sub(r"(u_enc)\d", r"\1", top_nets[base])
    return "top"


def register_name(name):
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "[]", name)


# LIBERTY
def clock_pin_energy(liberty, cell):
    """Energy (pJ) of one clock cycle at the CLK pin of a flop that holds its value in functional
    mode, from the passive tables at a clock slew of about 0.1 ns."""
    text = open(liberty).read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        fail(f"no cell {cell} in {liberty}")
    pin = text.find("pin (CLK)", start)
    block = text[pin:text.find("pin (", pin + 10)]
    cycles = []
    for when, body in re.findall(r'internal_power \(\) \{\s*when : "([^"]+)";(.*?)\n      \}', block, re.S):
        if when not in ("(D * RESET_B * !SCE * Q)", "(!D * RESET_B * !SCE * !Q)"):
            continue
        energy = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r'.*?values \(\s*\\?\s*"([^"]+)"', body, re.S)
            if not table:
                fail(f"no {kind} at {cell}/CLK when {when} in {liberty}")
            values = [float(value) for value in table.group(1).split(",")]
            energy += values[1] if len(values) > 1 else values[0]
        cycles.append(energy)
    if len(cycles) != 2:
        fail(f"found {len(cycles)} of the two holding conditions at {cell}/CLK in {liberty}")
    return sum(cycles) / 2


# ACTIVITY
def read_activity(path):
    rates = {}
    for line in open(path):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if not match:
            continue
        pin = match.group(1).replace("\\", "")
        rates[pin] = float(match.group(2))
    if not rates:
        fail(f"no activity read from {path}")
    return rates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty")
    parser.add_argument("--json", help="figures for the before-and-after table")
    args = parser.parse_args()

    report = json.load(open(f"{args.signoff}/report.json"))
    figures = report["figures"]
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if key not in figures:
            fail(f"report.json has no {key}")
    power = {}
    cell_of = {}
    with open(f"{args.signoff}/power/instances.tsv") as table:
        header = table.readline().split()
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail("instances.tsv has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[-1]) * 1e3
            cell_of[fields[0]] = fields[1]
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    cells = read_netlist(args.netlist)
    drivers, loads = net_maps(cells)
    top_nets = top_unit_nets(args.rtl)
    missing = [name for name in cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, first {missing[0]}")
    # Filler and antenna cells are in the layout but not in the netlist. They have leakage only.
    physical = [name for name in power if name not in cells]
    for name in physical:
        if not re.search(r"fill|decap|antenna", cell_of[name]) or power[name] > 1e-4:
            fail(f"{name} ({cell_of[name]}) is not in the netlist")
    physical_mw = sum(power.pop(name) for name in physical)
    total = sum(power.values()) + physical_mw
    clock_hz = 1e9 / CLOCK_PERIOD_NS
    out = {"total_mw": total, "groups": {}, "units": {}, "registers": {}, "idle": {}, "clock_units": {}}

    print(f"Total of instances.tsv: {total:.3f} mW (report.json power_mw {figures['power_mw']:.3f} mW),"
          f" {len(physical)} filler and antenna cells {physical_mw:.3f} mW")
    print()
    print("GROUPS (report.json)")
    for key in ("clock", "sequential", "combinational", "macro"):
        value = figures[f"{key}_power_mw"]
        out["groups"][key] = value
        print(f"  {key:14s} {value:8.3f} mW {100 * value / figures['power_mw']:5.1f} %")

    # CLOCK NETWORK
    # Every cell reached from a clock port through buffers, inverters and clock gates, with the
    # registers and macros at its leaves
    clock_cells = set()
    sinks_below = {}

    def walk(net, path):
        for load, pin in loads.get(net, []):
            cell_type = cells[load][0]
            if SEQUENTIAL.search(cell_type) or MACRO.search(cell_type):
                if pin in ("CLK", "A_CLK", "GATE_N"):
                    for cell in path:
                        sinks_below.setdefault(cell, []).append(load)
                continue
            if CLOCK_GATE.search(cell_type) and pin == "CLK" or BUFFER.search(cell_type):
                clock_cells.add(load)
                output = "GCLK" if CLOCK_GATE.search(cell_type) else ("X" if "X" in cells[load][1] else "Y")
                for next_net in cells[load][1].get(output, []):
                    walk(next_net, path + [load])

    sys.setrecursionlimit(10000)
    for root in ("clk", "bc_clk"):
        walk(root, [])
    if not clock_cells:
        fail("no clock buffers found below the clock ports")

    # UNITS
    unit_power = collections.Counter()
    unit_cells = collections.Counter()
    for name, value in power.items():
        if name in clock_cells:
            continue
        unit_power[(unit_of(name, top_nets), kind_of(cell_of[name]))] += value
        unit_cells[unit_of(name, top_nets)] += 1

    clock_unit = collections.Counter()
    for cell in clock_cells:
        below = sinks_below.get(cell, [])
        if not below:
            clock_unit["(no sinks)"] += power[cell]
            continue
        for sink in below:
            clock_unit[unit_of(sink, top_nets)] += power[cell] / len(below)

    # Combinational cells lose their unit in the flat netlist. Each is given to the units of the
    # registers that its output reaches first, in equal shares: an estimate.
    first_registers = {}

    def reached(name):
        if name in first_registers:
            return first_registers[name]
        first_registers[name] = []
        found = []
        cell_type, pins = cells[name]
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for load, _ in loads.get(net, []):
                    load_type = cells[load][0]
                    if SEQUENTIAL.search(load_type) or MACRO.search(load_type):
                        found.append(unit_of(load, top_nets))
                    elif not load.startswith("clk"):
                        found.extend(reached(load))
        found = sorted(set(found))
        first_registers[name] = found
        return found

    estimate = collections.Counter()
    for name, value in power.items():
        if name in clock_cells or kind_of(cell_of[name]) != "combinational":
            continue
        unit = unit_of(name, top_nets)
        if unit == "top" and not re.match(r"u_", name):
            targets = reached(name) or ["(ports)"]
            for target in targets:
                estimate[target] += value / len(targets)
        else:
            estimate[unit] += value

    units = sorted({unit for unit, _ in unit_power} | set(clock_unit) | set(estimate))
    print()
    print("UNITS (mW; combinational by the registers that each cell feeds, an estimate)")
    print(f"  {'unit':14s} {'sequential':>10s} {'macro':>8s} {'clock tree':>10s} {'comb (est.)':>11s} {'total':>8s}")
    for unit in units:
        row = {
            "sequential": unit_power[(unit, "sequential")],
            "macro": unit_power[(unit, "macro")],
            "clock_tree": clock_unit[unit],
            "combinational_estimate": estimate[unit],
        }
        row["total"] = sum(row.values())
        out["units"][unit] = row
        print(f"  {unit:14s} {row['sequential']:10.3f} {row['macro']:8.3f} {row['clock_tree']:10.3f}"
              f" {row['combinational_estimate']:11.3f} {row['total']:8.3f}")

    # REGISTERS
    energy = clock_pin_energy(args.liberty, "sg13g2_sdfrbpq_1")
    registers = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "idle": 0, "clocks": 0.0, "q": 0.0})
    for name, (cell_type, pins) in cells.items():
        if not SEQUENTIAL.search(cell_type):
            continue
        key = register_name(name)
        entry = registers[key]
        entry["count"] += 1
        entry["power"] += power[name]
        clock_rate = activity.get(f"{name}.CLK")
        q_rate = activity.get(f"{name}.Q")
        if clock_rate is None or q_rate is None:
            fail(f"no activity at {name}.CLK or .Q")
        entry["clocks"] += clock_rate / 2 / clock_hz
        entry["q"] += q_rate / clock_hz
        if clock_rate / 2 >= 0.99 * clock_hz and q_rate == 0:
            entry["idle"] += 1
    print()
    print(f"REGISTERS (clock-pin power estimated from the Liberty's {energy:.4f} pJ a clock cycle of a holding sg13g2_sdfrbpq_1)")
    print(f"  {'register':44s} {'flops':>5s} {'mW':>7s} {'uW/flop':>7s} {'clock/cyc':>9s} {'Q tr/cyc':>8s}"
          f" {'idle':>5s} {'clk pin mW (est.)':>17s}")
    for key, entry in sorted(registers.items(), key=lambda item: -item[1]["power"]):
        clock_pin = entry["clocks"] * energy * 1e-12 * clock_hz * 1e3
        out["registers"][key] = dict(entry, clock_pin_mw_estimate=clock_pin, unit=unit_of(key, top_nets))
        if entry["power"] < 0.04:
            continue
        print(f"  {key:44s} {entry['count']:5d} {entry['power']:7.3f} {1e3 * entry['power'] / entry['count']:7.2f}"
              f" {entry['clocks'] / entry['count']:9.3f} {entry['q'] / entry['count']:8.3f} {entry['idle']:5d} {clock_pin:17.3f}")

    # IDLE REGISTERS
    # Clocked in every cycle of the workload and never changing
    idle_units = collections.defaultdict(lambda: [0, 0.0])
    for key, entry in registers.items():
        if entry["idle"]:
            unit = unit_of(key, top_nets)
            idle_units[unit][0] += entry["idle"]
            idle_units[unit][1] += entry["power"] * entry["idle"] / entry["count"]
    print()
    print("IDLE REGISTERS (clocked every cycle, output never toggles in the workload window)")
    for unit, (count, value) in sorted(idle_units.items(), key=lambda item: -item[1][1]):
        out["idle"][unit] = {"flops": count, "mw": value}
        print(f"  {unit:14s} {count:5d} flops {value:7.3f} mW")
    print(f"  {'all':14s} {sum(v[0] for v in idle_units.values()):5d} flops {sum(v[1] for v in idle_units.values()):7.3f} mW")

    # CLOCK TREE
    gates = [cell for cell in clock_cells if CLOCK_GATE.search(cells[cell][0])]
    buffers = [cell for cell in clock_cells if not CLOCK_GATE.search(cells[cell][0])]
    out["clock_tree"] = {"buffers": len(buffers), "gates": len(gates),
                         "buffer_mw": sum(power[c] for c in buffers), "gate_mw": sum(power[c] for c in gates)}
    print()
    print(f"CLOCK TREE: {len(buffers)} buffers {out['clock_tree']['buffer_mw']:.3f} mW,"
          f" {len(gates)} clock gates {out['clock_tree']['gate_mw']:.3f} mW")
    # Clock buffers by master and by whether they drive registers (leaves) or other buffers
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for cell in buffers:
        output = cells[cell][1].get("X", [])
        leaf = all(not BUFFER.search(cells[load][0]) and not CLOCK_GATE.search(cells[load][0])
                   for net in output for load, _ in loads.get(net, []))
        key = (cells[cell][0], "leaf" if leaf else "trunk")
        kinds[key][0] += 1
        kinds[key][1] += power[cell]
    for (master, kind), (count, value) in sorted(kinds.items()):
        out["clock_tree"][f"{master}_{kind}"] = {"count": count, "mw": value}
        print(f"  {kind:5s} {master:16s} {count:5d} {value:7.3f} mW")

    # DATA BUFFERS
    # Buffers and delay cells off the clock network, by the name that the step that added them gave
    stems = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell_type, _) in cells.items():
        if name in clock_cells or not re.search(r"sg13g2_(buf|dlygate)", cell_type):
            continue
        stem = re.sub(r"\d+$", "", re.sub(r"[\[.].*", "", name)) or name
        stems[stem][0] += 1
        stems[stem][1] += power[name]
    print()
    print("DATA BUFFERS AND DELAY CELLS by the name of the step that added them")
    out["data_buffers"] = {}
    for stem, (count, value) in sorted(stems.items(), key=lambda item: -item[1][1]):
        out["data_buffers"][stem] = {"count": count, "mw": value}
        if value >= 0.01:
            print(f"  {stem:20s} {count:6d} {value:7.3f} mW")
    print(f"  {'all':20s} {sum(v[0] for v in stems.values()):6d} {sum(v[1] for v in stems.values()):7.3f} mW")
    if args.json:
        json.dump(out, open(args.json, "w"), indent=1, sort_keys=True)


def kind_of(cell_type):
    if MACRO.search(cell_type):
        return "macro"
    if SEQUENTIAL.search(cell_type):
        return "sequential"
    if CLOCK_GATE.search(cell_type):
        return "clock_gate"
    return "combinational"


if __name__ == "__main__":
    main()
