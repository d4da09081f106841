#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
import textwrap
from collections import Counter

NUMBER = r"(-?\d+(?:\.\d*)?)"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)(.*?)"
                  r"(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE)\b|$)", re.S)
ROW = re.compile(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
SUB_UNIT = re.compile(r"u_\w+(?:\[\d+\])?")
# Clock gate and synchronizer wrappers are cells of the unit around them, not sub-units
WRAPPER = re.compile(r"_(?:gate|sync)(?:\[\d+\])?$")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SHARED = "shared"
UNASSIGNED = "unassigned"
SCAN = "scan chain"


class ReadError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error.strerror}")
    return re.sub(r"(^|\s)#[^\n]*", r"\1", text)


def blocks(keyword, text):
    pattern = rf"^[ \t]*{keyword}[ \t]+(\S+)[ \t]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$"
    return re.finditer(pattern, text, re.M | re.S)


# LEF
def read_lefs(paths):
    layers = {}
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, body in (match.groups() for match in blocks("SITE", text)):
            size = re.search(rf"\bSIZE\s+{NUMBER}\s+BY\s+{NUMBER}", body)
            if size:
                sites[name] = tuple(map(float, size.groups()))
        for name, body in (match.groups() for match in blocks("LAYER", text)):
            if not re.search(r"\bTYPE\s+ROUTING\b", body):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            width = re.search(rf"^\s*WIDTH\s+{NUMBER}\s*;", body, re.M)
            spacing = (re.search(rf"^\s*SPACING\s+{NUMBER}", body, re.M)
                       or re.search(rf"SPACINGTABLE\s+PARALLELRUNLENGTH[\s\d.]*?WIDTH\s+{NUMBER}\s+{NUMBER}", body))
            if not (direction and width and spacing):
                raise ReadError(f"{path}: layer {name} lacks a direction, width or spacing")
            layers[name] = {"direction": direction.group(1), "width": float(width.group(1)),
                            "spacing": float(spacing.groups()[-1])}
        for name, body in (match.groups() for match in blocks("MACRO", text)):
            size = re.search(rf"\bSIZE\s+{NUMBER}\s+BY\s+{NUMBER}", body)
            if not size:
                raise ReadError(f"{path}: macro {name} has no size")
            origin = re.search(rf"\bORIGIN\s+{NUMBER}\s+{NUMBER}", body)
            kind = re.search(r"\bCLASS\s+(\w+)", body)
            pins = {}
            for pin, geometry in (match.groups() for match in blocks("PIN", body)):
                direction = re.search(r"\bDIRECTION\s+(\w+)", geometry)
                use = re.search(r"\bUSE\s+(\w+)", geometry)
                pins[pin] = {"center": shape_center(geometry), "direction": direction and direction.group(1),
                             "use": use.group(1) if use else "SIGNAL"}
            masters[name] = {"size": tuple(map(float, size.groups())),
                             "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0),
                             "block": bool(kind and kind.group(1) == "BLOCK"), "pins": pins}
    return layers, masters, sites


def shape_center(geometry):
    xs, ys = [], []
    for shape in re.findall(r"\b(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", geometry):
        values = list(map(float, shape.split()))
        xs += values[0::2]
        ys += values[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2) if xs else None


# DEF
def statements(text, section, required=True):
    match = re.search(rf"^[ \t]*{section}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{section}\b", text, re.M | re.S)
    if not match:
        if required:
            raise ReadError(f"no {section} section")
        return []
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    strays = [item for item in items if not item.startswith("-")]
    if strays:
        raise ReadError(f"{section}: cannot read '{strays[0][:60]}'")
    if len(items) != int(match.group(1)):
        raise ReadError(f"{section}: {len(items)} statements where the header says {match.group(1)}")
    return items


def read_def(path, masters, sites):
    text = read_text(path)
    units = re.search(r"\bUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design_name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    die = re.search(r"\bDIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not (units and die):
        raise ReadError(f"{path}: no UNITS or DIEAREA")
    corners = [tuple(map(int, point)) for point in POINT.findall(die.group(1))]
    design = {"name": design_name.group(1) if design_name else "?", "units": int(units.group(1)),
              "die": (min(x for x, _ in corners), min(y for _, y in corners),
                      max(x for x, _ in corners), max(y for _, y in corners)),
              "tracks": {}, "components": {}, "pins": {}, "directions": {}, "nets": [], "straps": {},
              "rows": [], "regions": {}, "groups": {}}

    for axis, start, count, step, layer in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        design["tracks"][axis, layer] = (int(start), int(count), int(step))

    for site, x, y, across, up, step_x, step_y in ROW.findall(text):
        if site not in sites:
            raise ReadError(f"row site {site} is in no LEF read")
        width, height = (round(value * design["units"]) for value in sites[site])
        x, y, across, up = int(x), int(y), int(across), int(up)
        design["rows"].append((x, y, x + (across - 1) * int(step_x or 0) + width,
                               y + (up - 1) * int(step_y or 0) + height))

    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        if len(fields) < 3:
            raise ReadError(f"COMPONENTS: cannot read '{item[:60]}'")
        name, master = fields[1:3]
        if master not in masters:
            raise ReadError(f"component {name}: master {master} is in no LEF read")
        placement = PLACEMENT.search(item)
        if placement and placement.group(3) not in ORIENTATIONS:
            raise ReadError(f"component {name}: unknown orientation {placement.group(3)}")
        if placement:
            placement = (int(placement.group(1)), int(placement.group(2)), placement.group(3))
        design["components"][name] = (master, placement)

    for item in statements(text, "PINS"):
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        if direction and len(item.split()) > 1:
            design["directions"][item.split()[1]] = direction.group(1)
        placement = PLACEMENT.search(item)
        if placement and len(item.split()) > 1:
            design["pins"][item.split()[1]] = (int(placement.group(1)), int(placement.group(2)))

    for item in statements(text, "NETS"):
        name, rest = (item[1:].split(None, 1) + ["", ""])[:2]
        connections = re.split(r"(?:^|\s)\+", rest, maxsplit=1)[0]
        pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
            raise ReadError(f"net {name}: cannot read '{connections.strip()[:60]}'")
        use = re.search(r"\+\s*USE\s+(\w+)", rest)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        design["nets"].append((name, pairs))

    for item in statements(text, "SPECIALNETS"):
        for layer, width, body in WIRE.findall(item):
            points = []
            for x, y in POINT.findall(body):
                previous = points[-1] if points else (None, None)
                points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            half = int(width) // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                if half and (x1, y1) != (x2, y2):
                    design["straps"].setdefault(layer, []).append(
                        (min(x1, x2) - (half if x1 == x2 else 0), min(y1, y2) - (half if y1 == y2 else 0),
                         max(x1, x2) + (half if x1 == x2 else 0), max(y1, y2) + (half if y1 == y2 else 0)))
        for layer, *box in re.findall(r"\+\s*RECT\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      item):
            design["straps"].setdefault(layer, []).append(tuple(map(int, box)))

    # Placement regions and their groups
    for item in statements(text, "REGIONS", required=False):
        name = item[1:].split()[0]
        points = [tuple(map(int, point)) for point in POINT.findall(item.split("+")[0])]
        if not points or len(points) % 2:
            raise ReadError(f"region {name}: cannot read its boxes")
        design["regions"][name] = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                                   for a, b in zip(points[0::2], points[1::2])]
    for item in statements(text, "GROUPS", required=False):
        head, _, options = item[1:].partition("+")
        name, *patterns = head.split()
        region = re.search(r"^\s*REGION\s+(\S+)", options)
        if region and region.group(1) not in design["regions"]:
            raise ReadError(f"group {name}: region {region.group(1)} is not in REGIONS")
        members = set()
        for pattern in patterns:
            if pattern in design["components"]:
                members.add(pattern)
                continue
            matcher = re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                                         for char in pattern) + "$")
            found = [component for component in design["components"] if matcher.match(component)]
            if not found:
                raise ReadError(f"group {name}: {pattern} matches no component")
            members.update(found)
        design["groups"][name] = {"region": region and region.group(1), "members": members}
    return design


# PLACES
def pin_point(design, masters, net, component, pin):
    if component == "PIN":
        if pin not in design["pins"]:
            raise ReadError(f"net {net}: I/O pin {pin} is missing or not placed")
        return design["pins"][pin]
    if component not in design["components"]:
        raise ReadError(f"net {net}: instance {component} is not in COMPONENTS")
    master_name, placement = design["components"][component]
    master = masters[master_name]
    local = master["pins"].get(pin.replace("\\", ""), {}).get("center")
    if placement is None or local is None:
        raise ReadError(f"net {net}: cannot place pin {pin} of {component} ({master_name})")
    x, y, orientation = placement
    units = design["units"]
    width, height = (round(value * units) for value in master["size"])
    px, py = (round((value + offset) * units) for value, offset in zip(local, master["origin"]))
    dx, dy = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
              "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px), "FW": (py, px),
              "FE": (height - py, width - px)}[orientation]
    return x + dx, y + dy


def cell_box(design, masters, component):
    master_name, placement = design["components"][component]
    if placement is None:
        raise ReadError(f"component {component} is not placed")
    x, y, orientation = placement
    width, height = (round(value * design["units"]) for value in masters[master_name]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_boxes(design, masters):
    boxes = {name: cell_box(design, masters, name) for name, (master_name, _) in design["components"].items()
             if masters[master_name]["block"]}
    if not boxes:
        raise ReadError("the DEF places no macro of CLASS BLOCK")
    return boxes


def net_boxes(design, masters):
    boxes = {}
    for net, pairs in design["nets"]:
        points = [pin_point(design, masters, net, component, pin) for component, pin in pairs]
        if len(points) > 1:
            boxes[net] = (min(x for x, _ in points), min(y for _, y in points),
                          max(x for x, _ in points), max(y for _, y in points))
    return boxes


def spans(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# UNITS
def ram_label(instance):
    base, _, index = instance.removeprefix("u_").partition("[")
    words = ["RAM" if word == "ram" else word for word in base.split("_")]
    return " ".join(words + [index.rstrip("]")] if index else words)


# A cell whose name has no unit gets None here
def name_units(design, masters):
    rams = {}
    for name, (master_name, _) in design["components"].items():
        if masters[master_name]["block"]:
            top = name.replace("\\", "").split(".")[0]
            rams[top] = ram_label(top) if top.startswith("u_") else top
    units = {}
    for name in design["components"]:
        path = name.replace("\\", "").split(".")
        if path[0] in rams:
            units[name] = rams[path[0]]
        elif len(path) < 2 or not path[0].startswith("u_"):
            units[name] = None
        elif len(path) > 2 and SUB_UNIT.fullmatch(path[1]) and not WRAPPER.search(path[1]):
            units[name] = f"{path[0]}.{path[1]}"
        else:
            units[name] = path[0]
    return units, set(rams.values())


def port_side(design, pin):
    x, y = design["pins"][pin]
    west, south, east, north = design["die"]
    distances = {"west": x - west, "east": east - x, "south": y - south, "north": north - y}
    return f"ports {min(distances, key=distances.get)}"


# Ends are (component, pin), with None as the component of a port
def connect(design, masters):
    connections = {}
    for net, pairs in design["nets"]:
        if len(pairs) < 2:
            continue
        drivers, loads = [], []
        for component, pin in pairs:
            if component == "PIN":
                direction = design["directions"].get(pin)
                end = (None, pin)
                driving = direction == "INPUT"
            else:
                if component not in design["components"]:
                    raise ReadError(f"net {net}: instance {component} is not in COMPONENTS")
                master_name = design["components"][component][0]
                direction = masters[master_name]["pins"].get(pin.replace("\\", ""), {}).get("direction")
                end = (component, pin)
                driving = direction == "OUTPUT"
            if direction not in ("INPUT", "OUTPUT"):
                where = f"port {pin}" if component == "PIN" else f"pin {pin} of {component}"
                raise ReadError(f"net {net}: {where} has direction {direction}, so its driver is unknown")
            (drivers if driving else loads).append(end)
        if len(drivers) != 1:
            names = ", ".join(f"{component or 'PIN'} {pin}" for component, pin in drivers)
            raise ReadError(f"net {net}: {len(drivers)} drivers" + (f" ({names})" if names else ""))
        connections[net] = (drivers[0], loads)
    return connections


# Classes that each cell reaches through cells without a unit, as bit masks
def reach(cells, neighbours):
    masks = {}
    for start in cells:
        if start in masks:
            continue
        masks[start] = None
        stack = [(start, iter(neighbours(start)))]
        mask = {start: 0}
        while stack:
            cell, pending = stack[-1]
            for step in pending:
                if isinstance(step, int):
                    mask[cell] |= step
                elif masks.get(step, 0) is None:
                    raise ReadError(f"combinational loop through {step}")
                elif step in masks:
                    mask[cell] |= masks[step]
                else:
                    masks[step] = None
                    mask[step] = 0
                    stack.append((step, iter(neighbours(step))))
                    break
            else:
                stack.pop()
                masks[cell] = mask.pop(cell)
                if stack:
                    mask[stack[-1][0]] |= masks[cell]
    return masks


def assign_units(design, masters, connections, scan_pins):
    named, rams = name_units(design, masters)
    classes = sorted({unit for unit in named.values() if unit}
                     | {port_side(design, pin) for pin in design["pins"]} | {SCAN})
    bit = {name: 1 << index for index, name in enumerate(classes)}

    # The scan stitch follows placement, not the data, so a scan input is a class of its own
    def end_step(end):
        component, pin = end
        if component is None:
            return bit[port_side(design, pin)]
        if pin in scan_pins:
            return bit[SCAN]
        return bit[named[component]] if named[component] else component

    outputs, inputs = {}, {}
    for net, (driver, loads) in connections.items():
        if driver[0] is not None:
            outputs.setdefault(driver[0], []).append(net)
        for component, _ in loads:
            if component is not None:
                inputs.setdefault(component, []).append(net)

    def forward(cell):
        for net in outputs.get(cell, []):
            for end in connections[net][1]:
                yield end_step(end)

    def backward(cell):
        for net in inputs.get(cell, []):
            yield end_step(connections[net][0])

    unnamed = sorted(cell for cell in set(outputs) | set(inputs) if not named[cell])
    masks = {"loads": reach(unnamed, forward), "drivers": reach(unnamed, backward)}

    # A cell takes the one unit that it reaches through its loads alone, else through its drivers
    # alone, else through both, where ports, RAMs and scan inputs are no unit and sub-units of one
    # unit give that unit. A cell that reaches several units is shared.
    def logic(mask):
        return [name for name in classes
                if mask & bit[name] and name not in rams and not name.startswith("ports ") and name != SCAN]

    def single(mask, alone):
        reached = logic(mask)
        if not reached or alone and len(reached) < bin(mask).count("1"):
            return None
        tops = {name.split(".")[0] for name in reached}
        return reached[0] if len(reached) == 1 else tops.pop() if len(tops) == 1 else None

    units = {cell: unit for cell, unit in named.items() if unit}
    how = Counter({"name": len(units)})
    for cell in unnamed:
        both = masks["loads"][cell] | masks["drivers"][cell]
        for rule, mask, alone in (("loads", masks["loads"][cell], True), ("drivers", masks["drivers"][cell], True),
                                  ("both", both, False)):
            unit = single(mask, alone)
            if unit:
                units[cell] = unit
                how[f"by {rule}"] += 1
                break
        else:
            units[cell] = SHARED if logic(both) else UNASSIGNED
            how[units[cell]] += 1
    return units, rams, how


def end_class(design, units, scan_pins, end):
    component, pin = end
    return port_side(design, pin) if component is None else SCAN if pin in scan_pins else units[component]


# Buffers and inverters, which have one signal input and one output
def buffer_cells(design, masters):
    kinds = {}
    for name, master in masters.items():
        directions = sorted(pin["direction"] for pin in master["pins"].values()
                            if pin["use"] not in ("POWER", "GROUND"))
        kinds[name] = not master["block"] and directions == ["INPUT", "OUTPUT"]
    return {name for name, (master_name, _) in design["components"].items() if kinds[master_name]}


# Buffers and inverters are looked through, so that a net joins the cells, SRAM pins and ports of
# its whole buffer tree, and takes the name of the net at the tree's root.
def summarize_nets(design, masters, units, rams, connections, scan_pins):
    buffers = buffer_cells(design, masters)
    output_net, input_net = {}, {}
    for net, (driver, loads) in connections.items():
        if driver[0] in buffers:
            output_net[driver[0]] = net
        for component, _ in loads:
            if component in buffers:
                input_net[component] = net

    def root(net):
        seen = {net}
        while connections[net][0][0] in input_net:
            net = input_net[connections[net][0][0]]
            if net in seen:
                raise ReadError(f"buffer loop through net {net}")
            seen.add(net)
        return net

    below = {}

    def classes_below(net):
        if net not in below:
            below[net] = None
            found = set()
            for end in connections[net][1]:
                found |= load_classes(end)
            below[net] = frozenset(found)
        elif below[net] is None:
            raise ReadError(f"buffer loop through net {net}")
        return below[net]

    def load_classes(end):
        following = output_net.get(end[0])
        return classes_below(following) if following else {end_class(design, units, scan_pins, end)}

    summary = {}
    for net, (driver, loads) in connections.items():
        source_net = root(net)
        summary[net] = {"root": source_net,
                        "driver": end_class(design, units, scan_pins, connections[source_net][0]),
                        "loads": [(end, load_classes(end)) for end in loads]}
    return summary


# A net counts once, from its driver's class to the classes behind its loads beyond the cut
def breakdown(cut, nets, design, masters, connections, summary, rams):
    across, position = 1 - cut["along"], cut["position"]

    def beyond(net, end):
        point = pin_point(design, masters, net, end[0] or "PIN", end[1])
        return point[across] > position

    pairs = Counter()
    buses = {}
    sram = unplaced = 0
    for net in nets:
        found = summary[net]
        side = beyond(net, connections[net][0])
        reached = set().union(*(classes for end, classes in found["loads"] if beyond(net, end) != side))
        ends = reached | {found["driver"]}
        pairs[found["driver"], " + ".join(sorted(reached))] += 1
        sram += bool(ends & rams)
        unplaced += bool(ends & {SHARED, UNASSIGNED})
        bit = BUS_BIT.match(found["root"].replace("\\", ""))
        if bit:
            bus = buses.setdefault(bit.group(1), {"bits": set(), "nets": 0, "units": set()})
            bus["bits"].add(int(bit.group(2)))
            bus["nets"] += 1
            bus["units"] |= ends
    named = [{"name": f"{name}[{max(bus['bits'])}:{min(bus['bits'])}]", "width": len(bus["bits"]),
              "nets": bus["nets"], "units": sorted(bus["units"])} for name, bus in buses.items()]
    return {"pairs": sorted(pairs.items(), key=lambda item: (-item[1], item[0])),
            "buses": sorted(named, key=lambda bus: (-bus["width"], bus["name"])),
            "sram": sram, "unplaced": unplaced, "bus_nets": sum(bus["nets"] for bus in buses.values())}


# CUTS
def cut_lines(macros):
    cuts = []
    for along, kind in ((0, "row"), (1, "column")):
        across = 1 - along
        found = spans((box[across], box[across + 2]) for box in macros.values())
        # Rows are numbered north to south, columns west to east
        if kind == "row":
            found.reverse()
        for number, (low, high) in enumerate(found, 1):
            cuts.append({"name": f"{kind} {number}", "along": along, "position": (low + high) // 2})
    return cuts


def measure(cut, design, layers, signal_layers, macros, nets):
    along, across, position = cut["along"], 1 - cut["along"], cut["position"]
    die_low, die_high = design["die"][along], design["die"][along + 2]
    covered = spans((box[along], box[along + 2]) for box in macros.values()
                    if box[across] < position < box[across + 2])
    edges = [die_low] + [edge for span in covered for edge in span] + [die_high]
    gaps = [(low, high) for low, high in zip(edges[0::2], edges[1::2]) if high > low]

    # Tracks across the line
    axis, direction = ("X", "VERTICAL") if along == 0 else ("Y", "HORIZONTAL")
    crossing = [layer for layer in signal_layers if layers[layer]["direction"] == direction]
    free = {gap: {} for gap in gaps}
    lost = dict.fromkeys(gaps, 0)
    for layer in crossing:
        if (axis, layer) not in design["tracks"]:
            raise ReadError(f"no TRACKS {axis} on {layer}")
        start, count, step = design["tracks"][axis, layer]
        clearance = (layers[layer]["width"] / 2 + layers[layer]["spacing"]) * design["units"]

        # A track is lost when a wire on it would come closer than the spacing to a macro or strap
        def blocked(low, high):
            first = math.floor((low - clearance - start) / step) + 1
            return set(range(max(first, 0), min(math.ceil((high + clearance - start) / step), count)))

        under_macros = set().union(*(blocked(low, high) for low, high in covered))
        straps = [box for box in design["straps"].get(layer, []) if box[across] <= position <= box[across + 2]]
        under_straps = set().union(*(blocked(box[along], box[along + 2]) for box in straps))
        for low, high in gaps:
            tracks = set(range(max(math.ceil((low - start) / step), 0),
                               min(math.floor((high - start) / step) + 1, count))) - under_macros
            free[low, high][layer] = len(tracks - under_straps)
            lost[low, high] += len(tracks & under_straps)

    # Nets across the line
    crossing_nets = [net for net, box in nets.items() if box[across] < position < box[across + 2]]
    forced = {gap: sum(1 for net in crossing_nets if gap[0] <= nets[net][along] and nets[net][along + 2] <= gap[1])
              for gap in gaps}

    units = design["units"]
    rows = [{"part": "whole line", "from": die_low / units, "to": die_high / units,
             "width": sum(high - low for low, high in gaps) / units,
             "layers": {layer: sum(free[gap][layer] for gap in gaps) for layer in crossing},
             "straps": sum(lost.values()), "nets": len(crossing_nets)}]
    for gap in gaps:
        rows.append({"part": f"gap {gap[0] / units:.2f}-{gap[1] / units:.2f}", "from": gap[0] / units,
                     "to": gap[1] / units, "width": (gap[1] - gap[0]) / units, "layers": free[gap],
                     "straps": lost[gap], "nets": forced[gap]})
    rows.append({"part": "other nets", "from": None, "to": None, "width": None, "layers": {}, "straps": None,
                 "nets": len(crossing_nets) - sum(forced.values())})
    for row in rows:
        row["tracks"] = sum(row["layers"].values()) if row["layers"] else None
        row["ratio"] = None if row["tracks"] is None else (
            row["nets"] / row["tracks"] if row["tracks"] else math.inf if row["nets"] else 0.0)
    return crossing, rows, crossing_nets


# DENSITY
def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0


# Parts between neighbouring cuts, also within the spine between the macro columns, and the two
# sides of each row cut
def density_parts(design, cuts, macros):
    west, south, east, north = design["die"]
    rows = [(cut["name"], cut["position"]) for cut in cuts if cut["along"] == 0]
    columns = [(cut["name"], cut["position"]) for cut in cuts if cut["along"] == 1]
    bands = list(zip([("north edge", north)] + rows, rows + [("south edge", south)]))
    strips = [(f"{left} to {right}", low, high)
              for (left, low), (right, high) in zip([("west edge", west)] + columns, columns + [("east edge", east)])]
    macro_columns = spans((box[0], box[2]) for box in macros.values())
    spines = [("spine" if len(macro_columns) == 2 else f"spine {index}", low[1], high[0])
              for index, (low, high) in enumerate(zip(macro_columns, macro_columns[1:]), 1)]
    strips += spines + [("whole width", west, east)]
    parts = []
    for (top_name, top), (bottom_name, bottom) in bands:
        for strip, left, right in strips:
            parts.append({"part": f"{top_name} to {bottom_name}, {strip}", "band": f"{top_name} to {bottom_name}",
                          "strip": strip, "boxes": [(left, bottom, right, top)]})
    for name, position in rows:
        for strip, left, right in spines + [("whole width", west, east)]:
            for side, box in (("north", (left, position, right, north)), ("south", (left, south, right, position))):
                parts.append({"part": f"{side} of {name}, {strip}", "cut": name, "side": f"{side}, {strip}",
                              "boxes": [box]})
    return parts


def measure_density(design, masters, parts):
    cells = [cell_box(design, masters, name) for name, (master_name, _) in design["components"].items()
             if not masters[master_name]["block"]]
    scale = design["units"] ** 2
    for part in parts:
        row_area = sum(overlap(row, box) for row in design["rows"] for box in part["boxes"])
        cell_area = sum(overlap(cell, box) for cell in cells for box in part["boxes"])
        part["row_area"], part["cell_area"] = row_area / scale, cell_area / scale
        part["density"] = cell_area / row_area if row_area else None
    return parts


def region_parts(design, masters):
    parts = []
    for name, boxes in design["regions"].items():
        members = set().union(*(group["members"] for group in design["groups"].values() if group["region"] == name))
        outside = []
        for member in members:
            box = cell_box(design, masters, member)
            if sum(overlap(box, region) for region in boxes) < overlap(box, box):
                outside.append(member)
        member_area = sum(math.prod(masters[design["components"][member][0]]["size"]) for member in members)
        parts.append({"part": f"region {name}", "boxes": boxes, "members": len(members),
                      "member_area": member_area, "outside": len(outside)})
    return parts


# REPORT
def wrap(text):
    return textwrap.wrap(text, 118, break_on_hyphens=False)


def text_or_blank(value, form):
    return "" if value is None else format(value, form)


def track_table(title, cuts, crossing, units):
    lines = [title, f"{'cut':<10} {'at um':>8}  {'part':<21} {'width um':>9}"
             + "".join(f" {layer:>6}" for layer in crossing)
             + f" {'straps':>6} {'tracks':>6} {'nets':>6} {'nets/track':>10}"]
    for cut in cuts:
        for index, row in enumerate(cut["rows"]):
            label = f"{cut['name']:<10} {cut['position'] / units:>8.2f}" if index == 0 else " " * 19
            lines.append(f"{label}  {row['part']:<21} {text_or_blank(row['width'], '9.2f'):>9}"
                         + "".join(f" {text_or_blank(row['layers'].get(layer), 'd'):>6}" for layer in crossing)
                         + f" {text_or_blank(row['straps'], 'd'):>6} {text_or_blank(row['tracks'], 'd'):>6}"
                         + f" {row['nets']:>6} {text_or_blank(row['ratio'], '.2f'):>10}")
    return lines + [""]


def unit_tables(cuts, top):
    lines = []
    for cut in cuts:
        whole, found = cut["rows"][0], cut["units"]
        nets = whole["nets"]
        lines.append(f"{cut['name']}: {nets} nets on {whole['tracks']} tracks ({whole['ratio']:.2f} a track), "
                     f"{found['sram']} of them SRAM pin nets ({found['sram'] / max(nets, 1):.0%}), "
                     f"{found['unplaced']} with a shared or unassigned end")
        lines.append(f"  {'nets':>5}  driver -> loads")
        lines += [f"  {count:>5}  {driver} -> {loads}" for (driver, loads), count in found["pairs"][:top]]
        lines.append(f"  {'width':>5}  bus ({found['bus_nets']} of the nets carry a bus bit)")
        lines += [f"  {bus['width']:>5}  {bus['name']}: {', '.join(bus['units'])}" for bus in found["buses"][:top]]
        lines.append("")
    return lines


def density_table(parts, regions):
    def figure(part):
        return f"{part['density']:.2f}" if part["density"] is not None else "-"

    lines = wrap("Cell density: standard-cell area, taps included, over row area. The spine lies between "
                          "the macro columns, and each cut's sides are given for the spine and for the whole width.",
)
    for key, title in (("band", "part"), ("cut", "cut")):
        chosen = [part for part in parts if key in part]
        headings = list(dict.fromkeys(part["strip" if key == "band" else "side"] for part in chosen))
        width = max(len(heading) for heading in headings) + 2
        lines.append(f"{title:<22}" + "".join(f"{heading:>{width}}" for heading in headings))
        for name in dict.fromkeys(part[key] for part in chosen):
            lines.append(f"{name:<22}" + "".join(f"{figure(part):>{width}}" for part in chosen if part[key] == name))
        lines.append("")
    for part in regions:
        lines.append(f"{part['part']}: {part['cell_area']:.0f} um2 of cells on {part['row_area']:.0f} um2 of rows "
                     f"({figure(part)}). Its groups hold {part['members']} cells of {part['member_area']:.0f} um2, "
                     f"{part['outside']} of them not wholly inside it.")
    if not regions:
        lines.append("The DEF has no placement regions.")
    return lines + [""]


def write_csv(path, note, header, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# {note}\n")
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)


def signal_layer_names(names, layers):
    order = list(layers)
    chosen = []
    for name in names:
        first, _, last = name.partition("-")
        last = last or first
        if first not in layers or last not in layers:
            raise ReadError(f"unknown routing layer in {name}")
        chosen += order[order.index(first):order.index(last) + 1]
    return chosen


def main():
    parser = argparse.ArgumentParser(description="Nets against routing tracks across every macro row and column, "
                                                 "by unit, and the cell density between the cuts")
    parser.add_argument("def_file", metavar="DEF", help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--layers", nargs="+", default=["met1-met4"], help="signal layers, names or ranges")
    parser.add_argument("--csv", required=True, help="tracks and nets by cut, as CSV")
    parser.add_argument("--units-csv", help="nets by unit pair and bus for each cut, as CSV")
    parser.add_argument("--density-csv", help="cell density of each part and region, as CSV")
    parser.add_argument("--text", help="the printed tables, also written to this file")
    parser.add_argument("--scan-pins", nargs="+", default=["SCD"], help="scan data inputs of the scan flops")
    parser.add_argument("--top", type=int, default=8, help="unit pairs and buses printed for each cut")
    parser.add_argument("--note", help="first line of every file written, after a #")
    arguments = parser.parse_args()

    try:
        layers, masters, sites = read_lefs(arguments.lef)
        signal_layers = signal_layer_names(arguments.layers, layers)
        design = read_def(arguments.def_file, masters, sites)
        macros = macro_boxes(design, masters)
        nets = net_boxes(design, masters)
        connections = connect(design, masters)
        scan_pins = set(arguments.scan_pins)
        units, rams, how = assign_units(design, masters, connections, scan_pins)
        summary = summarize_nets(design, masters, units, rams, connections, scan_pins)
        cuts = cut_lines(macros)
        for cut in cuts:
            cut["crossing"], cut["rows"], crossing_nets = measure(cut, design, layers, signal_layers, macros, nets)
            cut["units"] = breakdown(cut, crossing_nets, design, masters, connections, summary, rams)
        parts = measure_density(design, masters, density_parts(design, cuts, macros))
        regions = measure_density(design, masters, region_parts(design, masters))
    except ReadError as error:
        print(f"cut_lines: {error}", file=sys.stderr)
        return 1

    units_per_um = design["units"]
    die = design["die"]
    rows = [cut for cut in cuts if cut["along"] == 0]
    columns = [cut for cut in cuts if cut["along"] == 1]
    note = arguments.note or f"Generated by scripts/cut_lines.py from {arguments.def_file}"
    lines = wrap(f"{arguments.def_file}: design {design['name']}, die {(die[2] - die[0]) / units_per_um:.2f} "
                          f"x {(die[3] - die[1]) / units_per_um:.2f} um, {len(macros)} macros (rows {len(rows)}, "
                          f"columns {len(columns)}), {len(nets)} nets with two or more pins")
    lines += wrap("Rows are numbered north to south, columns west to east. Tracks are the free signal tracks "
                           "in the gaps between macros. Those under power straps and rails are left out and counted "
                           "as straps. A gap's nets have every pin within the gap's span.") + [""]
    lines += track_table("Horizontal cuts through the macro rows", rows, rows[0]["crossing"], units_per_um)
    lines += track_table("Vertical cuts through the macro columns", columns, columns[0]["crossing"], units_per_um)
    lines += ["Nets across each cut by unit"] + wrap(
        "Registers keep their unit in their names. Every other cell takes the unit of all that it feeds, else of all "
        "that feeds it, through other such cells, else the one unit that both reach. Ports, RAMs and scan inputs are "
        "no unit, and sub-units of one unit give that unit. A cell that reaches several units is shared, and one "
        "that reaches none is unassigned. A net counts once, from its driver's unit to the units of its loads beyond "
        "the cut. Buffers and inverters are looked through, and a scan input is a load of its own class.")
    lines += [f"Cells: {how['name']} by name, {how['by loads']} by loads, {how['by drivers']} by drivers, "
              f"{how['by both']} by both, {how[SHARED]} shared, {how[UNASSIGNED]} unassigned", ""]
    lines += unit_tables(cuts, arguments.top)
    lines += density_table(parts, regions)
    print("\n".join(lines))

    try:
        if arguments.text:
            with open(arguments.text, "w") as stream:
                stream.write(f"# {note}\n" + "\n".join(lines) + "\n")
        write_csv(arguments.csv, note, ["cut", "at_um", "part", "from_um", "to_um", "width_um"]
                  + [f"tracks_{layer}" for layer in signal_layers]
                  + ["strap_tracks", "tracks", "nets", "nets_per_track"],
                  ([cut["name"], f"{cut['position'] / units_per_um:.3f}", row["part"],
                    text_or_blank(row["from"], ".3f"), text_or_blank(row["to"], ".3f"),
                    text_or_blank(row["width"], ".3f")]
                   + [text_or_blank(row["layers"].get(layer), "d") for layer in signal_layers]
                   + [text_or_blank(row["straps"], "d"), text_or_blank(row["tracks"], "d"), row["nets"],
                      text_or_blank(row["ratio"], ".3f")]
                   for cut in cuts for row in cut["rows"]))
        if arguments.units_csv:
            table = []
            for cut in cuts:
                found, nets_across = cut["units"], cut["rows"][0]["nets"]
                table.append([cut["name"], "nets", "whole line", "", nets_across, ""])
                table.append([cut["name"], "sram pin nets", "", "", found["sram"],
                              f"{found['sram'] / max(nets_across, 1):.3f}"])
                table.append([cut["name"], "shared or unassigned end", "", "", found["unplaced"],
                              f"{found['unplaced'] / max(nets_across, 1):.3f}"])
                table += [[cut["name"], "pair", driver, loads, count, f"{count / max(nets_across, 1):.3f}"]
                          for (driver, loads), count in found["pairs"]]
                table += [[cut["name"], "bus", bus["name"], " + ".join(bus["units"]), bus["nets"], bus["width"]]
                          for bus in found["buses"]]
            write_csv(arguments.units_csv, note,
                      ["cut", "kind", "driver_or_bus", "loads_or_units", "nets", "share_or_width"],
                      table)
        if arguments.density_csv:
            write_csv(arguments.density_csv, note,
                      ["part", "x_from_um", "y_from_um", "x_to_um", "y_to_um", "row_area_um2", "cell_area_um2",
                       "density", "group_cells", "group_area_um2", "group_cells_outside"],
                      ([part["part"]] + [f"{value / units_per_um:.3f}" for value in bounds(part["boxes"])]
                       + [f"{part['row_area']:.1f}", f"{part['cell_area']:.1f}", text_or_blank(part["density"], ".3f"),
                          part.get("members", ""), text_or_blank(part.get("member_area"), ".1f"),
                          part.get("outside", "")]
                       for part in parts + regions))
    except OSError as error:
        print(f"cut_lines: cannot write: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
