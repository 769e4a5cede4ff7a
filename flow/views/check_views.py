import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import threading
from decimal import Decimal
from pathlib import Path

import klayout.db as kdb

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "rules"))
import kit  # noqa: E402
import check_gds  # noqa: E402
PHYSICAL = ("SIZE", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE")
PIN_ATTRIBUTES = ("DIRECTION", "USE", "SHAPE")


class CheckError(Exception):
    pass


# LEF
def statements(path):
    """(line number, words, whether it ended in ';') of each statement or block line of a LEF file."""
    found = []
    pending, start = [], 0
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if not pending:
            start = number
        pending += words
        keyword = pending[0].upper()
        if pending[-1] == ";":
            found.append((start, pending[:-1], True))
            pending = []
        elif keyword in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS") \
                or (keyword in ("VIA", "LAYER", "SITE", "VIARULE") and len(pending) <= 3):
            found.append((start, pending, False))
            pending = []
    if pending:
        raise CheckError(f"{path}:{start}: statement without ';'")
    return found


def microns(text, where):
    value = Decimal(text) * 1000
    if value != value.to_integral_value():
        raise CheckError(f"{where}: {text} is off the 1 nm grid")
    return int(value)


def read_tech(lines, path):
    """Layer names in order and the fixed vias, {name: [(layer, box)]}, of a LEF's statements. A
    generated via is None."""
    layers, vias = [], {}
    via, layer = None, None
    for number, words, terminated in lines:
        keyword = words[0].upper()
        if via is not None:
            if keyword == "END" and words[1:] == [via]:
                via = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and vias[via] is not None:
                vias[via].append((layer, kdb.Box(*[microns(word, f"{path}:{number}") for word in words[1:5]])))
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                vias[via] = None
            continue
        if keyword == "MACRO":
            break
        if keyword == "LAYER" and not terminated:
            layers.append(words[1])
        elif keyword == "VIA" and not terminated:
            via = words[1]
            vias[via] = []
    return layers, vias


def read_abstract(path, tech_vias):
    """Size, pins {name: [direction, use]}, shapes {layer: [(what, shape)]} and pin shapes
    {name: [(layer, shape)]} of the macro mfec."""
    size, pins, shapes, pin_shapes = None, {}, {}, {}
    macro, pin, block, layer = None, None, None, None
    lines = statements(path)
    vias = dict(tech_vias)
    vias.update(read_tech(lines, path)[1])

    def add(what, layer_name, shape):
        shapes.setdefault(layer_name, []).append((what, shape))
        if what == "pin":
            pin_shapes.setdefault(pin, []).append((layer_name, shape))

    for number, words, terminated in lines:
        where = f"{path}:{number}"
        keyword = words[0].upper()
        if macro is None:
            if keyword == "MACRO":
                macro = words[1]
            continue
        if block is not None:
            if keyword == "END":
                block = None
                continue
            what = "pin" if block == "PORT" else "obstruction"
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5:
                add(what, layer, kdb.Box(*[microns(word, where) for word in words[1:5]]))
            elif keyword == "POLYGON" and len(words) >= 7 and len(words) % 2 == 1:
                points = [kdb.Point(microns(x, where), microns(y, where)) for x, y in zip(words[1::2], words[2::2])]
                add(what, layer, kdb.Polygon(points))
            elif keyword == "VIA" and len(words) == 4:
                name = words[3]
                if vias.get(name) is None:
                    raise CheckError(f"{where}: via {name} is not defined by fixed shapes")
                shift = kdb.Vector(microns(words[1], where), microns(words[2], where))
                for via_layer, box in vias[name]:
                    add(f"{what} via", via_layer, box.moved(shift))
            else:
                raise CheckError(f"{where}: cannot read '{' '.join(words)}' in {block}")
            continue
        if keyword == "END" and words[1:] == [macro]:
            if macro == "mfec":
                break
            macro = None
        elif macro != "mfec":
            continue
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = ["", "SIGNAL"]
        elif keyword == "END" and words[1:] == [pin]:
            pin = None
        elif keyword in ("PORT", "OBS"):
            block = keyword
        elif pin is not None and keyword in PIN_ATTRIBUTES + ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if keyword == "DIRECTION":
                pins[pin][0] = words[1].upper()
            elif keyword == "USE":
                pins[pin][1] = words[1].upper()
        elif pin is None and keyword in PHYSICAL:
            if keyword == "SIZE":
                size = (microns(words[1], where), microns(words[3], where))
        else:
            raise CheckError(f"{where}: cannot read '{' '.join(words)}' in macro {macro}")
    if macro != "mfec":
        raise CheckError(f"{path}: no macro mfec")
    if size is None:
        raise CheckError(f"{path}: macro mfec has no SIZE")
    return size, pins, shapes, pin_shapes


def read_settings(path, names):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"{path} sets no {', '.join(missing)}")
    return values


# KEEP-OUT
def check_layers(report, lef, tech_lef, rules_dir):
    reserved = read_settings(rules_dir / "reserved.tcl", ("reserved_layer", "reserved_first", "reserved_period",
                                                         "reserved_width", "reserved_keepout", "reserved_keepout_wide",
                                                         "reserved_wide_width"))
    layers = read_settings(rules_dir / "layers.tcl", ("top_routing_layer",))
    layer_names, vias = read_tech(statements(tech_lef), tech_lef)
    top = layers["top_routing_layer"]
    if top not in layer_names:
        raise CheckError(f"{tech_lef} has no layer {top}")
    forbidden = layer_names[layer_names.index(top) + 1:]
    size, pins, shapes, pin_shapes = read_abstract(lef, vias)

    name = reserved["reserved_layer"]
    first = microns(reserved["reserved_first"], "reserved.tcl")
    period = microns(reserved["reserved_period"], "reserved.tcl")
    half = microns(reserved["reserved_width"], "reserved.tcl") // 2
    keepout = microns(reserved["reserved_keepout"], "reserved.tcl")
    keepout_wide = microns(reserved["reserved_keepout_wide"], "reserved.tcl")
    wide = microns(reserved["reserved_wide_width"], "reserved.tcl")
    lines = [first + index * period for index in range((size[1] - half - first) // period + 1)]
    if not lines:
        raise CheckError("no reserved line fits the macro")

    # The wider spacing applies from the run length at which the kit's spacing table raises it
    try:
        rows, lengths = kit.layer(tech_lef, name).spacing_table()
    except kit.KitError as error:
        raise CheckError(str(error))
    row = [spacings for threshold, spacings in rows if threshold <= wide / 1000][-1]
    raised = [length for length, spacing in zip(lengths, row) if spacing > max(rows[0][1])]
    if not raised:
        raise CheckError(f"{tech_lef.name}: the {name} spacing table gives shapes wider than {wide / 1000} um no wider spacing")
    run = microns(str(raised[0]), tech_lef.name)

    found = shapes.get(name, [])
    if not found:
        raise CheckError(f"{lef} has no {name} shape, though the block has {name} stripes: nothing was checked")
    region = kdb.Region()
    for _, shape in found:
        region.insert(shape)
    merged = region.merged()
    # The wide parts are those that survive shrinking by half the width threshold
    wide_parts = merged.sized(-(wide // 2)).sized(wide // 2)

    def distance(box):
        below = max(0, min(len(lines) - 1, (box.bottom - first) // period))
        gaps = []
        for line in lines[max(0, below - 1):below + 2]:
            gaps.append(0 if box.bottom <= line <= box.top else min(abs(box.bottom - line), abs(box.top - line)))
        return min(gaps)

    violations, least, short = [], None, []
    for polygon, wide_part in [(polygon, False) for polygon in merged.each()] + [(polygon, True) for polygon in wide_parts.each()]:
        box = polygon.bbox()
        keep = keepout_wide if wide_part and box.width() >= run else keepout
        margin = distance(box) - keep
        text = f"({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) ({box.right / 1000:.3f}, {box.top / 1000:.3f}), keep-out {keep / 1000:.2f} um"
        if wide_part and keep == keepout and distance(box) < keepout_wide:
            short.append(f"{text}, {box.width() / 1000:.3f} um long, {distance(box) / 1000:.3f} um from its line")
        if least is None or margin < least[0]:
            least = (margin, text)
        if margin < 0:
            violations.append(f"{name} shape at {text}, {-margin / 1000:.3f} um inside")
    counts = {what: sum(1 for kind, _ in found if kind == what) for what in sorted({kind for kind, _ in found})}
    report(f"lef: {lef.name}, macro mfec {size[0] / 1000:.2f} x {size[1] / 1000:.2f} um, {len(pins)} pins")
    report(f"lef: {name} shapes {', '.join(f'{what} {count}' for what, count in counts.items())}, merged into "
           f"{merged.count()} polygons, {wide_parts.count()} parts wider than {wide / 1000:.2f} um")
    report(f"lef: keep-out {keepout / 1000:.2f} um, {keepout_wide / 1000:.2f} um for wide parts that run {run / 1000:.2f} um "
           f"or more along the tracks ({tech_lef.name} spacing table)")
    for text in short:
        report(f"lef: wide part shorter than {run / 1000:.2f} um, so kept at {keepout / 1000:.2f} um: {text}")
    report(f"lef: {len(lines)} reserved {name} lines at {reserved['reserved_first']} + {reserved['reserved_period']} k um, "
           f"least margin {least[0] / 1000:.3f} um at {least[1]}")
    for text in violations[:10]:
        report(f"lef: violation: {text}")
    above = {layer: len(shapes.get(layer, [])) for layer in forbidden}
    report(f"lef: shapes above {top}: {', '.join(f'{layer} {count}' for layer, count in above.items())}")
    unknown = sorted(set(shapes) - set(layer_names))
    if unknown:
        raise CheckError(f"{lef} has shapes on layers that {tech_lef.name} lacks: {' '.join(unknown)}")
    unreachable = check_pins(report, size, pins, shapes, pin_shapes, tech_lef)
    failed = len(violations) + sum(above.values()) + unreachable
    report(f"lef: {'PASS' if not failed else 'FAIL'} ({len(violations)} keep-out violations, {sum(above.values())} shapes above {top}, "
           f"{unreachable} unreachable pins)")
    return pins, not failed


# PIN ACCESS
def check_pins(report, size, pins, shapes, pin_shapes, tech_lef):
    """Signal pins that do not touch the macro edge or have an obstruction of their layer within the
    layer's minimum spacing. Returns their number."""
    outline = kdb.Box(0, 0, *size)
    signal = [name for name, (_, use) in pins.items() if use not in ("POWER", "GROUND")]
    if not signal:
        raise CheckError("the macro has no signal pin: no pin access was checked")
    spacings, obstructions, counts, least = {}, {}, {}, {}
    problems = []
    for name in signal:
        if not pin_shapes.get(name):
            problems.append(f"pin {name} has no shape")
            continue
        for layer_name, shape in pin_shapes[name]:
            if layer_name not in spacings:
                try:
                    spacings[layer_name] = microns(str(kit.layer(tech_lef, layer_name).min_spacing()), tech_lef.name)
                except kit.KitError as error:
                    raise CheckError(str(error))
                obstructions[layer_name] = kdb.Region([polygon for what, polygon in shapes.get(layer_name, [])
                                                       if what.startswith("obstruction")]).merged()
            counts[layer_name] = counts.get(layer_name, 0) + 1
            spacing = spacings[layer_name]
            box = shape if isinstance(shape, kdb.Box) else shape.bbox()
            text = f"pin {name} on {layer_name} at ({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) ({box.right / 1000:.3f}, {box.top / 1000:.3f})"
            if not box.inside(outline) or not (box.left == 0 or box.bottom == 0 or box.right == size[0] or box.top == size[1]):
                problems.append(f"{text} does not reach the macro edge")
            region = kdb.Region(shape)
            near = obstructions[layer_name] & region.sized(spacing)
            if not near.is_empty():
                problems.append(f"{text} has an obstruction within {spacing / 1000:.2f} um, at {near.bbox().to_dtype(0.001)}")
            # Nearest obstruction, looked for up to three spacings away
            pairs = region.separation_check(obstructions[layer_name], 3 * spacing)
            gap = min((pair.distance() for pair in pairs.each()), default=None)
            if gap is not None and (layer_name not in least or gap < least[layer_name][0]):
                least[layer_name] = (gap, name)
    for layer_name, count in counts.items():
        nearest = (f"nearest obstruction {least[layer_name][0] / 1000:.3f} um from pin {least[layer_name][1]}"
                   if layer_name in least else f"no obstruction within {3 * spacings[layer_name] / 1000:.2f} um")
        report(f"lef: {count} signal pin shapes on {layer_name}, minimum spacing {spacings[layer_name] / 1000:.2f} um "
               f"({tech_lef.name}), {nearest}")
    for text in problems[:10]:
        report(f"lef: unreachable: {text}")
    return len(problems)


# TOP
def write_top(pins, check_dir):
    """A top that connects every signal pin of mfec to a port of its own."""
    ports = {}
    for name, (direction, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if direction not in ("INPUT", "OUTPUT"):
            raise CheckError(f"pin {name} has direction '{direction}'")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = ports.setdefault(base, [direction, set()])
        if entry[0] != direction:
            raise CheckError(f"bus {base} mixes directions")
        if index is not None:
            entry[1].add(index)
    declarations, connections = [], []
    for base, (direction, indices) in ports.items():
        width = ""
        if indices:
            if indices != set(range(max(indices) + 1)):
                raise CheckError(f"bus {base} has gaps: {sorted(indices)}")
            width = f"[{max(indices)}:0] "
        declarations.append(f"  {direction.lower()} {width}{base};")
        connections.append(f"    .{base}({base})")
    text = ["module mfec_top (" + ", ".join(ports) + ");", *declarations, "",
            "  mfec u_mfec (", ",\n".join(connections), "  );", "endmodule", ""]
    (check_dir / "mfec_top.v").write_text("\n".join(text))
    return ports


def write_top_sdc(ports, check_dir, mode, sdc):
    """The top's constraints for one mode: the block's clocks at its ports, propagated, the load on
    its outputs, and the chip's derates with the block's model left out of them, since the model
    holds the block's own."""
    model_sdc = sdc.read_text()
    load = re.search(r"^\s*set_load\s+(\S+)\s+\[all_outputs\]", model_sdc, re.M)
    if not load:
        raise CheckError(f"{sdc} sets no load on all outputs")
    clocks = re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)\s+\[get_ports\s+(\S+)\]", model_sdc, re.M)
    derates = re.findall(r"^\s*set_timing_derate\s.*$", model_sdc, re.M)
    if not clocks or not derates:
        raise CheckError(f"{sdc}: no clock on a port or no derate")
    lines = []
    for name, period, port in clocks:
        if port not in ports:
            raise CheckError(f"clock port {port} is no pin of mfec")
        lines.append(f"create_clock -name {name} -period {period} [get_ports {port}]")
    lines.append("set_propagated_clock [all_clocks]")
    lines += re.findall(r"^\s*set_case_analysis\s.*$", model_sdc, re.M)
    lines.append(f"set_load {load.group(1)} [all_outputs]")
    lines += [line.strip() for line in derates]
    lines += ["set_timing_derate -early 1.0 -cell_delay [get_cells u_mfec]",
              "set_timing_derate -late 1.0 -cell_delay [get_cells u_mfec]"]
    (check_dir / f"mfec_top_{mode}.sdc").write_text("\n".join(lines) + "\n")


# TIMING
def run(log, command, env):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env).returncode
    text = Path(log).read_text(errors="replace")
    if status != 0:
        script = next((Path(part).name for part in command if part.endswith((".py", ".tcl"))), command[0])
        tail = "\n".join(text.splitlines()[-8:])
        raise CheckError(f"{script} failed (exit {status}), see {log}:\n{tail}")
    return text


def read_table(path):
    """{(kind, port, clock, port transition): ns} of a port figure table."""
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 5 or fields[3] not in ("rise", "fall"):
            raise CheckError(f"{path}: cannot read '{line}'")
        table[tuple(fields[:4])] = float(fields[4])
    if not table:
        raise CheckError(f"{path}: no port figures")
    return table


# Each figure's side: a model may be pessimistic by up to the tolerance, never optimistic beyond
# the 0.01 ps grid of its tables
KINDS = {"setup": 1, "hold": 1, "clock_to_output": 1, "clock_to_output_early": -1}
GRID = 0.00001


def compare(report, label, flat, macro, tolerance):
    missing = sorted(set(flat) - set(macro))
    extra = sorted(set(macro) - set(flat))
    worst, optimistic = {}, []
    for key in sorted(set(flat) & set(macro)):
        difference = macro[key] - flat[key]
        kind = key[0]
        if kind not in KINDS:
            raise CheckError(f"unknown figure {kind}")
        if KINDS[kind] * difference < -GRID:
            optimistic.append((kind, key, difference))
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
    largest = max((abs(value[0]) for value in worst.values()), default=0.0)
    for kind in KINDS:
        if kind in worst:
            difference, key = worst[kind]
            report(f"timing {label}: {kind:21s} largest difference {difference * 1000:+7.2f} ps at {key[1]} ({key[2]}, {key[3]}): "
                   f"model {macro[key]:.5f} ns, flat {flat[key]:.5f} ns")
    for kind, key, difference in optimistic[:5]:
        report(f"timing {label}: optimistic {kind} at {key[1]} ({key[2]}, {key[3]}): the model's is {abs(difference) * 1000:.2f} ps "
               f"{'later' if KINDS[kind] < 0 else 'smaller'} than the flat block's, model {macro[key]:.5f} ns, flat {flat[key]:.5f} ns")
    for key in missing[:5]:
        report(f"timing {label}: flat has {' '.join(key)} {flat[key]:.4f} ns, the model has no such arc")
    for key in extra[:5]:
        report(f"timing {label}: the model has {' '.join(key)} {macro[key]:.4f} ns, the flat block has no such path")
    kinds = sorted({key[0] for key in flat})
    passed = not missing and not extra and not optimistic and largest <= tolerance and set(kinds) == set(KINDS)
    report(f"timing {label}: {'PASS' if passed else 'FAIL'} ({len(set(flat) & set(macro))} figures compared, "
           f"{len(missing)} missing, {len(extra)} extra, {len(optimistic)} optimistic, largest difference "
           f"{largest * 1000:.2f} ps, tolerance {tolerance * 1000:.0f} ps)")
    return bool(passed)


def read_slacks(path):
    table = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{path}: cannot read '{line}'")
        table[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[1:])
    if not table:
        raise CheckError(f"{path}: no port slacks")
    return table


def compare_slacks(report, label, signoff, delivered, tolerance, same_constraints):
    """Port slacks with the sign-off's SDC against those with the delivered one."""
    problems, worst = [], {}
    for port in sorted(set(signoff) | set(delivered)):
        if port not in signoff or port not in delivered:
            problems.append(f"{port} is timed in only one form")
            continue
        for index, kind in enumerate(("setup", "hold")):
            ours, theirs = signoff[port][index], delivered[port][index]
            if (ours is None) != (theirs is None):
                problems.append(f"{port} {kind} is constrained in only one form ({ours}, {theirs})")
                continue
            if ours is None:
                continue
            difference = theirs - ours
            if abs(difference) > tolerance:
                problems.append(f"{port} {kind} slack {theirs:.4f} ns delivered, {ours:.4f} ns sign-off")
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
    for kind in ("setup", "hold"):
        if kind in worst:
            report(f"sdc {label}: {kind} slack largest difference {worst[kind][0] * 1000:+6.1f} ps at {worst[kind][1]}")
    for text in problems[:5]:
        report(f"sdc {label}: {text}")
    passed = not problems and len(worst) == 2 and same_constraints
    report(f"sdc {label}: {'PASS' if passed else 'FAIL'} ({len(signoff)} ports, {len(problems)} differences beyond "
           f"{tolerance * 1000:.0f} ps, constraints as read {'equal' if same_constraints else 'differ'})")
    return passed


def read_constraints(path):
    """The commands of a write_sdc file, with continued lines joined and every reference pin
    named alike, since the sign-off picks one at each corner and the delivered SDC one for all."""
    commands, pending = [], ""
    for line in Path(path).read_text().splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            continue
        pending += line.strip()
        if pending.endswith("\\"):
            pending = pending[:-1] + " "
            continue
        commands.append(re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]", "-reference_pin REGISTER", " ".join(pending.split())))
        pending = ""
    if pending or not commands:
        raise CheckError(f"{path}: no constraints, or a continued line without end")
    return collections.Counter(commands)


def compare_constraints(report, label, signoff, delivered):
    """The constraints as the timer holds them after reading each form."""
    ours, theirs = signoff - delivered, delivered - signoff
    counts = collections.Counter()
    for command, count in signoff.items():
        counts[command.split()[0]] += count
    for form, commands in (("sign-off's", ours), ("delivered", theirs)):
        for command in sorted(commands)[:5]:
            report(f"sdc {label}: only in the {form} form: {command if len(command) <= 160 else command[:160] + ' ...'}")
    passed = not ours and not theirs
    report(f"sdc {label}: constraints as read {'equal' if passed else 'DIFFER'} ({sum(signoff.values())} commands: "
           f"{', '.join(f'{count} {name}' for name, count in sorted(counts.items()))}; "
           f"{sum(ours.values())} only in the sign-off's form, {sum(theirs.values())} only in the delivered)")
    return passed


PARTS = ("lef", "gds", "sdc", "models")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--free", action="append", default=[], help="MODE:PORT,PORT as the mode's model leaves free")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--parts", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    views = Path(args.views)
    check_dir = views / "check"
    check_dir.mkdir(parents=True, exist_ok=True)
    lines = []
    lock = threading.Lock()

    def report(text):
        with lock:
            lines.append(text)
            print(text, flush=True)

    tolerance = args.tolerance_ps / 1000
    free = {}
    for entry in args.free:
        mode, _, ports = entry.partition(":")
        free[mode] = [port for port in ports.split(",") if port]
    # Sessions run side by side with one thread each, so that the check keeps to its thread count
    openroad = ["openroad", "-no_init", "-threads", "1", "-exit"]
    spef = views / "mfec.spef"
    passed = True
    try:
        # FILES
        for path in sorted(views.glob("mfec*")):
            if path.is_file():
                report(f"file: {path.name} {path.stat().st_size / 1e6:.2f} MB")

        # ABSTRACT AND LAYOUT
        pins = None
        if "lef" in args.parts or "models" in args.parts:
            pins, lef_passed = check_layers(report, views / "mfec.lef", Path(args.tech_lef), Path(args.rules))
            passed &= lef_passed or "lef" not in args.parts
        if "gds" in args.parts:
            passed &= check_gds.check_gds(report, views / "mfec.gds", Path(args.rules))

        jobs = []
        # DELIVERED CONSTRAINTS
        # Each port's slack with the block's own SDC, as the sign-off reads it, and with the
        # delivered SDC in a bare timer with the delivered netlist and SPEF. The constraints that
        # each session holds must be the same, reference registers aside, so that the bounds
        # inside the block count as well as the budgets at its ports.
        def sdc_job(mode, corner):
            env = dict(os.environ, VIEWS_DIR=str(views), VIEWS_DB=args.db, VIEWS_SPEF=str(spef), VIEWS_CORNER=corner)
            tables, constraints = {}, {}
            for form, command, sdc in (("signoff", openroad, HERE.parents[1] / "constraints" / f"mfec_{mode}.sdc"),
                                       ("delivered", ["sta", "-no_init", "-exit"], views / f"mfec_{mode}.sdc")):
                table = check_dir / f"slacks_{form}_{mode}_{corner}.txt"
                written = check_dir / f"constraints_{form}_{mode}_{corner}.sdc"
                text = run(check_dir / f"slacks_{form}_{mode}_{corner}.log", command + [str(HERE / "port_slacks.tcl")],
                           dict(env, VIEWS_FORM=form, VIEWS_SDC=str(sdc), VIEWS_TABLE=str(table),
                                VIEWS_CONSTRAINTS=str(written), VIEWS_NETLIST=str(views / "mfec_physical.v")))
                tables[form] = read_slacks(table)
                constraints[form] = read_constraints(written)
            label = f"{mode} {corner}"
            same = compare_constraints(report, label, constraints["signoff"], constraints["delivered"])
            return compare_slacks(report, label, tables["signoff"], tables["delivered"], tolerance, same)

        # TIMING MODELS
        # The flat block is timed from a fresh copy of the mode's model SDC with its pins undriven,
        # since the chip times its own drivers into them
        def model_job(mode, corner):
            flat_sdc = check_dir / f"mfec_{mode}_flat.sdc"
            env = dict(os.environ, VIEWS_DIR=str(views), VIEWS_DB=args.db, VIEWS_SPEF=str(spef), VIEWS_CORNER=corner,
                       VIEWS_MODE=mode, VIEWS_FLAT_SDC=str(flat_sdc), VIEWS_CHECK_DIR=str(check_dir),
                       VIEWS_LEF=str(views / "mfec.lef"),
                       VIEWS_LIBERTY_EARLY=str(views / f"mfec_{mode}_{corner}_early.lib"),
                       VIEWS_LIBERTY_LATE=str(views / f"mfec_{mode}_{corner}_late.lib"))
            label = f"{mode} {corner}"
            macro_table, flat_table = check_dir / f"macro_{mode}_{corner}.table", check_dir / f"flat_{mode}_{corner}.table"
            text = run(check_dir / f"macro_{mode}_{corner}.log", openroad + [str(HERE / "macro_ports.tcl")],
                       dict(env, VIEWS_TABLE=str(macro_table)))
            for line in text.splitlines():
                if line.startswith("macro "):
                    report(line)
            text = run(check_dir / f"flat_{mode}_{corner}.log", openroad + [str(HERE / "flat_ports.tcl")],
                       dict(env, VIEWS_TABLE=str(flat_table)))
            for line in text.splitlines():
                if line.startswith("flat "):
                    report(line)
            macro = read_table(macro_table)
            for kind in KINDS:
                values = [(value, key) for key, value in macro.items() if key[0] == kind]
                if values:
                    value, key = min(values) if KINDS[kind] < 0 else max(values)
                    report(f"macro {label}: {'earliest' if KINDS[kind] < 0 else 'largest'} {kind:21s} {value:8.4f} ns at {key[1]} ({key[2]}, {key[3]})")
            return compare(report, label, read_table(flat_table), macro, tolerance)

        if "sdc" in args.parts:
            jobs += [(sdc_job, mode, corner) for mode in args.modes for corner in args.corners]
        if "models" in args.parts:
            ports = write_top(pins, check_dir)
            for mode in args.modes:
                flat_sdc = check_dir / f"mfec_{mode}_flat.sdc"
                command = [sys.executable, str(HERE / "write_sdc.py"), "--sdc", str(HERE.parents[1] / "constraints" / f"mfec_{mode}.sdc"),
                           "--out", str(flat_sdc), "--undriven"]
                if free.get(mode):
                    command += ["--free"] + free[mode]
                run(check_dir / f"write_sdc_{mode}.log", command, os.environ)
                write_top_sdc(ports, check_dir, mode, flat_sdc)
            jobs += [(model_job, mode, corner) for mode in args.modes for corner in args.corners]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
            futures = [pool.submit(job, mode, corner) for job, mode, corner in jobs]
            for future in futures:
                try:
                    passed &= future.result()
                except CheckError as error:
                    report(f"FAIL: {error}")
                    passed = False
    except (CheckError, check_gds.GdsError, OSError, ValueError, KeyError) as error:
        report(f"FAIL: {error}")
        passed = False
    partial = sorted(set(PARTS) - set(args.parts))
    if partial:
        report(f"views check: {'PASS' if passed else 'FAIL'} of {', '.join(args.parts)} only, {', '.join(partial)} not run")
        passed = False
    else:
        report(f"views check: {'PASS' if passed else 'FAIL'}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
