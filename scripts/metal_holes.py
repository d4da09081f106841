#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# Minimum enclosed area of each routing layer in um2 (sky130 rules m1.7, m2.7, m3.7 and m4.7)
MIN_HOLE_AREA = {"met1": 0.14, "met2": 0.14, "met3": 0.2, "met4": 0.2}
NET_PROPERTY = "net"

parser = argparse.ArgumentParser(description="Find holes in routing metal under the minimum enclosed area "
                                             "and write a Tcl patch that fills each with its net's metal")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", dest="patch", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True)
args = parser.parse_args()

problems = []
for path in [args.def_file, args.tech, *args.lef]:
    if not Path(path).is_file():
        problems.append(f"FAIL inputs: {path} is missing")
if problems:
    sys.exit("\n".join(problems))

# READ THE DEF
# Cells come from their LEF pins and obstructions, wires carry their net's name
technology = db.Technology.technology_from_xml(Path(args.tech).read_text())
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.net_property_name = NET_PROPERTY
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
dbu = layout.dbu

layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    for name in MIN_HOLE_AREA:
        if info.name == name or info.name.startswith(name + "."):
            layers.setdefault(name, []).append(index)
missing = sorted(set(MIN_HOLE_AREA) - set(layers))
if missing:
    sys.exit(f"FAIL layers: the DEF read gives no shapes layer for {', '.join(missing)}")


def nets_around(indexes, box):
    nets, unnamed = set(), 0
    for index in indexes:
        for shape in top.shapes(index).each_touching(box):
            net = shape.property(NET_PROPERTY)
            if net is None:
                unnamed += 1
            else:
                nets.add(str(net))
    return nets, unnamed


# HOLES BY LAYER
patches, found = [], 0
for name, indexes in sorted(layers.items()):
    metal = db.Region()
    for index in indexes:
        metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    limit = MIN_HOLE_AREA[name] / dbu / dbu
    for hole in metal.holes().merged().each():
        if hole.area() >= limit:
            continue
        found += 1
        box = hole.bbox()
        nets, unnamed = nets_around(indexes, box.enlarged(1, 1))
        where = f"{name} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f}), {hole.area() * dbu * dbu:.4f} um2"
        if len(nets) != 1:
            problems.append(f"FAIL hole_nets: {where} is bordered by {len(nets)} named nets ({', '.join(sorted(nets))}) "
                            f"and {unnamed} unnamed shapes")
            continue
        net = nets.pop()
        print(f"hole {where}, net {net}")
        for part in db.Region(hole).decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            if not part.is_box():
                problems.append(f"FAIL hole_shape: {where} does not split into rectangles")
                break
            rect = part.bbox()
            patches.append(f"fill_hole {{{net}}} {name} {rect.left * dbu:.3f} {rect.bottom * dbu:.3f} "
                           f"{rect.right * dbu:.3f} {rect.top * dbu:.3f}")

if problems:
    print("\n".join(problems))
    sys.exit(f"metal_holes: {len(problems)} problems, no patch written")

Path(args.patch).write_text("".join(line + "\n" for line in patches))
print(f"metal_holes: {found} holes under the minimum enclosed area, {len(patches)} rectangles in {args.patch}")
