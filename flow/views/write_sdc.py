import argparse
import ast
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
HELPER = re.compile(r"^\s*source\s+\S+/sdc\.tcl\s*$")
REFERENCE = re.compile(r"^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
CLOCK_LINE = re.compile(r"^\s*(create_clock|set_clock_uncertainty)\s")
SIGN_OFF_ONLY = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::", "clock_tree_built")
SETTING = re.compile(r"^\s*set\s+(\w+)\s+(.*?)\s*$")
NUMBER = re.compile(r"(?:0|[1-9]\d*)(?:\.\d*)?(?:[eE][-+]?\d+)?|\.\d+(?:[eE][-+]?\d+)?")
PERIOD_QUERY = re.compile(r"\[get_property\s+\[get_clocks\s+\{?(\w+)\}?\]\s+period\]")
CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\w+)\s+-period\s+(\S+)\s")
VARIABLE = re.compile(r"\$(?:\{(\w+)\}|(\w+))")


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
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = SOURCE.match(line)
        if match:
            lines.append(f"# {match.group(1)}")
            lines += expand(path.parent / match.group(1), seen + (path.resolve(),))
            lines.append(f"# end of {match.group(1)}")
        elif re.match(r"\s*source\s", line) and not HELPER.match(line):
            fail(f"{path}:{number}: cannot follow '{line.strip()}'")
        else:
            lines.append(line)
    return lines


# NUMBERS
# Tcl keeps an integer where both operands are integers, and its division of two integers
# rounds down.
def tcl_number(text, where):
    if not NUMBER.fullmatch(text.removeprefix("-")):
        fail(f"{where}: '{text}' is no decimal number")
    return float(text) if any(mark in text for mark in ".eE") else int(text)


def evaluate(expression, numbers, where):
    """The value of a Tcl expr of numbers and numeric variables with + - * / and parentheses."""
    def variable(match):
        name = match.group(1) or match.group(2)
        if name not in numbers:
            fail(f"{where}: ${name} in '{expression}' is no number set earlier")
        return f"({numbers[name][1]})"

    text = VARIABLE.sub(variable, expression)
    try:
        tree = ast.parse(text.strip(), mode="eval")
    except SyntaxError:
        fail(f"{where}: cannot read the expression '{expression}'")

    def value(node):
        if isinstance(node, ast.Constant) and type(node.value) in (int, float):
            return tcl_number(ast.get_source_segment(text.strip(), node), where)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.UAdd, ast.USub)):
            operand = value(node.operand)
            return operand if isinstance(node.op, ast.UAdd) else -operand
        if isinstance(node, ast.BinOp) and isinstance(node.op, (ast.Add, ast.Sub, ast.Mult, ast.Div)):
            left, right = value(node.left), value(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if right == 0:
                fail(f"{where}: division by zero in '{expression}'")
            return left // right if isinstance(left, int) and isinstance(right, int) else left / right
        fail(f"{where}: only + - * / of numbers is resolved, not '{expression}'")

    return value(tree.body)


def written(value):
    """A value as the SDC gives it: nine significant digits, with a point if it is a real number."""
    if isinstance(value, int):
        return str(value)
    text = f"{value:.9g}"
    return text if any(mark in text for mark in ".eEn") else text + ".0"


def bracketed(text, start):
    """The index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        depth += {"[": 1, "]": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    fail(f"unbalanced brackets in '{text}'")


def variables(line):
    """(name, start, end, whether in braces) of each $name in a line. Tcl replaces only those
    outside braces; a pin name may hold a '$' in braces."""
    found, depth, index = [], 0, 0
    while index < len(line):
        if line.startswith("{*}", index):
            index += 3
            continue
        depth += {"{": 1, "}": -1}.get(line[index], 0)
        match = VARIABLE.match(line, index) if line[index] == "$" else None
        if match:
            found.append((match.group(1) or match.group(2), match.start(), match.end(), depth > 0))
            index = match.end()
        else:
            index += 1
    return found


def substitute(line, numbers, where):
    """The line with each [expr ...] and each numeric variable outside braces given as a number."""
    while expression := re.search(r"\[expr\s", line):
        start = expression.start()
        end = bracketed(line, start)
        body = line[start + len("[expr"):end - 1].strip()
        if body.startswith("{") and body.endswith("}"):
            body = body[1:-1]
        line = line[:start] + written(evaluate(body, numbers, where)) + line[end:]
    for name, start, end, braced in reversed(variables(line)):
        if name not in numbers:
            continue
        if braced:
            fail(f"{where}: ${name} stands in braces, where Tcl does not replace it")
        line = line[:start] + numbers[name][1] + line[end:]
    return line


def resolve(lines, source):
    """The lines with every numeric variable, [expr] and clock period query replaced by its value,
    as a plain SDC reader needs them. Other variables (object lists, delay options) stay."""
    periods, numbers, result = {}, {}, []
    for number, line in enumerate(lines, 1):
        where = f"{source} (flattened line {number})"
        if line.lstrip().startswith("#"):
            result.append(line)
            continue
        line = PERIOD_QUERY.sub(lambda match: period_text(periods, match.group(1), where), line)
        if "get_property" in line:
            fail(f"{where}: only a clock's period is resolved, not '{line.strip()}'")
        setting = SETTING.match(line)
        if setting:
            name, value = setting.groups()
            numbers.pop(name, None)
            value = substitute(value, numbers, where)
            if NUMBER.fullmatch(value.removeprefix("-")):
                numbers[name] = (tcl_number(value, where), value)
                continue
            line = line[:setting.start(2)] + value
        else:
            line = substitute(line, numbers, where)
        clock = CLOCK.match(line)
        if clock:
            periods[clock.group(1)] = tcl_number(clock.group(2), where)
        result.append(line)
    return result


def period_text(periods, clock, where):
    """get_property gives a clock's period in ns with six decimals."""
    if clock not in periods:
        fail(f"{where}: the period of {clock} is read before its clock is created")
    return f"{periods[clock]:.6f}"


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

        # Budgets and bounds as numbers
        lines = resolve(lines, source)
        defined = {match.group(1) for line in lines if (match := SETTING.match(line))}
        for line in lines:
            if line.lstrip().startswith("#"):
                continue
            if re.search(r"\[\s*(expr|get_property)\s", line):
                fail(f"{source}: left unresolved: {line.strip()}")
            unknown = [name for name, _, _, braced in variables(line) if not braced and name not in defined]
            if unknown:
                fail(f"{source}: ${unknown[0]} is set nowhere in the flattened SDC: {line.strip()}")
        purpose = "for hand-off, standalone"
    else:
        purpose = "for write_timing_model" if args.undriven else "for the views check"
    header = f"# Written by flow/views/write_sdc.py from {source} {purpose}; do not edit.\n"
    Path(args.out).write_text(header + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
