#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

NUMBER = r"(-?\d+(?:\.\d*)?)"
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
WIRE = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)(.*?)"
                  r"(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE)\b|$)", re.S)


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
    for path in paths:
        text = read_text(path)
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
                pins[pin] = shape_center(geometry)
            masters[name] = {"size": tuple(map(float, size.groups())),
                             "origin": tuple(map(float, origin.groups())) if origin else (0.0, 0.0),
                             "block": bool(kind and kind.group(1) == "BLOCK"), "pins": pins}
    return layers, masters


def shape_center(geometry):
    xs, ys = [], []
    for shape in re.findall(r"\b(?:RECT|POLYGON)\s+(?:MASK\s+\d+\s+)?([-\d.\s]+);", geometry):
        values = list(map(float, shape.split()))
        xs += values[0::2]
        ys += values[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2) if xs else None


# DEF
def statements(text, section):
    match = re.search(rf"^[ \t]*{section}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{section}\b", text, re.M | re.S)
    if not match:
        raise ReadError(f"no {section} section")
    items = [item.strip() for item in match.group(2).split(";") if item.strip()]
    strays = [item for item in items if not item.startswith("-")]
    if strays:
        raise ReadError(f"{section}: cannot read '{strays[0][:60]}'")
    if len(items) != int(match.group(1)):
        raise ReadError(f"{section}: {len(items)} statements where the header says {match.group(1)}")
    return items


def read_def(path, masters):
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
              "tracks": {}, "components": {}, "pins": {}, "nets": [], "straps": {}}

    for axis, start, count, step, layer in re.findall(
            r"^\s*TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        design["tracks"][axis, layer] = (int(start), int(count), int(step))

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
    return design


# PLACES
def pin_point(design, masters, net, component, pin):
    if component == "PIN":
        if pin not in design["pins"]:
            raise ReadError(f"net {net}: I/O pin {pin} is missing or not placed")
        return design["pins"][pin]
    if component not in design["components"]:
        raise ReadError(f"net {net}: no component {component}")
    master_name, placement = design["components"][component]
    master = masters[master_name]
    local = master["pins"].get(pin.replace("\\", ""))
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


def macro_boxes(design, masters):
    boxes = {}
    for name, (master_name, placement) in design["components"].items():
        master = masters[master_name]
        if not master["block"]:
            continue
        if placement is None:
            raise ReadError(f"macro {name} is not placed")
        x, y, orientation = placement
        width, height = (round(value * design["units"]) for value in master["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    if not boxes:
        raise ReadError("the DEF places no macro of CLASS BLOCK")
    return boxes


def net_boxes(design, masters):
    boxes = []
    for net, pairs in design["nets"]:
        points = [pin_point(design, masters, net, component, pin) for component, pin in pairs]
        if len(points) > 1:
            boxes.append((min(x for x, _ in points), min(y for _, y in points),
                          max(x for x, _ in points), max(y for _, y in points)))
    return boxes


def spans(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low < merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


# CUTS
def cut_lines(macros):
    cuts = []
    for along, kind in ((0, "row"), (1, "column")):
        across = 1 - along
        for number, (low, high) in enumerate(spans((box[across], box[across + 2]) for box in macros.values()), 1):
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
    crossing_nets = [box for box in nets if box[across] < position < box[across + 2]]
    forced = {gap: sum(1 for box in crossing_nets if gap[0] <= box[along] and box[along + 2] <= gap[1])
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
    return crossing, rows


# REPORT
def text_or_blank(value, form):
    return "" if value is None else format(value, form)


def print_table(title, cuts, crossing, units):
    print(title)
    print(f"{'cut':<10} {'at um':>8}  {'part':<21} {'width um':>9}" + "".join(f" {layer:>6}" for layer in crossing)
          + f" {'straps':>6} {'tracks':>6} {'nets':>6} {'nets/track':>10}")
    for cut in cuts:
        for index, row in enumerate(cut["rows"]):
            label = f"{cut['name']:<10} {cut['position'] / units:>8.2f}" if index == 0 else " " * 19
            print(f"{label}  {row['part']:<21} {text_or_blank(row['width'], '9.2f'):>9}"
                  + "".join(f" {text_or_blank(row['layers'].get(layer), 'd'):>6}" for layer in crossing)
                  + f" {text_or_blank(row['straps'], 'd'):>6} {text_or_blank(row['tracks'], 'd'):>6}"
                  + f" {row['nets']:>6} {text_or_blank(row['ratio'], '.2f'):>10}")
    print()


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
    parser = argparse.ArgumentParser(description="Nets against routing tracks across every macro row and column")
    parser.add_argument("def_file", metavar="DEF", help="placed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--layers", nargs="+", default=["met1-met4"], help="signal layers, names or ranges")
    parser.add_argument("--csv", required=True, help="table written as CSV")
    arguments = parser.parse_args()

    try:
        layers, masters = read_lefs(arguments.lef)
        signal_layers = signal_layer_names(arguments.layers, layers)
        design = read_def(arguments.def_file, masters)
        macros = macro_boxes(design, masters)
        nets = net_boxes(design, masters)
        cuts = cut_lines(macros)
        for cut in cuts:
            cut["crossing"], cut["rows"] = measure(cut, design, layers, signal_layers, macros, nets)
    except ReadError as error:
        print(f"cut_lines: {error}", file=sys.stderr)
        return 1

    units = design["units"]
    die = design["die"]
    rows = sum(1 for cut in cuts if cut["along"] == 0)
    print(f"{arguments.def_file}: design {design['name']}, die {(die[2] - die[0]) / units:.2f} x "
          f"{(die[3] - die[1]) / units:.2f} um, {len(macros)} macros (rows {rows}, columns {len(cuts) - rows}), "
          f"{len(nets)} nets with two or more pins")
    print("Tracks are the free signal tracks in the gaps between macros. Those under power straps and rails are "
          "left out and counted as straps. A gap's nets have every pin within the gap's span.")
    print()
    for along, title in ((0, "Horizontal cuts through the macro rows"), (1, "Vertical cuts through the macro columns")):
        chosen = [cut for cut in cuts if cut["along"] == along]
        print_table(title, chosen, chosen[0]["crossing"], units)

    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cut", "at_um", "part", "from_um", "to_um", "width_um"]
                        + [f"tracks_{layer}" for layer in signal_layers]
                        + ["strap_tracks", "tracks", "nets", "nets_per_track"])
        for cut in cuts:
            for row in cut["rows"]:
                writer.writerow([cut["name"], f"{cut['position'] / units:.3f}", row["part"],
                                 text_or_blank(row["from"], ".3f"), text_or_blank(row["to"], ".3f"),
                                 text_or_blank(row["width"], ".3f")]
                                + [text_or_blank(row["layers"].get(layer), "d") for layer in signal_layers]
                                + [text_or_blank(row["straps"], "d"), text_or_blank(row["tracks"], "d"), row["nets"],
                                   text_or_blank(row["ratio"], ".3f")])
    return 0


if __name__ == "__main__":
    sys.exit(main())
