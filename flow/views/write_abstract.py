import argparse
import os
import re
import sys
import time
from decimal import Decimal, InvalidOperation
from pathlib import Path

import klayout.db as kdb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "rules"))
import kit  # noqa: E402

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
NUMBER = r"-?\d+(?:\.\d+)?"


class AbstractError(Exception):
    pass


# FULL ABSTRACT
def nanometres(text, where):
    try:
        value = Decimal(text) * 1000
    except InvalidOperation:
        raise AbstractError(f"{where}: '{text}' is no number")
    if value != value.to_integral_value():
        raise AbstractError(f"{where}: {text} is off the 1 nm grid")
    return int(value)


def read_full(path, kept):
    """Header lines, macro name, macro lines, size, pins, obstructions and obstruction counts of a
    LEF with one macro. A pin is (name, attribute lines, use, [(layer, polygon)]); obstructions are
    {layer: Region} for the kept layers."""
    header, macro_lines, pins, obstructions, counts = [], [], [], {}, {}
    macro, size, pin, block, layer = None, None, None, None, None
    ended = False
    with open(path, errors="replace") as lines:
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is not None:
                if keyword == "END" and len(words) == 1:
                    block = None
                elif keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON") and words[-1] == ";" and layer is not None:
                    values = [nanometres(word, where) for word in words[1:-1]]
                    if keyword == "RECT" and len(values) == 4:
                        shape = kdb.Polygon(kdb.Box(*values))
                    elif keyword == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                        shape = kdb.Polygon([kdb.Point(x, y) for x, y in zip(values[0::2], values[1::2])])
                    else:
                        raise AbstractError(f"{where}: cannot read '{line.strip()}'")
                    if block == "OBS":
                        counts[layer] = counts.get(layer, 0) + 1
                        if layer in kept:
                            obstructions.setdefault(layer, kdb.Region()).insert(shape)
                    else:
                        pin[3].append((layer, shape))
                else:
                    raise AbstractError(f"{where}: cannot read '{line.strip()}' in {block}")
                continue
            if macro is None:
                if keyword == "MACRO" and len(words) == 2:
                    macro = words[1]
                else:
                    header.append(line.rstrip("\n"))
                continue
            if ended:
                if keyword == "END" and words[1:] == ["LIBRARY"]:
                    break
                raise AbstractError(f"{where}: '{line.strip()}' after macro {macro}")
            if pin is not None:
                if keyword == "END" and words[1:] == [pin[0]]:
                    pins.append(pin)
                    pin = None
                elif keyword == "PORT" and len(words) == 1:
                    block, layer = "PORT", None
                elif keyword == "USE" and len(words) == 3:
                    pin[2] = words[1].upper()
                    pin[1].append(line.rstrip("\n"))
                else:
                    pin[1].append(line.rstrip("\n"))
            elif keyword == "PIN" and len(words) == 2:
                pin = [words[1], [], "SIGNAL", []]
            elif keyword == "OBS" and len(words) == 1:
                block, layer = "OBS", None
            elif keyword == "END" and words[1:] == [macro]:
                ended = True
            elif keyword == "MACRO":
                raise AbstractError(f"{where}: a second macro {words[1:]}, where one was expected")
            else:
                if keyword == "SIZE":
                    match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line.strip(), re.I)
                    if not match:
                        raise AbstractError(f"{where}: cannot read '{line.strip()}'")
                    size = (nanometres(match.group(1), where), nanometres(match.group(2), where))
                elif keyword == "ORIGIN" and [nanometres(word, where) for word in words[1:3]] != [0, 0]:
                    raise AbstractError(f"{where}: the macro's origin is not 0 0")
                macro_lines.append(line.rstrip("\n"))
    if macro is None or not ended:
        raise AbstractError(f"{path}: no complete macro")
    if size is None:
        raise AbstractError(f"{path}: macro {macro} has no SIZE")
    return header, macro, macro_lines, size, pins, obstructions, counts


# KIT
def read_setting(path, name):
    for line in Path(path).read_text().splitlines():
        match = re.fullmatch(rf"\s*set\s+{name}\s+(\S+)\s*", line)
        if match:
            return match.group(1)
    raise AbstractError(f"{path} sets no {name}")


def map_layer(name, purpose):
    found = set()
    for line in LAYER_MAP.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] == name and purpose in fields[1].split(","):
            found.add((int(fields[2]), int(fields[3])))
    if len(found) != 1:
        raise AbstractError(f"{LAYER_MAP}: {len(found)} {purpose} entries for {name}")
    return found.pop()


def wall_spacing(layer, length):
    """Spacing to a wall of the cover, a shape wider than every row of the layer's spacing table,
    along which a wire can run for the given length."""
    rows, lengths = layer.spacing_table()
    row = rows[-1][1]
    return round(1000 * [spacing for run, spacing in zip(lengths, row) if run * 1000 <= length][-1])


def largest_spacing(layer):
    values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", layer.body, re.M)]
    if not values:
        raise AbstractError(f"cut layer {layer.name}: no SPACING")
    return round(1000 * max(values))


# OUTPUT
def micron(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def shape_lines(polygon, indent):
    if polygon.is_box():
        box = polygon.bbox()
        return [f"{indent}RECT {micron(box.left)} {micron(box.bottom)} {micron(box.right)} {micron(box.top)} ;"]
    points = " ".join(f"{micron(point.x)} {micron(point.y)}" for point in polygon.each_point_hull())
    return [f"{indent}POLYGON {points} ;"]


def rectangles(region):
    """The fewer rectangles of a horizontal or vertical decomposition of a Manhattan region."""
    pieces = min((region.decompose_trapezoids_to_region(mode) for mode in (1, 2)), key=lambda found: found.count())
    if not all(polygon.is_box() for polygon in pieces.each()):
        raise AbstractError("the cover is not Manhattan")
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--full", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    try:
        # LAYERS
        rules = Path(args.rules)
        reserved_name = read_setting(rules / "reserved.tcl", "reserved_layer")
        top_name = read_setting(rules / "layers.tcl", "top_routing_layer")
        layers = [layer for layer in kit.tech_layers(args.tech_lef) if layer.type in ("ROUTING", "CUT")]
        names = [layer.name for layer in layers]
        for name in (reserved_name, top_name):
            if name not in names or layers[names.index(name)].type != "ROUTING":
                raise AbstractError(f"{args.tech_lef} has no routing layer {name}")
        routing = [layer for layer in layers if layer.type == "ROUTING"]
        routing_names = [layer.name for layer in routing]
        covered = routing_names[:routing_names.index(reserved_name)]
        drawn = routing_names[routing_names.index(reserved_name):routing_names.index(top_name) + 1]

        header, macro, macro_lines, size, pins, obstructions, read = read_full(args.full, set(drawn))
        outline = kdb.Box(0, 0, *size)
        pin_layers = {layer_name for _, _, _, shapes in pins for layer_name, _ in shapes}
        stray = sorted((set(read) | pin_layers) - set(covered) - set(drawn))
        if stray:
            raise AbstractError(f"{args.full} has shapes on {' '.join(stray)}, outside {covered[0]} to {top_name}")

        # PIN OPENINGS
        # Each pin keeps an opening on its layer from the macro edge to past its inner end. The
        # cover counts as a wide shape, so each wall of an opening keeps the spacing that the
        # kit's table gives for the length that a wire can run along it.
        holes = {name: kdb.Region() for name in covered}
        gaps = {}
        signal_pins = 0
        for name, _, use, shapes in pins:
            supply = use in ("POWER", "GROUND")
            signal_pins += not supply
            for layer_name, polygon in shapes:
                if layer_name not in covered:
                    continue
                if supply:
                    raise AbstractError(f"supply pin {name} has a shape on {layer_name}, under the cover")
                box = polygon.bbox()
                edges = [edge for edge, touches in (("west", box.left <= 0), ("east", box.right >= size[0]),
                                                    ("south", box.bottom <= 0), ("north", box.top >= size[1])) if touches]
                if len(edges) != 1:
                    raise AbstractError(f"pin {name} on {layer_name} at {box} touches {len(edges)} macro edges, "
                                        f"so it cannot be opened toward one")
                across = box.width() if edges[0] in ("south", "north") else box.height()
                depth = box.height() if edges[0] in ("south", "north") else box.width()
                # The side walls run for the pin's depth and the end gap, the end wall for the
                # opening's width. The table only grows with length, so this settles in two rounds.
                layer = routing[routing_names.index(layer_name)]
                side = end = wall_spacing(layer, 0)
                for _ in range(3):
                    side, end = wall_spacing(layer, depth + end), wall_spacing(layer, across + 2 * side)
                gaps[layer_name] = (side, end)
                if edges[0] in ("south", "north"):
                    hole = kdb.Box(box.left - side, box.bottom - end, box.right + side, box.top + end)
                else:
                    hole = kdb.Box(box.left - end, box.bottom - side, box.right + end, box.top + side)
                holes[layer_name].insert(hole & outline)
        if not signal_pins:
            raise AbstractError(f"{args.full}: macro {macro} has no signal pin")
        covers = {name: rectangles(kdb.Region(outline) - holes[name].merged()) for name in covered}

        # CUTS
        # A cut of the chip's own needs metal above and below it, so it can land in the block
        # only where neither neighbour is covered. Within the largest cut spacing of such a place
        # the block's cuts are copied from the layout, since the full abstract has none.
        layout = kdb.Layout()
        layout.read(args.gds)
        if len(layout.top_cells()) != 1 or layout.dbu != 0.001:
            raise AbstractError(f"{args.gds}: {len(layout.top_cells())} top cells, dbu {layout.dbu}")
        top = layout.top_cell()
        die_index = layout.find_layer(*map_layer("DIEAREA", "ALL"))
        if die_index is None or top.bbox_per_layer(die_index) != outline:
            raise AbstractError(f"{args.gds}: the die area is not the macro outline {outline}")
        open_areas = {name: (holes[name].merged() if name in covered else kdb.Region(outline)) for name in covered + drawn}
        cuts = {}
        for index, layer in enumerate(layers):
            if layer.type != "CUT" or index == 0 or index + 1 == len(layers):
                continue
            below, above_layer = layers[index - 1].name, layers[index + 1].name
            if below not in open_areas or above_layer not in open_areas:
                continue
            reach = (open_areas[below] & open_areas[above_layer]).sized(largest_spacing(layer))
            if reach.is_empty():
                cuts[layer.name] = kdb.Region()
                continue
            gds_index = layout.find_layer(*map_layer(layer.name, "VIA"))
            found = kdb.Region(top.begin_shapes_rec(gds_index)) if gds_index is not None else kdb.Region()
            cuts[layer.name] = found.interacting(reach)
            if not found.is_empty() and not found.bbox().inside(outline):
                raise AbstractError(f"{args.gds}: {layer.name} shapes outside the macro outline {outline}")

        # WRITE
        out = list(header) + ["", f"MACRO {macro}"] + macro_lines
        for name, attributes, use, shapes in pins:
            out += [f"  PIN {name}"] + attributes + ["    PORT"]
            for layer_name in sorted({layer_name for layer_name, _ in shapes}, key=names.index):
                out.append(f"      LAYER {layer_name} ;")
                merged = kdb.Region([polygon for shape_layer, polygon in shapes if shape_layer == layer_name]).merged()
                for polygon in merged.each():
                    out += shape_lines(polygon, "        ")
            out += ["    END", f"  END {name}"]
        out.append("  OBS")
        counts = {}
        for name in names:
            if name in covers:
                region = covers[name]
            elif name in drawn:
                region = obstructions.get(name, kdb.Region()).merged()
            else:
                region = cuts.get(name, kdb.Region())
            if region.is_empty():
                continue
            counts[name] = region.count()
            out.append(f"    LAYER {name} ;")
            for polygon in region.each():
                out += shape_lines(polygon, "      ")
        out += ["  END", f"END {macro}", "", "END LIBRARY", ""]
        Path(args.out).write_text("\n".join(out))
    except (AbstractError, kit.KitError, OSError, RuntimeError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

    print(f"views: {Path(args.out).name} from {Path(args.full).name} ({os.path.getsize(args.full) / 1e6:.1f} MB) in "
          f"{time.time() - start:.0f} s: {os.path.getsize(args.out) / 1e6:.2f} MB, {len(pins)} pins, {signal_pins} of them signal pins")
    print(f"views: obstructions read {', '.join(f'{name} {count}' for name, count in read.items())}")
    print(f"views: obstructions written {', '.join(f'{name} {count}' for name, count in counts.items())}")
    print(f"views: {' '.join(covered)} covered, with openings at the pins on "
          + ", ".join(f"{name} ({holes[name].count()}, walls {side / 1000:.2f} um beside and {end / 1000:.2f} um past the pin)"
                      for name, (side, end) in gaps.items()))
    print(f"views: {' '.join(drawn)} merged as drawn; cuts copied from {Path(args.gds).name}: "
          + ", ".join(f"{name} {region.count()}" for name, region in cuts.items()))


if __name__ == "__main__":
    main()
