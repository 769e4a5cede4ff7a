import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "views"))
from check_gds import FORBIDDEN, map_layers, read_reserved  # noqa: E402
from check_views import read_abstract, read_settings  # noqa: E402

LENGTH = 2.0
CLEARANCE = 2.0
PIN_STEP = 480

parser = argparse.ArgumentParser()
parser.add_argument("--fault", choices=("lef_track", "lef_pin", "lef_pin_moved", "gds_metal5", "gds_topmetal2"), required=True)
parser.add_argument("--input", required=True, help="the compact abstract or the hand-off layout")
parser.add_argument("--rules", required=True)
parser.add_argument("--datatype", type=int, default=0, help="TopMetal2 datatype of the gds_topmetal2 shape")
parser.add_argument("--out", required=True)
parser.add_argument("--expect", required=True)
args = parser.parse_args()

rules = Path(args.rules)
layer_name, figures = read_reserved(rules / "reserved.tcl")
top_layer = read_settings(rules / "layers.tcl", ("top_routing_layer",))["top_routing_layer"]
first, period, width, keepout = (round(figures[name] * 1000) for name in
                                 ("reserved_first", "reserved_period", "reserved_width", "reserved_keepout"))


def um(value):
    return f"{value / 1000:.3f}"


def middle_line(bottom, top):
    lines = (top - width // 2 - bottom - first) // period + 1
    return bottom + first + lines // 2 * period


def free_stretch(metal, left, right, centre):
    """A minimum-width wire on the line at centre, in the first stretch from the middle with no
    metal within the clearance."""
    length, clearance = round(LENGTH * 1000), round(CLEARANCE * 1000)
    x = (left + right) // 2
    while x + length < right:
        wire = db.Box(x, centre - width // 2, x + length, centre + width // 2)
        if metal.interacting(db.Region(wire.enlarged(clearance, clearance))).is_empty():
            return wire
        x += clearance
    sys.exit(f"plant views: no free stretch along the {layer_name} line at y = {um(centre)} um")


def insert_obstruction(text, layer, box):
    lines = text.splitlines()
    found = [index for index, line in enumerate(lines) if line.split() == ["OBS"]]
    if len(found) != 1:
        sys.exit(f"plant views: {len(found)} OBS statements in {args.input}")
    lines[found[0] + 1:found[0] + 1] = [f"    LAYER {layer} ;",
                                        f"      RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"]
    return "\n".join(lines) + "\n"


# ABSTRACT FAULTS
if args.fault in ("lef_track", "lef_pin", "lef_pin_moved"):
    size, pins, shapes, pin_shapes = read_abstract(args.input, {})
    text = Path(args.input).read_text()
    if args.fault == "lef_track":
        # A wire-sized obstruction across the middle reserved line
        metal = db.Region([shape for _, shape in shapes.get(layer_name, [])])
        wire = free_stretch(metal, 0, size[0], middle_line(0, size[1]))
        Path(args.out).write_text(insert_obstruction(text, layer_name, wire))
        expect = [f"lef: violation: {layer_name} shape at ({um(wire.left)}, {um(wire.bottom)}) ({um(wire.right)}, {um(wire.top)}), "
                  f"keep-out {keepout / 1000:.2f} um, {um(keepout)} um inside",
                  f"lef: FAIL (1 keep-out violations, 0 shapes above {top_layer}, 0 unreachable pins)"]
        planted = f"{layer_name} obstruction {wire} (nm) across the line at y = {um(wire.center().y)} um"
    elif args.fault == "lef_pin":
        # An obstruction on the first signal pin, of the pin's own size
        name = next(name for name, (_, use) in pins.items() if use not in ("POWER", "GROUND"))
        pin_layer, shape = pin_shapes[name][0]
        box = shape if isinstance(shape, db.Box) else shape.bbox()
        Path(args.out).write_text(insert_obstruction(text, pin_layer, box))
        expect = [f"lef: unreachable: pin {name} on {pin_layer} at ({um(box.left)}, {um(box.bottom)}) ({um(box.right)}, {um(box.top)}) "
                  f"has an obstruction within",
                  f"lef: FAIL (0 keep-out violations, 0 shapes above {top_layer}, 1 unreachable pins)"]
        planted = f"{pin_layer} obstruction over pin {name} at {box} (nm)"
    elif args.fault == "lef_pin_moved":
        # The first signal pin's shape moves one track along its edge
        name = next(name for name, (_, use) in pins.items() if use not in ("POWER", "GROUND"))
        pin_layer, shape = pin_shapes[name][0]
        if not isinstance(shape, db.Box):
            sys.exit(f"plant views: pin {name} is no rectangle in {args.input}")
        on_edge = shape.bottom == 0 or shape.top == size[1]
        moved = shape.moved(PIN_STEP, 0) if on_edge else shape.moved(0, PIN_STEP)
        lines = text.splitlines()
        first = lines.index(f"  PIN {name}")
        index = next(index for index in range(first, len(lines)) if lines[index].split()[:1] == ["RECT"])
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = f"{indent}RECT {um(moved.left)} {um(moved.bottom)} {um(moved.right)} {um(moved.top)} ;"
        Path(args.out).write_text("\n".join(lines) + "\n")
        expect = [f"abstract check: pin {name} differs from the reference", "abstract check: FAIL, 1 difference from "]
        planted = f"pin {name} on {pin_layer} moved from {shape} to {moved} (nm)"

# LAYOUT FAULTS
else:
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    if layout.dbu != 0.001:
        sys.exit(f"plant views: {args.input} has a dbu of {layout.dbu}, not 1 nm")
    die = top.bbox_per_layer(layout.find_layer(*sorted(map_layers("DIEAREA")["ALL"])[0]))
    if args.fault == "gds_metal5":
        number, datatype = sorted(map_layers(layer_name)["NET"])[0]
        metal = db.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
        centre = middle_line(die.bottom, die.top)
        wire = free_stretch(metal, die.left, die.right, centre)
        top.shapes(layout.layer(number, datatype)).insert(wire)
        expect = [f"gds: violation: {layer_name} shape at ({um(wire.left)}, {um(wire.bottom)}) ({um(wire.right)}, {um(wire.top)}) "
                  f"on {number}/{datatype}, 0.000 um from the line at y = {um(centre)} (keep-out {keepout / 1000:.2f})",
                  f"gds: FAIL (1 {layer_name} shapes on reserved tracks, 0 {FORBIDDEN} shapes)"]
        planted = f"{layer_name} wire {wire} (nm) on {number}/{datatype} along the line at y = {um(centre)} um"
    else:
        number = sorted(map_layers(FORBIDDEN)["NET"])[0][0]
        square = db.Box(die.center().x, die.center().y, die.center().x + 5000, die.center().y + 5000)
        top.shapes(layout.layer(number, args.datatype)).insert(square)
        expect = [f"gds: {FORBIDDEN} shapes by layer/datatype: {number}/{args.datatype} 1",
                  f"gds: FAIL (0 {layer_name} shapes on reserved tracks, 1 {FORBIDDEN} shapes)"]
        planted = f"{FORBIDDEN} square {square} (nm) on {number}/{args.datatype}"
    layout.write(args.out)

Path(args.expect).write_text("\n".join(expect) + "\n")
print(f"planted {args.fault}: {planted}, in {args.out}")
