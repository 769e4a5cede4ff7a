import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S+/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
CLOCK_LINE = re.compile(r"^\s*(create_clock|set_clock_uncertainty)\s")
SIGN_OFF_ONLY = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built")


def fail(message):
    print(f"write_sdc: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def expand(path, seen=()):
    """The lines of an SDC with every file that it sources beside itself read in place."""
    if not path.is_file():
        fail(f"{path}: no such file")
    if path.resolve() in seen:
        fail(f"{path} sources itself")
    lines = []
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {match.group(1)}")
            lines += expand(path.parent / match.group(1), seen + (path.resolve(),))
            lines.append(f"# end of {match.group(1)}")
        else:
            lines.append(line)
    return lines


def read_references(paths):
    """{clock: (pin, largest difference in ns, {corner: difference})} for the register whose early
    and late clock arrivals lie nearest those of the register that the sign-off's budgets count
    from, at every corner together."""
    arrivals, chosen_pins = {}, {}
    for path in paths:
        corner = Path(path).stem.rsplit("_", 1)[-1]
        pins, chosen = {}, {}
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) == 5 and fields[0] == "pin":
                pins.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            elif len(fields) == 4 and fields[0] == "chosen":
                chosen[fields[1]] = fields[2]
            else:
                fail(f"{path}:{number}: cannot read '{line}'")
        if not pins or set(pins) != set(chosen):
            fail(f"{path}: expected register arrivals and a chosen register for each clock")
        for clock, values in pins.items():
            if chosen[clock] not in values:
                fail(f"{path}: the chosen register of {clock} has no arrivals")
            target = values[chosen[clock]]
            for pin, (early, late) in values.items():
                arrivals.setdefault(clock, {}).setdefault(pin, {})[corner] = max(abs(early - target[0]), abs(late - target[1]))
            chosen_pins.setdefault(clock, {})[corner] = chosen[clock]
    result = {}
    for clock, by_pin in arrivals.items():
        complete = {pin: corners for pin, corners in by_pin.items() if len(corners) == len(paths)}
        if not complete:
            fail(f"{clock}: no register has arrivals at every corner")
        ranked = sorted((max(corners.values()), pin, corners) for pin, corners in complete.items())
        result[clock] = ranked[0][1], ranked[0][0], ranked[0][2]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--undriven", action="store_true")
    parser.add_argument("--free", nargs="*", default=[], help="ports whose case analysis is left out")
    parser.add_argument("--reference", nargs="*", default=[], help="clock arrival tables, one a corner")
    args = parser.parse_args()

    source = Path(args.sdc)
    lines = expand(source)
    if args.undriven:
        drives = [index for index, line in enumerate(lines) if line.lstrip().startswith("set_driving_cell")]
        if len(drives) != 1:
            fail(f"{source}: expected one set_driving_cell, found {len(drives)}")
        lines[drives[0]:drives[0] + 1] = [
            "# The ports are left undriven for the timing models, since write_timing_model counts a",
            "# driving cell's delay into every arc from its port.",
        ]
    if args.free:
        periods = [match.group(1) for line in lines
                   if (match := re.match(r"\s*create_clock\s+-name\s+clk\s+-period\s+(\S+)\s", line))]
        if len(periods) != 1:
            fail(f"{source}: expected one period of clk, found {len(periods)}")
        first = len(lines)
        for port in args.free:
            cases = [index for index, line in enumerate(lines)
                     if re.fullmatch(rf"\s*set_case_analysis\s+\S+\s+\[get_ports {re.escape(port)}\]\s*", line)]
            if len(cases) != 1:
                fail(f"{source}: expected one case analysis on {port}, found {len(cases)}")
            lines[cases[0]] = f"set_input_delay 0.0 -clock free_inputs [get_ports {port}]"
            first = min(first, cases[0])
        lines[first:first] = [
            f"# {' and '.join(args.free)} are left free for the model. A virtual clock at the clk period",
            "# launches them, so that they are timed against both clocks without the crossing bounds.",
            f"create_clock -name free_inputs -period {periods[0]}",
        ]

    if args.reference:
        # STANDALONE FORM
        chosen = read_references(args.reference)
        helpers = [index for index, line in enumerate(lines) if HELPER.match(line)]
        if len(helpers) != 1:
            fail(f"{source}: expected one source of the sign-off's SDC helper, found {len(helpers)}")
        del lines[helpers[0]]
        clock_lines = [index for index, line in enumerate(lines) if CLOCK_LINE.match(line)]
        if not clock_lines:
            fail(f"{source}: no clocks")
        lines[clock_lines[-1] + 1:clock_lines[-1] + 1] = ["", "# The clocks are propagated through the block's own tree",
                                                          "set_propagated_clock [all_clocks]"]
        resolved = set()
        for index, line in enumerate(lines):
            match = REFERENCE.match(line)
            if not match:
                continue
            indent, variable, clock = match.groups()
            if clock not in chosen:
                fail(f"{source}: no clock arrival table for {clock}")
            pin, largest, corners = chosen[clock]
            lines[index:index + 1] = [
                f"{indent}# Budgets count from the clock pin of a register whose {clock} arrival matches, within",
                f"{indent}# {largest * 1000:.1f} ps early and late, that of the register nearest the mean at each corner",
                f"{indent}set {variable} [list -clock {clock} -reference_pin [get_pins {{{pin}}}]]",
            ]
            resolved.add(clock)
        if not resolved:
            fail(f"{source}: no at_mean_arrival to resolve")
        left = [line for line in lines if not line.lstrip().startswith("#")
                and (line.lstrip().startswith("source ") or any(name in line for name in SIGN_OFF_ONLY))]
        if left:
            fail(f"{source}: still needs the sign-off's helper: {left[0].strip()}")
        purpose = "for hand-off, standalone"
    else:
        purpose = "for write_timing_model" if args.undriven else "for the views check"
    header = f"# Written by flow/views/write_sdc.py from {source} {purpose}; do not edit.\n"
    Path(args.out).write_text(header + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
