#!/usr/bin/env python3
"""Put the scratch route's new wiring into the patched DEF.

The patched DEF (patch.tcl) holds every net; the touched ones have their connections and no
wiring. The scratch route's DEF (route.tcl) holds the touched nets and the nets that were free
to move as regular nets, and the held nets (those with shapes on Via4 or above) as special. Each
touched net's statement in the patched DEF is replaced by the routed one. A free net's statement
is replaced only where its shapes changed: its wiring is compared as shapes (the router writes an
unchanged net's paths in another order or split otherwise), and a net whose shapes are the same
keeps its statement as it was. Every other line of the patched DEF stays as it is, so the held
nets keep their wiring exactly. The splice fails when a net is missing on either side, its
connections differ, a replaced net's wiring has a shape on Via4 or above that the net did not
have before, or it names a via that neither DEF defines.

A free net that the router moved gets its frozen wiring back where that wiring keeps the
technology LEF's spacing from every shape that the splice writes anew: the touched nets' wiring,
the wiring of the moved nets that stay replaced, and the new cells' pins and obstructions. The
spacing taken is the largest of each layer's table for any parallel run (the wide-metal figure
wherever either side has a wide part), and on a cut layer the distance within which adjacent
cuts count, so that no cut gains a neighbour. The frozen wiring of all other nets was there beside it in the frozen layout. The
choice is made to a fixed point, since each net given back takes its new shapes out of the way
of the others.

The router's remaining violations are judged here, where it is known which nets changed. A
violation between nets that all keep their wiring as the frozen layout had it (held nets, and
free nets whose shapes did not change) is a pair of wires that the frozen layout already had;
the router counts some of those, between a held net's fixed shapes and another net's wires. Such
a violation is listed and let stand, since sign-off's DRC reads the layout itself. A violation
that names a touched or changed net, or anything but nets, fails the splice.
"""
import argparse
import re
import sys
from collections import Counter

import klayout.db as kdb

# Layers on which a replaced net may have new shapes; Via4 and above reach Metal5
ALLOWED_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


class SpliceError(Exception):
    pass


def sections(lines):
    """Index of the first and last line of each top-level section (VIAS, NETS, ...)."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s+\d+\s*;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END\s+(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS)\s*$", line)
        if match:
            if match.group(1) not in found:
                raise SpliceError(f"END {match.group(1)} without its start")
            found[match.group(1)][1] = index
    for name, (start, end) in found.items():
        if end is None:
            raise SpliceError(f"section {name} has no end")
    return found


def statements(lines, start, end):
    """The statements of a section as (name, first line, last line), each from '- name' to ';'."""
    result = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if not match:
            raise SpliceError(f"line {index + 1}: statement does not start with '- name': {line.strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                raise SpliceError(f"statement of {match.group(1)} at line {first + 1} does not end")
        result.append((match.group(1), first, index))
        index += 1
    return result


def split_net(text):
    """Connections (everything ahead of the first '+ ROUTED') and wiring of a net statement."""
    position = text.find("+ ROUTED")
    if position < 0:
        return " ".join(text.rstrip().rstrip(";").split()), ""
    return " ".join(text[:position].split()), text[position:]


def wiring_layers_and_vias(wiring, net):
    """Layers and via names that a net's wiring names."""
    layers, vias = set(), set()
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    index = 0
    depth = 0
    expect_layer = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        elif depth == 0:
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                expect_layer = True
            elif token == "+":
                pass
            elif expect_layer:
                layers.add(token)
                expect_layer = False
            elif token == "RECT":
                pass
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE", "SOURCE", "USE",
                           "WEIGHT", "PROPERTY", "NONDEFAULTRULE"):
                raise SpliceError(f"{net}: wiring keyword {token} not handled")
            elif re.fullmatch(r"-?\d+", token):
                pass
            else:
                vias.add(token)
        index += 1
    if depth:
        raise SpliceError(f"{net}: unbalanced brackets in its wiring")
    return layers, vias


TECH_VIA_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
                   "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"),
                   "TopVia2": ("TopMetal1", "TopMetal2")}


def layer_widths(tech_lef):
    """Default width of each routing layer, in database units, from the technology LEF."""
    widths, layer, units, routing = {}, None, None, False
    with open(tech_lef) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
                units = int(words[2])
            elif words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer and len(words) > 1:
                routing = words[1] == "ROUTING"
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
    if units is None:
        units = 1000
    if not all(name in widths for name in ("Metal1", "Metal2", "Metal3", "Metal4")):
        raise SpliceError(f"{tech_lef} gives no width for some of Metal1 to Metal4")
    return {name: round(width * units) for name, width in widths.items()}


def via_layer_pair(name, def_vias):
    if name in def_vias:
        match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", " ".join(def_vias[name]))
        if not match:
            raise SpliceError(f"via {name} names no layers")
        return match.group(1), match.group(3)
    for prefix in sorted(TECH_VIA_LAYERS, key=len, reverse=True):
        if name.startswith(prefix):
            return TECH_VIA_LAYERS[prefix]
    raise SpliceError(f"via {name} is not known")


def wiring_shapes(wiring, net, widths, def_vias):
    """The wiring of a net as a multiset of vias and a region of wire and patch shapes per layer."""
    tokens = wiring.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    vias = Counter()
    regions = {}
    layer, point, index = None, None, 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("ROUTED", "NEW"):
            layer, point = tokens[index + 1], None
            index += 2
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise SpliceError(f"{net}: point {' '.join(values)} not understood")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            width = widths[layer]
            ext = int(values[2]) if len(values) == 3 else width // 2
            if point is not None:
                (px, py, pext) = point
                if px == x:
                    low, high = sorted(((py, pext), (y, ext)))
                    box = kdb.Box(x - width // 2, low[0] - low[1], x - width // 2 + width, high[0] + high[1])
                elif py == y:
                    low, high = sorted(((px, pext), (x, ext)))
                    box = kdb.Box(low[0] - low[1], y - width // 2, high[0] + high[1], y - width // 2 + width)
                else:
                    raise SpliceError(f"{net}: diagonal segment")
                regions.setdefault(layer, kdb.Region()).insert(box)
            point = (x, y, ext)
            index = end + 1
            continue
        if token == "RECT":
            if point is None or tokens[index + 1] != "(":
                raise SpliceError(f"{net}: patch without a point")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            regions.setdefault(layer, kdb.Region()).insert(kdb.Box(point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            index += 7
            continue
        if re.fullmatch(r"[A-Za-z]\S*", token):
            if point is None:
                raise SpliceError(f"{net}: via {token} without a point")
            vias[(token, point[0], point[1])] += 1
            bottom, top = via_layer_pair(token, def_vias)
            layer = top if layer == bottom else bottom
            point = (point[0], point[1], widths.get(layer, 0) // 2)
            index += 1
            continue
        raise SpliceError(f"{net}: wiring token {token} not understood")
    return vias, {name: region.merged() for name, region in regions.items()}


def same_shapes(first, second):
    vias_a, regions_a = first
    vias_b, regions_b = second
    if vias_a != vias_b:
        return False
    for layer in set(regions_a) | set(regions_b):
        a = regions_a.get(layer, kdb.Region())
        b = regions_b.get(layer, kdb.Region())
        if not (a ^ b).is_empty():
            return False
    return True


def tech_lef_vias(tech_lef, units):
    """Shapes of each via that the technology LEF defines: {name: [(layer, Box)]}."""
    vias, name, layer = {}, None, None
    with open(tech_lef) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0].upper() == "VIA" and len(words) >= 2 and name is None:
                name, layer = words[1], None
                vias[name] = []
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise SpliceError(f"via {name} in {tech_lef}: RECT without a layer")
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                vias[name].append((layer, kdb.Box(x1, y1, x2, y2)))
            elif words[0] in ("POLYGON", "MASK"):
                raise SpliceError(f"via {name} in {tech_lef}: {words[0]} not handled")
    if not vias:
        raise SpliceError(f"{tech_lef} defines no via")
    return vias


def spacing_rules(tech_lef, units):
    """Spacing to keep on each routing and cut layer, from the technology LEF, as
    {layer: (space, wide width, wide space)} in database units. A routing layer's space is the
    largest of its table's first row (whatever the parallel run), the wide space the largest of
    its second row, from that row's width. A cut layer's space is the largest of its spacings and
    of the distance within which adjacent cuts are counted, so that no cut gains a neighbour."""
    rules, layer, kind, table = {}, None, None, None
    with open(tech_lef) as file:
        text = file.read()
    for block in re.finditer(r"^LAYER (\S+)(.*?)^END \1\b", text, re.M | re.S):
        layer, body = block.group(1), block.group(2)
        kind = re.search(r"^\s*TYPE\s+(\S+)", body, re.M)
        if not kind:
            continue
        if kind.group(1) == "ROUTING":
            table = re.search(r"PARALLELRUNLENGTH([^;]*);", body)
            if not table:
                simple = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
                if simple:
                    rules[layer] = (round(max(simple) * units), 0, 0)
                continue
            rows = re.findall(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1))
            if len(rows) < 2:
                raise SpliceError(f"{layer}: spacing table with fewer than two rows")
            first = max(float(value) for value in rows[0][1].split())
            wide = max(float(value) for value in rows[1][1].split())
            rules[layer] = (round(first * units), round(float(rows[1][0]) * units), round(wide * units))
        elif kind.group(1) == "CUT":
            values = [float(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)", body, re.M)]
            values += [float(value) for value in re.findall(r"WITHIN\s+([\d.]+)", body)]
            if values:
                rules[layer] = (round(max(values) * units), 0, 0)
    for name in ("Metal1", "Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"):
        if name not in rules:
            raise SpliceError(f"{tech_lef} gives no spacing for {name}")
    return rules


def def_via_shapes(name, lines):
    """Shapes of a via of a DEF's VIAS section, either a via rule's cut array or RECTs."""
    text = " ".join(lines)
    if "+ VIARULE" in text:
        def numbers(key, count):
            match = re.search(r"\+ " + key + r"((?:\s+-?\d+){%d})" % count, text)
            return [int(value) for value in match.group(1).split()] if match else None
        cut = numbers("CUTSIZE", 2)
        spacing = numbers("CUTSPACING", 2)
        enclosure = numbers("ENCLOSURE", 4)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if not (cut and spacing and enclosure and layers):
            raise SpliceError(f"via {name}: rule via without its cut size, spacing, enclosure or layers")
        if re.search(r"\+ (PATTERN|OFFSET|ORIGIN)\b", text):
            raise SpliceError(f"via {name}: PATTERN, OFFSET or ORIGIN not handled")
        rows, columns = numbers("ROWCOL", 2) or [1, 1]
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        left, bottom = -(width // 2), -(height // 2)
        shapes = []
        for row in range(rows):
            for column in range(columns):
                x = left + column * (cut[0] + spacing[0])
                y = bottom + row * (cut[1] + spacing[1])
                shapes.append((layers.group(2), kdb.Box(x, y, x + cut[0], y + cut[1])))
        array = kdb.Box(left, bottom, left + width, bottom + height)
        shapes.append((layers.group(1), array.enlarged(enclosure[0], enclosure[1])))
        shapes.append((layers.group(3), array.enlarged(enclosure[2], enclosure[3])))
        return shapes
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        shapes.append((layer, kdb.Box(int(x1), int(y1), int(x2), int(y2))))
    if not shapes:
        raise SpliceError(f"via {name}: neither a rule via nor RECTs")
    return shapes


def net_geometry(shapes, via_shapes):
    """A net's wiring (wiring_shapes) as one region per layer, via pads and cuts included."""
    vias, regions = shapes
    geometry = {layer: region.dup() for layer, region in regions.items()}
    for (name, x, y), count in vias.items():
        if name not in via_shapes:
            raise SpliceError(f"via {name} has no known shapes")
        for layer, box in via_shapes[name]:
            geometry.setdefault(layer, kdb.Region()).insert(box.moved(x, y))
    return {layer: region.merged() for layer, region in geometry.items()}


def cell_lef_shapes(cell_lef, units):
    """Size and shapes on each layer of each macro of the cells' LEF, pins and obstructions."""
    macros, name, layer, size = {}, None, None, None
    with open(cell_lef) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name, layer, size = words[1], None, None
                macros[name] = [None, []]
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "SIZE":
                macros[name][0] = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                macros[name][1].append((layer, kdb.Box(x1, y1, x2, y2)))
            elif words[0] == "POLYGON":
                macros[name][1].append((layer, None))
    return macros


def placed_cell_geometry(lines, span, names, macros):
    """Shapes of the named cells as the DEF places them, one region per layer."""
    wanted = set(names)
    geometry = {}
    found = set()
    for name, first, last in statements(lines, *span):
        if name not in wanted:
            continue
        text = " ".join(lines[first:last + 1])
        match = re.match(r"^\s*-\s+\S+\s+(\S+).*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            raise SpliceError(f"cell {name} is not placed")
        master, x, y, orient = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
        if master not in macros or macros[master][0] is None:
            raise SpliceError(f"cell {name}: master {master} is not in the cells' LEF")
        (width, height), shapes = macros[master]
        transforms = {"N": kdb.Trans(0, False, 0, 0), "FS": kdb.Trans(0, True, 0, height),
                      "S": kdb.Trans(2, False, width, height), "FN": kdb.Trans(2, True, width, 0)}
        if orient not in transforms:
            raise SpliceError(f"cell {name}: orientation {orient} not handled")
        place = kdb.Trans(x, y) * transforms[orient]
        for layer, box in shapes:
            if box is None:
                raise SpliceError(f"cell {name}: master {master} has a polygon, not handled")
            geometry.setdefault(layer, kdb.Region()).insert(place * box)
        found.add(name)
    missing = sorted(wanted - found)
    if missing:
        raise SpliceError(f"{len(missing)} new cells are not in the patched DEF, such as {missing[0]}")
    return {layer: region.merged() for layer, region in geometry.items()}


def restorable(moved, old_geometry, new_geometry, fixed_geometry, clearance):
    """The moved nets whose old wiring keeps the clearance from every new shape that stays.

    old_geometry and new_geometry give each moved net's regions per layer before and after the
    route; fixed_geometry the regions of what stays new whatever is given back (touched nets and
    new cells); clearance, for each layer, the spacing to keep and the width from which a wider
    spacing (the third figure) holds. All moved nets are first taken as given back. A net whose old wiring comes within
    the clearance of a fixed shape, or of the new wiring of a net that is not given back, keeps
    its new wiring, which then stands in the way of the others; this repeats until none changes.
    Old wiring beside old wiring is as the frozen layout had it, and new beside new as the
    router left it."""
    def conflicts(name, obstacles):
        for layer, region in old_geometry[name].items():
            if layer not in obstacles or region.is_empty():
                continue
            if layer not in clearance:
                raise SpliceError(f"net {name}: no clearance known for {layer}")
            space, wide_width, wide_space = clearance[layer]
            reach = max(space, wide_space)
            window = kdb.Region(region.bbox().enlarged(reach + 1, reach + 1))
            others = (obstacles[layer] & window) - (new_geometry[name].get(layer, kdb.Region()) & window)
            if others.is_empty():
                continue
            if not (region & others).is_empty():
                return True
            # The wide-metal spacing wherever either side has a part of the wide width
            if wide_width and not (region.sized(-(wide_width // 2)).is_empty() and others.sized(-(wide_width // 2)).is_empty()):
                space = wide_space
            if not region.separation_check(others, space, False, kdb.Metrics.Euclidian).is_empty():
                return True
        return False

    restored = set(moved)
    while True:
        obstacles = {}
        for layer, region in fixed_geometry.items():
            obstacles.setdefault(layer, kdb.Region()).insert(region)
        for name in moved:
            if name in restored:
                continue
            for layer, region in new_geometry[name].items():
                obstacles.setdefault(layer, kdb.Region()).insert(region)
        obstacles = {layer: region.merged() for layer, region in obstacles.items()}
        dropped = {name for name in restored if conflicts(name, obstacles)}
        if not dropped:
            return restored
        restored -= dropped


def violations(path):
    """The router's violations as (type, sources, where) from its report."""
    found = []
    with open(path) as file:
        lines = [line.rstrip("\n") for line in file]
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"^violation type: (.+)$", line)
        if not match or index + 2 >= len(lines):
            raise SpliceError(f"{path}:{index + 1}: line not understood: {line}")
        sources = re.match(r"^\s+srcs: (.*)$", lines[index + 1])
        where = re.match(r"^\s+bbox = (.*)$", lines[index + 2])
        if not sources or not where:
            raise SpliceError(f"{path}:{index + 2}: violation without its sources and box")
        found.append((match.group(1), sources.group(1).split(), where.group(1)))
        index += 3
    return found


def via_names(lines, span):
    names = {}
    if span is None:
        return names
    for name, first, last in statements(lines, *span):
        names[name] = lines[first:last + 1]
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--cell-lef", required=True, help="the standard cells' LEF, for the new cells' shapes")
    parser.add_argument("--new-cells", required=True, help="the cells that the patch made, one a line")
    args = parser.parse_args()

    with open(args.placed) as file:
        placed = file.read().split("\n")
    with open(args.routed) as file:
        routed = file.read().split("\n")
    with open(args.touched) as file:
        touched_names = [line.strip() for line in file if line.strip()]
    if not touched_names:
        raise SpliceError(f"{args.touched} lists no net")

    placed_sections = sections(placed)
    routed_sections = sections(routed)
    for name, found in (("patched", placed_sections), ("routed", routed_sections)):
        if "NETS" not in found:
            raise SpliceError(f"the {name} DEF has no NETS section")

    # DEF escapes brackets in names; the database's names, as the list gives them, do too
    placed_nets = {name: (first, last) for name, first, last in statements(placed, *placed_sections["NETS"])}
    routed_nets = {name: (first, last) for name, first, last in statements(routed, *routed_sections["NETS"])}
    routed_special = set()
    if "SPECIALNETS" in routed_sections:
        routed_special = {name for name, _, _ in statements(routed, *routed_sections["SPECIALNETS"])}
    touched = set(touched_names)
    missing = sorted(touched - set(placed_nets))
    if missing:
        raise SpliceError(f"{len(missing)} touched nets are not in the patched DEF, such as {missing[0]}")
    missing = sorted(touched - set(routed_nets))
    if missing:
        raise SpliceError(f"{len(missing)} touched nets are not regular nets of the routed DEF, such as {missing[0]}")
    missing = sorted(set(placed_nets) - set(routed_nets) - routed_special)
    if missing:
        raise SpliceError(f"{len(missing)} nets of the patched DEF are not in the routed DEF, such as {missing[0]}")
    extra = sorted(set(routed_nets) - set(placed_nets))
    if extra:
        raise SpliceError(f"the routed DEF has {len(extra)} regular nets that the patched DEF lacks, such as {extra[0]}")

    widths = layer_widths(args.tech_lef)
    placed_vias = via_names(placed, placed_sections.get("VIAS"))
    routed_vias = via_names(routed, routed_sections.get("VIAS"))
    net_layers = {}
    new_vias = {}
    replacement = {}
    moved, rewritten, unchanged = [], 0, 0
    held = 0
    # Each replaced net's regions per layer: before the route (moved nets) and after it
    old_geometry, new_geometry = {}, {}
    units = 1000
    for line in placed[:placed_sections["NETS"][0]]:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
    via_shapes = tech_lef_vias(args.tech_lef, units)
    for name, lines in list(placed_vias.items()) + list(routed_vias.items()):
        via_shapes[name] = def_via_shapes(name, lines)
    for name in sorted(routed_nets):
        # A held net is special in the routed DEF, which lists its connections under NETS too
        if name in routed_special and name not in touched:
            held += 1
            continue
        first, last = placed_nets[name]
        old_text = placed[first:last + 1]
        old_connections, old_wiring = split_net("\n".join(old_text))
        if name in touched and old_wiring:
            raise SpliceError(f"touched net {name} has wiring in the patched DEF")
        first, last = routed_nets[name]
        text = routed[first:last + 1]
        connections, wiring = split_net("\n".join(text))
        if connections != old_connections:
            raise SpliceError(f"net {name} has other connections in the routed DEF:\n  {old_connections}\n  {connections}")
        old_shapes = wiring_shapes(old_wiring, name, widths, placed_vias)
        new_shapes = wiring_shapes(wiring, name, widths, routed_vias)
        if name not in touched:
            if text == old_text:
                unchanged += 1
                continue
            if same_shapes(old_shapes, new_shapes):
                rewritten += 1
                continue
            moved.append(name)
        # Nothing new on Via4 and above: a net may keep such shapes that it had, no more
        for layer in sorted(set(new_shapes[1]) - ALLOWED_LAYERS):
            beyond = new_shapes[1][layer] - old_shapes[1].get(layer, kdb.Region())
            if not beyond.is_empty():
                raise SpliceError(f"net {name} is routed on {layer}, above Metal4, where it had no such wire")
        for (via, x, y), count in new_shapes[0].items():
            if via_layer_pair(via, routed_vias)[1] not in ALLOWED_LAYERS and old_shapes[0][(via, x, y)] < count:
                raise SpliceError(f"net {name} has a new via {via} at {x} {y}, above Metal4")
        new_geometry[name] = net_geometry(new_shapes, via_shapes)
        if name not in touched:
            old_geometry[name] = net_geometry(old_shapes, via_shapes)
        layers, vias = wiring_layers_and_vias(wiring, name)
        for via in vias:
            if via in routed_vias:
                if via not in placed_vias:
                    new_vias[via] = routed_vias[via]
                elif routed_vias[via] != placed_vias[via]:
                    raise SpliceError(f"via {via} is defined otherwise in the routed DEF")
        net_layers[name] = (layers, bool(wiring))
        replacement[placed_nets[name][0]] = (placed_nets[name][1], text)

    # Moved nets whose frozen wiring stays clear of every new shape keep it
    with open(args.new_cells) as file:
        new_cells = [line.strip() for line in file if line.strip()]
    if not new_cells:
        raise SpliceError(f"{args.new_cells} lists no cell")
    if "COMPONENTS" not in placed_sections:
        raise SpliceError("the patched DEF has no COMPONENTS section")
    cell_geometry = placed_cell_geometry(placed, placed_sections["COMPONENTS"], new_cells,
                                         cell_lef_shapes(args.cell_lef, units))
    fixed_geometry = {}
    for source in [cell_geometry] + [new_geometry[name] for name in touched]:
        for layer, region in source.items():
            fixed_geometry.setdefault(layer, kdb.Region()).insert(region)
    fixed_geometry = {layer: region.merged() for layer, region in fixed_geometry.items()}
    clearance = spacing_rules(args.tech_lef, units)
    restored = restorable(moved, old_geometry, new_geometry, fixed_geometry, clearance)
    for name in restored:
        del replacement[placed_nets[name][0]]
    restored_list = sorted(restored)
    moved = [name for name in moved if name not in restored]
    layer_counts = Counter()
    wired = 0
    for name, (layers, has_wiring) in net_layers.items():
        if name in restored:
            continue
        layer_counts.update(layers)
        wired += has_wiring

    # The router's violations
    changed = touched | set(moved)
    standing, failing = [], []
    for kind, sources, where in violations(args.drc):
        names = [source[4:] for source in sources if source.startswith("net:")]
        text = f"{kind}: {' '.join(sources)} at {where}"
        if len(names) != len(sources) or not names:
            failing.append(text + " (not between nets)")
        elif any(name in changed for name in names):
            failing.append(text + " (a touched or changed net)")
        elif any(name not in placed_nets and name not in routed_special for name in names):
            failing.append(text + " (a net that neither DEF has)")
        else:
            standing.append(text)
    if failing:
        raise SpliceError(f"{len(failing)} routing violations on nets that the route changed, such as {failing[0]}")

    out = []
    index = 0
    vias_start = placed_sections.get("VIAS")
    while index < len(placed):
        if index in replacement:
            last, text = replacement[index]
            out.extend(text)
            index = last + 1
            continue
        if vias_start and index == vias_start[0] and new_vias:
            count = int(re.match(r"^VIAS\s+(\d+)", placed[index]).group(1))
            out.append(f"VIAS {count + len(new_vias)} ;")
            index += 1
            continue
        if vias_start and index == vias_start[1] and new_vias:
            for lines in new_vias.values():
                out.extend(lines)
        if new_vias and not vias_start:
            raise SpliceError("the routed wiring needs vias and the patched DEF has no VIAS section")
        out.append(placed[index])
        index += 1
    with open(args.out, "w") as file:
        file.write("\n".join(out))

    lines = [f"splice: {len(touched_names)} touched nets, {wired} of the nets routed again with wiring",
             f"splice: {len(moved) + len(restored_list)} other nets moved by the router: {len(moved)} replaced, "
             f"{len(restored_list)} given their frozen wiring back, clear of new shapes",
             f"splice: {rewritten} other nets written otherwise with the same shapes, and {unchanged} written alike: kept",
             f"splice: {held + len(set(placed_nets) - set(routed_nets))} held nets kept",
             "splice: replaced nets by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_counts.items())),
             f"splice: {len(new_vias)} via definitions added",
             f"splice: {len(standing)} router violations between nets that keep the frozen wiring, let stand"]
    lines += [f"moved: {name}" for name in moved]
    lines += [f"restored: {name}" for name in restored_list]
    lines += [f"standing: {text}" for text in standing]
    with open(args.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("moved: ", "restored: ", "standing: "))))


if __name__ == "__main__":
    try:
        main()
    except (SpliceError, OSError) as error:
        print(f"splice: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
