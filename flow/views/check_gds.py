import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as kdb

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
FORBIDDEN = "TopMetal2"
# Metal is drawn on the net, pin and fill purposes. Markers such as nofill and labels on the
# same layer number are counted but not checked.
METAL_PURPOSES = ("NET", "PIN", "FILL")
SETTINGS = ("reserved_layer", "reserved_first", "reserved_period", "reserved_width", "reserved_keepout",
            "reserved_keepout_wide", "reserved_wide_width")
SHOWN = 10


class GdsError(Exception):
    pass


def read_reserved(path):
    values = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise GdsError(f"cannot read {path}: {error}")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(\S+)", line)
        if not match:
            raise GdsError(f"{path}:{number}: cannot parse '{line}'")
        values[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise GdsError(f"{path} sets no {' '.join(missing)}")
    figures = {}
    for name in SETTINGS[1:]:
        try:
            figures[name] = float(values[name])
        except ValueError:
            raise GdsError(f"{path}: {name} '{values[name]}' is not a number")
    return values["reserved_layer"], figures


def map_layers(name):
    """{purpose: {(layer, datatype)}} of a layer name in the kit's layer map."""
    try:
        text = LAYER_MAP.read_text()
    except OSError as error:
        raise GdsError(f"cannot read the layer map: {error}")
    found = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] == name:
            for purpose in fields[1].split(","):
                found.setdefault(purpose, set()).add((int(fields[2]), int(fields[3])))
    if not found:
        raise GdsError(f"{LAYER_MAP} has no layer {name}")
    return found


def check_gds(report, gds_path, rules_dir):
    try:
        return measure(report, Path(gds_path), Path(rules_dir))
    except (GdsError, OSError, RuntimeError) as error:
        report(f"gds: error: {error}")
        report("gds: FAIL (cannot check)")
        return False


def measure(report, gds_path, rules_dir):
    name, figures = read_reserved(rules_dir / "reserved.tcl")
    reserved_map = map_layers(name)
    missing = [purpose for purpose in METAL_PURPOSES if purpose not in reserved_map]
    if missing:
        raise GdsError(f"{LAYER_MAP} gives {name} no {' '.join(missing)} layer")
    metal_datatypes = set().union(*(reserved_map[purpose] for purpose in METAL_PURPOSES))
    reserved_numbers = {number for number, _ in metal_datatypes}
    forbidden_numbers = {number for number, _ in map_layers(FORBIDDEN).get("NET", ())}
    if len(reserved_numbers) != 1 or len(forbidden_numbers) != 1:
        raise GdsError(f"{LAYER_MAP}: {name} is on layers {sorted(reserved_numbers)} and {FORBIDDEN} on {sorted(forbidden_numbers)}, "
                       f"not on one each")
    reserved_number, forbidden_number = reserved_numbers.pop(), forbidden_numbers.pop()
    die_layers = map_layers("DIEAREA").get("ALL", set())
    if len(die_layers) != 1:
        raise GdsError(f"{LAYER_MAP} has {len(die_layers)} DIEAREA ALL layers")
    die_layer = die_layers.pop()

    # LAYOUT
    if not gds_path.is_file():
        raise GdsError(f"no file {gds_path}")
    layout = kdb.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        raise GdsError(f"cannot read {gds_path}: {error}")
    if len(layout.top_cells()) != 1:
        raise GdsError(f"{gds_path}: {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    dbu = layout.dbu
    die_index = layout.find_layer(*die_layer)
    if die_index is None or top.bbox_per_layer(die_index).empty():
        raise GdsError(f"{gds_path}: no die area on {die_layer[0]}/{die_layer[1]}")
    die = top.bbox_per_layer(die_index)

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in (reserved_number, forbidden_number):
            counts[(info.layer, info.datatype)] = sum(1 for _ in top.begin_shapes_rec(index).each())
    report(f"gds: {gds_path.name}, top cell {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
           f"{sum(1 for _ in layout.each_cell())} cells, dbu {dbu:g} um")
    for number, label in ((reserved_number, name), (forbidden_number, FORBIDDEN)):
        found = {key: value for key, value in sorted(counts.items()) if key[0] == number}
        text = ", ".join(f"{layer}/{datatype} {value}" for (layer, datatype), value in found.items()) or "none"
        report(f"gds: {label} shapes by layer/datatype: {text}")

    # RESERVED LINES
    to_dbu = {key: round(value / dbu) for key, value in figures.items()}
    first, period, half = to_dbu["reserved_first"], to_dbu["reserved_period"], to_dbu["reserved_width"] // 2
    keepout, keepout_wide, wide = to_dbu["reserved_keepout"], to_dbu["reserved_keepout_wide"], to_dbu["reserved_wide_width"]
    if period <= 0 or keepout <= 0 or keepout_wide < keepout:
        raise GdsError(f"unusable reserved settings: period {period}, keep-out {keepout} and {keepout_wide} (dbu)")
    base = die.bottom + first
    last = (die.top - half - base) // period
    if last < 0:
        raise GdsError("no reserved line fits the die")

    # METAL SHAPES
    # Each shape is judged alone, as in the compliance report: its narrower side decides the
    # keep-out, and its distance is to the nearest line below or above. A shape that is no
    # rectangle is judged by its bounding box, which is never more lenient.
    checked, non_boxes, violations, least = 0, 0, [], None
    for datatype_key in sorted(metal_datatypes):
        index = layout.find_layer(*datatype_key)
        if index is None:
            continue
        for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
            checked += 1
            if not polygon.is_box():
                non_boxes += 1
            box = polygon.bbox()
            keep = keepout_wide if min(box.width(), box.height()) > wide else keepout
            below = (box.bottom - base) // period
            distance = None
            for line in (below, below + 1):
                if 0 <= line <= last:
                    centre = base + line * period
                    gap = box.bottom - centre if centre < box.bottom else (centre - box.top if centre > box.top else 0)
                    if distance is None or gap < distance[0]:
                        distance = (gap, centre)
            if distance is None:
                continue
            margin = distance[0] - keep
            text = (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) ({box.right * dbu:.3f}, {box.top * dbu:.3f}) on "
                    f"{datatype_key[0]}/{datatype_key[1]}, {distance[0] * dbu:.3f} um from the line at "
                    f"y = {distance[1] * dbu:.3f} (keep-out {keep * dbu:.2f})")
            if least is None or margin < least[0]:
                least = (margin, text)
            if margin < 0:
                violations.append(text)
    if not checked:
        raise GdsError(f"{gds_path} has no {name} shape on {' '.join(f'{a}/{b}' for a, b in sorted(metal_datatypes))}: nothing was checked")

    report(f"gds: {last + 1} reserved {name} lines at {figures['reserved_first']:g} + {figures['reserved_period']:g} j um "
           f"above the die's lower edge, keep-out {keepout * dbu:.2f} um, {keepout_wide * dbu:.2f} um for shapes wider "
           f"than {wide * dbu:.2f} um")
    report(f"gds: {checked} {name} shapes checked on {', '.join(f'{a}/{b}' for a, b in sorted(metal_datatypes))} "
           f"({non_boxes} judged by their bounding box), {len(violations)} within the keep-out")
    if least is not None:
        report(f"gds: least margin {least[0] * dbu:.3f} um at {least[1]}")
    for text in violations[:SHOWN]:
        report(f"gds: violation: {name} shape at {text}")
    above = sum(value for (layer, _), value in counts.items() if layer == forbidden_number)
    failed = len(violations) + above
    report(f"gds: {'PASS' if not failed else 'FAIL'} ({len(violations)} {name} shapes on reserved tracks, {above} {FORBIDDEN} shapes)")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--rules", required=True)
    args = parser.parse_args()
    passed = check_gds(lambda text: print(text, flush=True), args.gds, args.rules)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
