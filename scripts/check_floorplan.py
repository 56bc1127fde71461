#!/usr/bin/env python3
"""Holds a placed DEF of ogd and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

EPSILON = 0.002
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
PIN_PITCH = 0.048
LANES = 4
SRAMS_PER_LANE = 3
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SOUTH_PINS = re.compile(r"^(reg_|clk$|rst_n$|scan_|test_mode$)")


def read_sizes(lef_paths):
    sizes = {}
    macro = None
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, with_nets=False):
    """The sections of a DEF that the checks read; the signal nets only when asked, since only the chain check
    traces them."""
    design = {"components": [], "pins": [], "special_layers": set(), "die": [], "nets": {}}
    sections = ("COMPONENTS", "PINS", "SPECIALNETS") + (("NETS",) if with_nets else ())
    section = None
    body = []
    with open(path) as handle:
        lines = handle.readlines()
    units = 1000.0
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            design["die"] = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
        elif words[0] in sections:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, units)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body, units):
    for statement in statements(body):
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, status, x, y, orient = match.groups()
                design["components"].append(
                    {"name": name, "master": master, "status": status,
                     "x": int(x) / units, "y": int(y) / units, "orient": orient})
            else:
                fields = statement.split()
                design["components"].append(
                    {"name": fields[1], "master": fields[2], "status": "UNPLACED",
                     "x": 0.0, "y": 0.0, "orient": "N"})
        elif section == "PINS":
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            pin = {"name": name, "layer": None, "x": None, "y": None, "orient": None}
            if layer and place:
                low_x, low_y, high_x, high_y = (int(value) for value in layer.groups()[1:])
                x, y = int(place.group(1)), int(place.group(2))
                pin.update(layer=layer.group(1), orient=place.group(3),
                           box=((x + low_x) / units, (y + low_y) / units, (x + high_x) / units, (y + high_y) / units))
                pin["x"], pin["y"] = x / units, y / units
            design["pins"].append(pin)
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d)", statement))
        elif section == "NETS":
            head = statement.split(" + ")[0]
            name = head.split()[1]
            design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", head)


def box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and
            first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-3


def layer_rank(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else len(LAYER_ORDER)


class Check:
    def __init__(self):
        self.failures = []
        self.key = "floorplan_outline"

    def expect(self, condition, message):
        if not condition:
            self.failures.append((self.key, message))
        return condition


def check(design, settings, sizes):
    result = Check()
    expect = result.expect
    size = float(settings["DIE_SIZE"])
    notch = float(settings["NOTCH_SIZE"])
    margin = float(settings["CORE_MARGIN"])
    channel = float(settings["MACRO_CHANNEL"])
    halo = float(settings["MACRO_HALO"])
    span = float(settings["POINT_PIN_SPAN"])
    corner = round(size - notch, 3)
    core_low, core_high, core_inner = margin, size - margin, corner - margin

    # Outline
    result.key = "floorplan_outline"
    outline = [(0, 0), (size, 0), (size, corner), (corner, corner), (corner, size), (0, size)]
    expect(sorted(design["die"]) == sorted(outline),
           f"die outline {design['die']} is not the L {outline}")

    # Settings
    result.key = "floorplan_settings"
    expect(settings["MAX_ROUTING_LAYER"] == "M7", f"signals may route up to {settings['MAX_ROUTING_LAYER']}, not M7")
    expect(layer_rank(settings["MIN_ROUTING_LAYER"]) >= 0, "minimum routing layer is not a metal")
    expect(layer_rank(settings["MIN_CLK_ROUTING_LAYER"]) <= layer_rank("M7"), "clock routing above M7")
    expect(float(settings["UTILIZATION_MAX"]) <= 54, "utilization limit above 54%")
    supply_layers = design["special_layers"]
    expect({"M8", "M9"} <= supply_layers, f"no supply mesh on M8 and M9 (layers {sorted(supply_layers)})")
    expect(all(layer_rank(layer) <= layer_rank("M9") for layer in supply_layers), "supply wiring above M9")

    components = design["components"]
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if not expect(not unknown, f"no LEF size for {unknown}"):
        return result.failures
    macros = [c for c in components if c["master"].startswith("fakeram")]
    cells = [c for c in components if not c["master"].startswith("fakeram")]

    # Placement status
    result.key = "floorplan_placement"
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    expect(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    # Utilization over the L core
    result.key = "floorplan_utilization"
    core_area = (core_high - core_low) ** 2 - (core_high - core_inner) ** 2
    # Fill cells of a routed design are free area.
    used = sum((box(c, sizes)[2] - box(c, sizes)[0]) * (box(c, sizes)[3] - box(c, sizes)[1]) for c in components
               if not c["master"].startswith("FILLER"))
    utilization = 100 * used / core_area
    print(f"utilization {utilization:.1f}% of the L core ({used:.0f} of {core_area:.0f} um2)")
    expect(utilization <= float(settings["UTILIZATION_MAX"]),
           f"utilization {utilization:.1f}% is over {settings['UTILIZATION_MAX']}%")

    # Keep-outs: every cell inside the L core and clear of the macros and their halos. The rows snap to their
    # grid, so the core edges are held to within a row height.
    result.key = "floorplan_keep_outs"
    notch_box = (core_inner + ROW_HEIGHT, core_inner + ROW_HEIGHT, size, size)
    keep_outs = [(m["name"], tuple(value + offset for value, offset in zip(box(m, sizes), (-halo, -halo, halo, halo))))
                 for m in macros]
    outside = []
    blocked = []
    for cell in cells:
        bounds = box(cell, sizes)
        inside = (bounds[0] >= core_low - EPSILON and bounds[1] >= core_low - EPSILON and
                  bounds[2] <= core_high + ROW_HEIGHT and bounds[3] <= core_high + ROW_HEIGHT)
        if not inside or overlaps(bounds, notch_box):
            outside.append(cell["name"])
        for name, keep_out in keep_outs:
            if overlaps(bounds, keep_out):
                blocked.append(f"{cell['name']} in the halo of {name}")
    expect(not outside, f"{len(outside)} cells outside the L core, such as {outside[:3]}")
    expect(not blocked, f"{len(blocked)} cells in macro halos, such as {blocked[:3]}")

    # Macros: three a lane, in a row, R0 and MY alternating, on the placement grid
    result.key = "floorplan_macros"
    lanes = defaultdict(list)
    for macro in macros:
        match = re.search(r"lane[^0-9]*([0-9]+)", macro["name"])
        if expect(match, f"macro {macro['name']} belongs to no lane"):
            lanes[int(match.group(1))].append(macro)
    expect(sorted(lanes) == list(range(LANES)), f"macros found for lanes {sorted(lanes)}")
    for a in macros:
        for b in macros:
            if a is not b and a["name"] < b["name"]:
                expect(not overlaps(box(a, sizes), box(b, sizes)), f"macros {a['name']} and {b['name']} overlap")
    rows = {}
    for lane, members in sorted(lanes.items()):
        members.sort(key=lambda m: m["x"])
        boxes = [box(m, sizes) for m in members]
        expect(len(members) == SRAMS_PER_LANE, f"lane {lane} has {len(members)} macros")
        expect([m["orient"] for m in members] == ["N", "FN", "N"][:len(members)],
               f"lane {lane} orientations {[m['orient'] for m in members]}, not R0 MY R0")
        expect(len({m["y"] for m in members}) == 1, f"lane {lane} macros are not in one row")
        for macro in members:
            expect(on_grid(macro["x"], SITE_WIDTH) and on_grid(macro["y"], ROW_HEIGHT),
                   f"macro {macro['name']} at ({macro['x']}, {macro['y']}) is off the placement grid")
            expect(macro["status"] in ("FIXED", "FIRM"), f"macro {macro['name']} is not fixed")
        if len(boxes) == SRAMS_PER_LANE:
            expect(boxes[1][0] - boxes[0][2] < 0.1, f"lane {lane} first two macros do not abut")
            expect(boxes[2][0] - boxes[1][2] >= channel - EPSILON, f"lane {lane} middle pin channel is narrower than {channel}")
            west_neighbours = [b[2] for b in (box(m, sizes) for m in macros) if b[2] <= boxes[0][0] + EPSILON
                               and b[1] < boxes[0][3] and boxes[0][1] < b[3]]
            west_edge = max(west_neighbours + [core_low])
            expect(boxes[0][0] - west_edge >= channel - EPSILON, f"lane {lane} first pin channel is narrower than {channel}")
            rows[lane] = (boxes[0][0], boxes[0][1], boxes[-1][2], boxes[-1][3])

    result.key = "floorplan_lanes"
    if len(rows) == LANES:
        north = [rows[0], rows[1]]
        east = [rows[2], rows[3]]
        expect(all(row[1] >= corner - EPSILON and core_high - row[3] < 1.0 for row in north),
               "lanes 0 and 1 are not against the north edge of the north arm")
        expect(rows[0][2] <= rows[1][0] + EPSILON and core_inner - rows[1][2] < 1.0,
               "lane 1 is not east of lane 0 against the notch")
        expect(all(row[0] >= corner - EPSILON and core_high - row[2] < 1.0 for row in east),
               "lanes 2 and 3 are not against the east edge of the east arm")
        expect(rows[2][1] >= rows[3][3] - EPSILON and core_inner - rows[2][3] < 1.0,
               "lane 2 is not above lane 3 against the notch")

    # Pins
    result.key = "floorplan_pins"
    pins = {pin["name"]: pin for pin in design["pins"]}
    for name, pin in sorted(pins.items()):
        if not expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        expect(pin["orient"] == "N", f"pin {name} is turned ({pin['orient']})")
        low_x, low_y, high_x, high_y = pin["box"]
        x, y = pin["x"], pin["y"]
        expect(layer_rank(pin["layer"]) <= layer_rank(settings["MAX_ROUTING_LAYER"]), f"pin {name} on {pin['layer']}")
        if name.startswith("s_axis_"):
            expect(abs(low_x) < EPSILON and y <= corner, f"bitstream pin {name} at ({x}, {y}) is not on the west edge")
        elif name.startswith("m_axis_"):
            reach = corner + span + PIN_PITCH
            on_west_face = abs(high_x - corner) < EPSILON and corner - EPSILON <= y <= reach
            on_south_face = abs(high_y - corner) < EPSILON and corner - EPSILON <= x <= reach
            expect(on_west_face or on_south_face,
                   f"point pin {name} at ({x}, {y}) is not on the notch within {span} um of its inner corner")
        elif SOUTH_PINS.match(name):
            expect(abs(low_y) < EPSILON, f"pin {name} at ({x}, {y}) is not on the south edge")
        else:
            expect(False, f"pin {name} has no side")
    if expect("clk" in pins, "no clk pin") and pins["clk"]["x"] is not None:
        expect(abs(pins["clk"]["x"] - size / 2) < 1.0, f"clk at x {pins['clk']['x']} is not at the middle of the south edge")

    # Scan flops
    result.key = "floorplan_scan"
    flops = [c for c in cells if re.match(r"(DFF|SDF|DHL|DLL)", c["master"])]
    scan = [c for c in flops if c["master"].startswith(settings["SCAN_CELL"] + "_")]
    plain = [c for c in flops if not c["master"].startswith("SDF")]
    share = 100.0 * len(scan) / max(len(flops), 1)
    print(f"scan flops {len(scan)} of {len(flops)} ({share:.2f}%)")
    strays = [c["name"] for c in plain if "reset_sync" not in c["name"]]
    expect(not strays, f"{len(strays)} flops outside the reset synchronizers are not scan flops, such as {strays[:3]}")
    expect(len(scan) + len(plain) == len(flops), "scan flops of another size than the setting")
    expect(len(scan) > 0, "no scan flops")
    print("note: scan chains are not checked, since they are stitched after this stage")

    return result.failures


# Clock tree cells: their output pins, and the input that carries the clock
CLOCK_OUTPUTS = ("Y", "GCLK")
CLOCK_INPUTS = ("A", "CLK")
CHAIN_LINK_MAX = 20.0


def clock_ports(nets):
    """The clock port at the root of each net, traced back through buffers, inverters and clock gates."""
    driver = {}
    inputs = {}
    ports = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                ports[net] = pin
            elif pin in CLOCK_OUTPUTS:
                driver[net] = inst
            elif pin in CLOCK_INPUTS:
                inputs.setdefault(inst, {})[pin] = net

    def root(net):
        for _ in range(64):
            if net in driver:
                pins = inputs.get(driver[net], {})
                net = next((pins[pin] for pin in CLOCK_INPUTS if pin in pins), None)
            elif net in ports:
                return ports[net]
            else:
                return None
        return None

    return root


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                chains.append([])
            elif chains:
                chains[-1].append(words[0])
            else:
                raise SystemExit(f"{path}: a flop before the first chain")
    return chains


def check_chains(design, chains, settings):
    """Scan chains of the final layout: count, every scan flop once, the register port clock's flops in the last
    chain alone, balanced lengths, links between near neighbours, and no chain ending on a synchronizer's first
    stage."""
    result = Check()
    expect = result.expect
    result.key = "floorplan_chains"
    count = int(settings["SCAN_CHAINS"])
    expect(len(chains) == count, f"{len(chains)} chains, not {count}")
    if not chains:
        return result.failures

    components = {c["name"]: c for c in design["components"]}
    scan = {name for name, c in components.items() if c["master"].startswith(settings["SCAN_CELL"] + "_")}
    listed = [name for chain in chains for name in chain]
    unknown = [name for name in listed if name not in scan]
    expect(not unknown, f"{len(unknown)} chain members are no scan flops of the layout, such as {unknown[:3]}")
    doubled = len(listed) - len(set(listed))
    expect(not doubled, f"{doubled} flops stand in more than one chain")
    left_out = sorted(scan - set(listed))
    expect(not left_out, f"{len(left_out)} scan flops are in no chain, such as {left_out[:3]}")

    # Clock domains, from each flop's clock net back to its port
    root = clock_ports(design["nets"])
    clock_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if pin == "CLK" and inst in scan:
                clock_net[inst] = net
    domains = [{root(clock_net.get(name)) for name in chain} for chain in chains]
    expect(domains[-1] == {"reg_clk"}, f"the last chain is clocked by {sorted(map(str, domains[-1]))}, not reg_clk alone")
    for index, domain in enumerate(domains[:-1]):
        expect(domain == {"clk"}, f"chain {index} is clocked by {sorted(map(str, domain))}, not clk alone")

    core = [len(chain) for chain in chains[:-1]]
    if core:
        expect(max(core) - min(core) <= 1, f"core clock chains hold {min(core)} to {max(core)} flops")
        print(f"chains: {len(chains)}, {min(core)} to {max(core)} flops on clk, {len(chains[-1])} on reg_clk")

    for index, chain in enumerate(chains):
        placed = [components[name] for name in chain if name in components]
        links = [abs(a["x"] - b["x"]) + abs(a["y"] - b["y"]) for a, b in zip(placed, placed[1:])]
        mean = sum(links) / len(links) if links else 0.0
        expect(mean <= CHAIN_LINK_MAX,
               f"chain {index} links flops {mean:.1f} um apart on average, over {CHAIN_LINK_MAX:g} um")
        if chain:
            expect("first_stage" not in chain[-1], f"chain {index} ends on the synchronizer stage {chain[-1]}")
    return result.failures


def read_pending(path):
    """Rows of the pending list under this check's own keys, which have no colon."""
    pending = {}
    if os.path.exists(path):
        with open(path) as rows:
            for row in rows:
                words = row.split(None, 1)
                if words and words[0].startswith("floorplan_"):
                    pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one a row, key first")
    parser.add_argument("--chains", help="scan chain list of the final layout; checks the chains alone")
    arguments = parser.parse_args()

    names = ["DIE_SIZE", "NOTCH_SIZE", "CORE_MARGIN", "MACRO_CHANNEL", "MACRO_HALO", "POINT_PIN_SPAN",
             "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "UTILIZATION_MAX", "SCAN_CELL"]
    if arguments.chains:
        names = ["SCAN_CELL", "SCAN_CHAINS"]
    missing = [name for name in names if name not in os.environ]
    if missing:
        sys.exit(f"check_floorplan: settings {missing} are not set (run it through make)")
    settings = {name: os.environ[name] for name in names}

    pending = read_pending(arguments.pending)
    if arguments.chains:
        failures = check_chains(read_def(arguments.def_file, with_nets=True), read_chains(arguments.chains), settings)
    else:
        failures = check(read_def(arguments.def_file), settings, read_sizes(arguments.lef))
    failed = 0
    for key, message in failures:
        if key in pending:
            print(f"OPEN {key}: {message} (pending: {pending[key]})")
        else:
            print(f"FAIL {key}: {message}")
            failed += 1
    open_keys = {key for key, message in failures}
    for key in sorted(set(pending) - open_keys):
        print(f"FAIL {key}: listed as pending, but nothing under it fails")
        failed += 1
    name = "scan chain check" if arguments.chains else "floorplan check"
    print(f"{name}: {'FAIL' if failed else 'PASS'} ({failed} failures, {len(failures) - failed} open)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
