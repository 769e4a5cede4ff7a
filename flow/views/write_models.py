import argparse
import math
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);\s*)$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
CHECKS = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
          "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
# write_timing_model's own clock tree figures and those of this script's session must agree
TREE_TOLERANCE = 0.002
STEP = 1e-5


class ModelError(Exception):
    pass


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise ModelError(f"{path}:{number}: cannot read '{line}'")
        figures[tuple(fields[:5])] = float(fields[5])
    if not figures:
        raise ModelError(f"{path}: no figures")
    return figures


def rounded(value, up):
    """The value on the library's 0.01 ps grid, rounded away from the optimistic side."""
    steps = value / STEP
    return (math.ceil(steps - 1e-6) if up else math.floor(steps + 1e-6)) * STEP


def interpolate(index, numbers, load, where):
    """A load table's value at the load, linear between its points as the timer reads it."""
    if not index or len(index) != len(numbers) or not index[0] <= load <= index[-1]:
        raise ModelError(f"{where}: the table does not span the load of {load} pF")
    for (low, high), (below, above) in zip(zip(index, index[1:]), zip(numbers, numbers[1:])):
        if low <= load <= high:
            return below + (above - below) * (load - low) / (high - low)
    raise ModelError(f"{where}: the table's index is not in order")


# The clock-to-output tables of write_timing_model hold the late delay less the output driver's
# delay into the block's own net. They are shifted so that at the load which the constraints put
# on every output, with the model pin's own capacitance that the timer adds to it, they give the
# derated figure, and keep their slope.
def write_model(base, figures, side, name, out, source, load):
    stack, pin, related, timing_type, index = [], None, None, None, None
    used, lines, replaced = set(), [], 0

    def figure(key):
        if key not in figures:
            raise ModelError(f"{base.name}: no derated figure {' '.join(key)}")
        used.add(key)
        return figures[key]

    for number, line in enumerate(base.read_text().splitlines(), 1):
        where = f"{base.name}:{number}"
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        values = VALUES.match(line)
        axis = INDEX.match(line)
        if axis:
            index = [float(word) for word in axis.group(1).split(",")]
            lines.append(line)
            continue
        if group:
            stack.append(group.group(1))
            if group.group(1) == "library":
                line = line.replace(f"({group.group(2)})", f"({name})")
            elif group.group(1) == "pin":
                pin, capacitance = group.group(2), None
            elif group.group(1) == "timing":
                related, timing_type = None, None
        elif line.strip() == "}":
            if not stack:
                raise ModelError(f"{where}: unbalanced brace")
            stack.pop()
        elif attribute and stack and stack[-1] == "pin" and attribute.group(1) == "capacitance":
            capacitance = float(attribute.group(2))
        elif attribute and stack and stack[-1] == "timing":
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            elif attribute.group(1) == "timing_type":
                timing_type = attribute.group(2)
        elif values and stack and stack[-2:-1] == ["timing"]:
            table = stack[-1]
            numbers = [float(word) for word in values.group(2).split(",")]
            if timing_type in CHECKS:
                kind, edge = CHECKS[timing_type]
                if table not in ("rise_constraint", "fall_constraint") or len(numbers) != 1:
                    raise ModelError(f"{where}: unexpected {table} in {timing_type}")
                value = figure((kind, pin, related, edge, table.split("_")[0]))
                numbers = [rounded(value, True)]
            elif timing_type in EDGES:
                if table in ("cell_rise", "cell_fall"):
                    key = (side, pin, related, EDGES[timing_type], table.split("_")[1])
                    if capacitance is None:
                        raise ModelError(f"{where}: pin {pin} has no capacitance")
                    shift = figure(key) - interpolate(index, numbers, load + capacitance, where)
                    numbers = [rounded(number + shift, side == "late") for number in numbers]
                elif table not in ("rise_transition", "fall_transition"):
                    raise ModelError(f"{where}: unexpected {table} in {timing_type}")
            elif timing_type in TREES:
                if table not in ("cell_rise", "cell_fall") or len(numbers) != 1:
                    raise ModelError(f"{where}: unexpected {table} in {timing_type}")
                kind = TREES[timing_type]
                edge = table.split("_")[1]
                own = figure((f"base_tree_{kind}", pin, pin, edge, edge))
                if abs(own - numbers[0]) > TREE_TOLERANCE:
                    raise ModelError(f"{where}: {timing_type} of {pin} is {numbers[0]:.5f} ns in the base model and "
                                     f"{own:.5f} ns in this session, more than {TREE_TOLERANCE * 1000:.0f} ps apart")
                numbers = [rounded(figure((f"tree_{kind}", pin, pin, edge, edge)), kind == "late")]
            else:
                raise ModelError(f"{where}: timing type {timing_type} has no derated figure")
            line = values.group(1) + ",".join(f"{number:.5f}" for number in numbers) + values.group(3)
            replaced += 1
        lines.append(line)
    if stack:
        raise ModelError(f"{base.name}: unclosed group {stack[-1]}")
    wanted = {key for key in figures if key[0] in ("setup", "hold", side)}
    unused = sorted(wanted - used)
    if unused:
        raise ModelError(f"{base.name}: no arc for the figure {' '.join(unused[0])} and {len(unused) - 1} more")
    header = [f"/* Written by flow/views/write_models.py from {source}; do not edit. */"]
    Path(out).write_text("\n".join(header + lines) + "\n")
    return replaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC of the figures, for the output load")
    parser.add_argument("--name", required=True, help="library name stem, as mfec_func_slow")
    parser.add_argument("--early", required=True)
    parser.add_argument("--late", required=True)
    args = parser.parse_args()
    try:
        base = Path(args.base)
        figures = read_figures(args.figures)
        loads = re.findall(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", Path(args.sdc).read_text(), re.M)
        if len(loads) != 1:
            raise ModelError(f"{args.sdc}: expected one set_load on all outputs, found {len(loads)}")
        load = float(loads[0])
        source = f"write_timing_model's {base.name} and the derated figures of {Path(args.figures).name}"
        for side, out in (("early", args.early), ("late", args.late)):
            count = write_model(base, figures, side, f"{args.name}_{side}", out, source, load)
            print(f"views: {Path(out).name}: {count} tables with {side} derated figures")
    except (ModelError, OSError, ValueError) as error:
        print(f"write_models: FAIL: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
