#!/usr/bin/env python3
"""Hand-off views of one revision against its final layout and netlist, and the standalone constraints against
the project's."""

import argparse
import os
import re
import sys
from collections import Counter

OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
GRID = 1e-3


class ViewError(Exception):
    pass


def snap(value):
    return round(value / GRID) * GRID


def rect_key(layer, rect):
    return (layer,) + tuple(round(value / GRID) for value in rect)


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


# LEF
def read_lef(path, design):
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    macro = {"pins": {}, "obstructions": {}, "size": None}
    position = 0
    while position < len(words) and not (words[position] == "MACRO" and words[position + 1] == design):
        position += 1
    if position == len(words):
        raise ViewError(f"{path} holds no macro {design}")
    position += 2
    current, layer, section = None, None, None
    while position < len(words):
        word = words[position]
        if word == "END" and words[position + 1] == design and section is None:
            return macro
        if section is None and word == "SIZE":
            macro["size"] = (float(words[position + 1]), float(words[position + 3]))
            position += 5
            continue
        if section is None and word == "PIN":
            current = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[position + 1]] = current
            section = ("pin", words[position + 1])
            position += 2
            continue
        if section is None and word == "OBS":
            section = ("obs", None)
            position += 1
            continue
        if section and section[0] == "pin" and word == "END" and words[position + 1] == section[1]:
            section, layer = None, None
            position += 2
            continue
        if section and section[0] == "obs" and word == "END":
            section, layer = None, None
            position += 1
            continue
        if word == "DIRECTION" and section and section[0] == "pin":
            current["direction"] = words[position + 1]
        elif word == "USE" and section and section[0] == "pin":
            current["use"] = words[position + 1]
        elif word == "LAYER":
            layer = words[position + 1]
        elif word in ("RECT", "POLYGON"):
            end = words.index(";", position)
            values = [float(value) for value in words[position + 1:end]]
            if word == "RECT":
                values = [values[0], values[1], values[2], values[1], values[2], values[3], values[0], values[3]]
            points = list(zip(values[0::2], values[1::2]))
            if section[0] == "pin":
                if word != "RECT":
                    raise ViewError(f"pin {section[1]} has a polygon, which the check does not compare")
                current["shapes"].append((layer, (values[0], values[1], values[4], values[5])))
            else:
                macro["obstructions"].setdefault(layer, []).append(points)
            position = end
        position += 1
    raise ViewError(f"{path} ends inside macro {design}")


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die outline and pins of a DEF, reading no further than its PINS section."""
    units, outline, pins = None, None, {}
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif outline is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                outline = list(zip(values[0::2], values[1::2]))
            elif line.startswith("PINS"):
                break
        for line in handle:
            if line.startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                name, pin = def_pin(" ".join(statement))
                pins[name] = pin
                statement = []
        else:
            raise ViewError(f"{path} has no complete PINS section")
    if units is None or outline is None:
        raise ViewError(f"{path} gives no units or die area")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    outline = [(x / units, y / units) for x, y in outline]
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(value / units for value in rect)) for layer, rect in pin["shapes"]]
    return outline, pins


def def_pin(text):
    name = re.match(r"\s*-\s+(\S+)", text).group(1)
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    use = re.search(r"\+ USE (\S+)", text)
    pin = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
           "shapes": []}
    for port in re.split(r"\+ PORT", text)[1:] or [text]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
        if not place:
            raise ViewError(f"pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        turn = ORIENTATIONS[orientation]
        for layer, *values in re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+)? "
                                         r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            x0, y0, x1, y1 = (int(value) for value in values)
            corners = [turn(x0, y0), turn(x1, y1)]
            xs = [x + point[0] for point in corners]
            ys = [y + point[1] for point in corners]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return name, pin


# Verilog
def read_netlist_ports(path, design):
    """Ports of the design's module with their direction, one entry a bit."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(design)}\b", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", line)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    for bit in bits(name.strip(), msb, lsb):
                        ports[bit] = direction.upper()
            elif re.match(r"\s*(wire|endmodule|\w+\s+\S+\s*\()", line) and ports:
                break
    if not ports:
        raise ViewError(f"{path} declares no ports of module {design}")
    return ports


# Liberty
def read_liberty_ports(path):
    """Signal ports of each library as OpenSTA listed them, without the bus entries."""
    libraries = {}
    with open(path) as handle:
        for line in handle:
            library, name, direction = line.split()
            libraries.setdefault(library, {})[name] = direction.upper()
    for ports in libraries.values():
        buses = {name.split("[")[0] for name in ports if "[" in name}
        for bus in buses:
            ports.pop(bus, None)
    return libraries


def liberty_supplies_and_arcs(path):
    with open(path) as handle:
        text = handle.read()
    supplies = dict(re.findall(r'pg_pin\("(\w+)"\)\s*\{\s*voltage_name\s*:\s*\w+;\s*pg_type\s*:\s*(\w+);', text))
    return supplies, len(re.findall(r"\btiming\(\)", text))


# Outline
def outline_edges(outline):
    """Edges of a rectilinear outline, each with the direction it faces and whether it lies on the bounding box."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]))
    sign = 1 if area > 0 else -1
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        normal = (sign * (y1 - y0), -sign * (x1 - x0))
        facing = {True: "east", False: "west"}[normal[0] > 0] if normal[0] else \
            {True: "north", False: "south"}[normal[1] > 0]
        outer = (x0 == x1 and x0 in (min(xs), max(xs))) or (y0 == y1 and y0 in (min(ys), max(ys)))
        edges.append(((x0, y0), (x1, y1), facing if outer else f"notch {facing}"))
    return edges


def pin_side(shapes, edges):
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        for (ex0, ey0), (ex1, ey1), name in edges:
            if ex0 == ex1 and snap(ex0) in (snap(x0), snap(x1)) and min(ey0, ey1) <= y0 and y1 <= max(ey0, ey1):
                sides.add(name)
            if ey0 == ey1 and snap(ey0) in (snap(y0), snap(y1)) and min(ex0, ex1) <= x0 and x1 <= max(ex0, ex1):
                sides.add(name)
    return sides


# Checks
def check_abstract(lef, outline, def_pins, netlist, errors):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    if lef["size"] is None or tuple(snap(value) for value in lef["size"]) != (snap(max(xs) - min(xs)),
                                                                               snap(max(ys) - min(ys))):
        errors.append(f"LEF size {lef['size']} is not the die's bounding box")

    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for label, names in (("netlist", set(netlist)), ("DEF", set(def_signals))):
        missing = sorted(names - set(lef_signals))
        extra = sorted(set(lef_signals) - names)
        if missing:
            errors.append(f"LEF lacks {len(missing)} pins of the {label}: {', '.join(missing[:5])}")
        if extra:
            errors.append(f"LEF has {len(extra)} pins that the {label} lacks: {', '.join(extra[:5])}")

    edges = outline_edges(outline)
    sides = Counter()
    layers = Counter()
    for name in sorted(set(lef_signals) & set(def_signals)):
        lef_pin, def_pin_ = lef_signals[name], def_signals[name]
        if name in netlist and lef_pin["direction"] != netlist[name]:
            errors.append(f"pin {name} is {lef_pin['direction']} in the LEF and {netlist[name]} in the netlist")
        if sorted(rect_key(*shape) for shape in lef_pin["shapes"]) != \
                sorted(rect_key(*shape) for shape in def_pin_["shapes"]):
            errors.append(f"pin {name} differs in layer or shape from the placed pin")
        lef_side = pin_side(lef_pin["shapes"], edges)
        def_side = pin_side(def_pin_["shapes"], edges)
        if len(def_side) != 1:
            errors.append(f"placed pin {name} lies on {sorted(def_side) or 'no edge'} of the outline")
        elif lef_side != def_side:
            errors.append(f"pin {name} lies on {sorted(lef_side) or 'no edge'} in the LEF, {def_side.pop()} as placed")
        else:
            sides[def_side.pop()] += 1
        layers.update(layer for layer, _ in lef_pin["shapes"])

    for supply, use in SUPPLIES.items():
        pin = lef["pins"].get(supply)
        if pin is None or pin["use"] != use:
            errors.append(f"LEF has no {use.lower()} pin {supply}")
            continue
        shapes = {rect_key(*shape) for shape in pin["shapes"]}
        for layer in SUPPLY_LAYERS:
            if not any(shape[0] == layer for shape in shapes):
                errors.append(f"supply pin {supply} has no shapes on {layer}")
        placed = {rect_key(*shape) for shape in def_pins.get(supply, {"shapes": []})["shapes"]}
        if placed - shapes:
            errors.append(f"supply pin {supply} lacks {len(placed - shapes)} shapes of the placed pin")

    vertices = {(snap(x), snap(y)) for x, y in outline}
    if sorted(lef["obstructions"]) != sorted(OBSTRUCTED_LAYERS):
        errors.append(f"obstructions are on {sorted(lef['obstructions'])}, not on {OBSTRUCTED_LAYERS}")
    for layer, polygons in lef["obstructions"].items():
        if len(polygons) != 1 or {(snap(x), snap(y)) for x, y in polygons[0]} != vertices:
            errors.append(f"obstruction on {layer} is not the die outline")

    supply_shapes = {supply: Counter(layer for layer, _ in lef["pins"][supply]["shapes"])
                     for supply in SUPPLIES if supply in lef["pins"]}
    return sides, layers, supply_shapes


def check_liberty(liberty_ports, liberty_files, netlist, errors):
    lines = []
    for path in liberty_files:
        library = os.path.splitext(os.path.basename(path))[0]
        ports = liberty_ports.get(library)
        if ports is None:
            errors.append(f"OpenSTA read no ports of {library}")
            continue
        missing = sorted(set(netlist) - set(ports))
        extra = sorted(set(ports) - set(netlist))
        turned = sorted(name for name in set(ports) & set(netlist) if ports[name] != netlist[name])
        if missing:
            errors.append(f"{library} lacks {len(missing)} ports: {', '.join(missing[:5])}")
        if extra:
            errors.append(f"{library} has {len(extra)} ports that the netlist lacks: {', '.join(extra[:5])}")
        if turned:
            errors.append(f"{library} gives {len(turned)} ports another direction: {', '.join(turned[:5])}")
        supplies, arcs = liberty_supplies_and_arcs(path)
        expected = {"VDD": "primary_power", "VSS": "primary_ground"}
        if supplies != expected:
            errors.append(f"{library} has supply pins {supplies}, not {expected}")
        if not arcs:
            errors.append(f"{library} has no timing arcs")
        lines.append(f"liberty {library}: {len(ports)} ports, {arcs} timing groups, "
                     f"supplies {' '.join(sorted(supplies))}")
    return lines


def read_slacks(path):
    worst, ports = {}, {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "worst" and len(words) == 3:
                worst[words[1]] = float(words[2])
            elif words[0] == "port" and len(words) == 4:
                ports[words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ViewError(f"{path}: unread line: {line.strip()}")
    if set(worst) != {"max", "min"} or not ports:
        raise ViewError(f"{path} lacks the worst slacks or the ports")
    return worst, ports


def difference(first, second):
    if first == second:
        return 0.0
    return abs(first - second)


def check_timing(stem, tolerance, errors):
    label = os.path.basename(stem).replace("_", " ")
    signed_worst, signed_ports = read_slacks(f"{stem}.project.slack")
    standalone_worst, standalone_ports = read_slacks(f"{stem}.standalone.slack")
    if set(signed_ports) != set(standalone_ports):
        errors.append(f"{label}: the two runs timed different ports")
    largest, where = 0.0, ""
    for name in sorted(set(signed_ports) & set(standalone_ports)):
        for index, side in enumerate(("setup", "hold")):
            gap = difference(signed_ports[name][index], standalone_ports[name][index])
            if gap > largest:
                largest, where = gap, f"{side} at {name}"
            if gap > tolerance:
                errors.append(f"{label}: {side} slack through {name} is {signed_ports[name][index]:.2f} ps with the "
                              f"project's constraints, {standalone_ports[name][index]:.2f} ps standalone")
    for side, min_max in (("setup", "max"), ("hold", "min")):
        gap = difference(signed_worst[min_max], standalone_worst[min_max])
        if gap > tolerance:
            errors.append(f"{label}: worst {side} slack is {signed_worst[min_max]:.2f} ps with the project's "
                          f"constraints, {standalone_worst[min_max]:.2f} ps standalone")
    return (f"timing {label}: setup {signed_worst['max']:.2f} / {standalone_worst['max']:.2f} ps, hold "
            f"{signed_worst['min']:.2f} / {standalone_worst['min']:.2f} ps (project / standalone), "
            f"{len(signed_ports)} ports, largest difference {largest:.4f} ps{' (' + where + ')' if where else ''}")


def counts(counter, separator):
    return separator.join(f"{name} {count}" for name, count in sorted(counter.items()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="ogd")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF with the placed pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty models")
    parser.add_argument("--liberty-ports", required=True, help="ports of the models as OpenSTA read them")
    parser.add_argument("--timing", nargs="+", required=True,
                        help="stems of the slack files of the project's and the standalone constraints")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    errors, lines = [], []
    try:
        lef = read_lef(arguments.lef, arguments.design)
        outline, def_pins = read_def_pins(arguments.layout)
        netlist = read_netlist_ports(arguments.netlist, arguments.design)
        sides, layers, supplies = check_abstract(lef, outline, def_pins, netlist, errors)
        lines.append(f"pins: {len(netlist)} in the netlist, {sum(sides.values())} placed pins on their sides in "
                     f"the LEF ({counts(sides, ', ')}), layers {counts(layers, ', ')}")
        lines.append("supplies: " + ", ".join(f"{supply} {counts(shapes, ' ')}"
                                              for supply, shapes in sorted(supplies.items())))
        lines.append(f"obstructions: {', '.join(sorted(lef['obstructions']))} on the outline of {len(outline)} corners")
        lines.extend(check_liberty(read_liberty_ports(arguments.liberty_ports), arguments.liberty, netlist, errors))
        for stem in arguments.timing:
            lines.append(check_timing(stem, arguments.tolerance, errors))
    except (OSError, ViewError, ValueError) as error:
        errors.append(str(error))

    for line in lines:
        print(line)
    for error in errors:
        print(f"error: {error}")
    print(f"views: {'FAIL' if errors else 'pass'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
