#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL_LAYERS = range(67, 73)  # li1 to met5
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

problems = []


def problem(name, detail):
    problems.append(f"FAIL {name}: {detail}")


def stop_on_problems(partial=None):
    if problems:
        if partial is not None:
            partial.unlink(missing_ok=True)
        print("\n".join(problems))
        sys.exit(f"stream_gds: {len(problems)} problems, no GDS written")


def listed(names, limit=10):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def section(text, name):
    found = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    return found[0] if found else ""


# DEF AND LEF CONTENTS
def lef_names(paths):
    macros, vias, routing_layers = set(), set(), 0
    for path in paths:
        text = Path(path).read_text()
        macros.update(re.findall(r"^\s*MACRO\s+(\S+)", text, re.M))
        vias.update(re.findall(r"^VIA\s+(\S+)", text, re.M))
        routing_layers += len(re.findall(r"^\s*TYPE\s+ROUTING\s*;", text, re.M))
    return macros, vias, routing_layers


def def_contents(path):
    text = Path(path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M)

    masters = Counter()
    for statement in section(text, "COMPONENTS").split(";")[1:]:
        words = statement.split()
        if words and words[0] == "-":
            masters[words[2]] += 1

    defined_vias = set()
    for statement in section(text, "VIAS").split(";")[1:]:
        words = statement.split()
        if words and words[0] == "-":
            defined_vias.add(words[1])

    # A via follows the last point of a wire, after an optional mask, and may be an array
    vias = Counter()
    routing = section(text, "SPECIALNETS") + section(text, "NETS")
    for statement in routing.split(";"):
        words = statement.split()
        for at, word in enumerate(words[:-1]):
            if word != ")":
                continue
            name_at = at + 3 if words[at + 1] == "MASK" else at + 1
            name = words[name_at] if name_at < len(words) else ")"
            if name in ("(", ")", "NEW", "+", "RECT", "VIRTUAL"):
                continue
            count = 1
            if words[name_at + 1:name_at + 2] == ["DO"]:
                count = int(words[name_at + 2]) * int(words[name_at + 4])
            vias[name] += count

    return (design[1] if design else None), masters, defined_vias, vias


# LIBRARY CLASHES
def same_cell(first, second):
    layout_a, layout_b = first.layout(), second.layout()
    for index in layout_a.layer_indexes():
        info = layout_a.get_info(index)
        other = layout_b.find_layer(info.layer, info.datatype)
        region_a = db.Region(first.shapes(index))
        region_b = db.Region(second.shapes(other)) if other is not None else db.Region()
        if not (region_a ^ region_b).is_empty():
            return False

    def children(cell):
        return sorted((instance.cell.name, str(instance.cell_inst)) for instance in cell.each_inst())

    return children(first) == children(second)


def check_clashes(paths, own_cells):
    seen = {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in own_cells:
                problem("library_cells", f"{path} holds a cell {cell.name}, which the DEF makes itself")
            elif cell.name not in seen:
                seen[cell.name] = (path, library, cell)
            elif not same_cell(seen[cell.name][2], cell):
                problem("library_cells", f"cell {cell.name} differs between {seen[cell.name][0]} and {path}")


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("gds_file", metavar="GDS")
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, then cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell and macro layouts")
args = parser.parse_args()

start = time.time()
for path in [args.def_file, args.tech, *args.lef, *args.gds]:
    if not Path(path).is_file():
        problem("inputs", f"{path} is missing")
stop_on_problems()

# DEF AGAINST THE LEFS
lef_macros, lef_vias, routing_layers = lef_names(args.lef)
design, def_masters, def_defined_vias, def_vias = def_contents(args.def_file)
if routing_layers == 0:
    problem("technology", "no LEF given defines a routing layer")
if design != args.top:
    problem("design", f"{args.def_file} holds design {design}, not {args.top}")
if set(def_masters) - lef_macros:
    problem("lef_macros", f"no LEF defines {listed(set(def_masters) - lef_macros)}")
if set(def_vias) - def_defined_vias - lef_vias:
    problem("vias", f"neither the DEF nor a LEF defines {listed(set(def_vias) - def_defined_vias - lef_vias)}")

# READ THE DEF
# LEF paths in the technology file count from the DEF's folder, and a via whose LEF is not found
# is dropped with only a warning. The LEFs are therefore given here with absolute paths.
technology = db.Technology.technology_from_xml(Path(args.tech).read_text())
options = technology.load_layout_options
lefdef = options.lefdef_config
layer_map = lefdef.layer_map.dup()
lefdef.lef_files = [str(Path(path).resolve()) for path in args.lef]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2  # every cell is left empty for its GDS
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
via_prefix = lefdef.via_cellname_prefix
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(args.def_file, options)

# A layer missing from the map is given a free GDS number without a warning
unmapped = [layout.get_info(index).name for index in layout.layer_indexes()
            if not layer_map.is_mapped(db.LayerInfo(layout.get_info(index).name))]
if unmapped:
    problem("layers", f"the technology's layer map has no entry for {listed(unmapped)}")
own_cells = {cell.name for cell in layout.each_cell() if not cell.is_ghost_cell()}

# MERGE THE CELL LAYOUTS
# Cells are merged by name, so a name that two libraries share must hold the same layout.
# Reading a library fills the empty cells of that name and adds nothing to the others.
check_clashes(args.gds, own_cells)
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in args.gds:
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.name != args.top:
        layout.prune_cell(cell.cell_index(), -1)

# PIN SHAPES ON THE DRAWING DATATYPE
pin_shapes = 0
if layout.has_cell(args.top):
    top = layout.cell(args.top)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
            drawing = layout.layer(info.layer, DRAWING_DATATYPE)
            for shape in top.shapes(index).each(db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths):
                top.shapes(drawing).insert(shape)
                pin_shapes += 1

# WRITE
partial = Path(args.gds_file + ".part")
partial.parent.mkdir(parents=True, exist_ok=True)
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.write_context_info = False
save.gds2_write_timestamps = False
layout.write(str(partial), save)

# CHECK THE WRITTEN FILE
written = db.Layout()
written.read(str(partial))
tops = [cell.name for cell in written.top_cells()]
if tops != [args.top]:
    problem("top_cell", f"the GDS has top cells {listed(tops)}, not {args.top} alone")

empty = [cell.name for cell in written.each_cell() if cell.is_ghost_cell() or cell.bbox().empty()]
if empty:
    problem("cell_layouts", f"no layout for {listed(empty)}")

placed = Counter()
if written.has_cell(args.top):
    for instance in written.cell(args.top).each_inst():
        placed[instance.cell.name] += instance.size()
placed_vias = Counter({name[len(via_prefix):]: count for name, count in placed.items() if name.startswith(via_prefix)})
placed_cells = placed - Counter({via_prefix + name: count for name, count in placed_vias.items()})
for kind, expected, found in (("cell_count", def_masters, placed_cells), ("via_count", def_vias, placed_vias)):
    differences = [f"{name} {expected[name]} in the DEF, {found[name]} in the GDS"
                   for name in sorted(set(expected) | set(found)) if expected[name] != found[name]]
    if differences:
        problem(kind, "; ".join(differences[:10]) + (f" and {len(differences) - 10} more" if len(differences) > 10 else ""))

stop_on_problems(partial)
os.replace(partial, args.gds_file)

print(f"{args.gds_file}: top cell {args.top}, {sum(placed_cells.values())} instances of {len(placed_cells)} cells, "
      f"{sum(placed_vias.values())} vias of {len(placed_vias)} kinds, {pin_shapes} pin shapes copied to "
      f"datatype {DRAWING_DATATYPE}, {time.time() - start:.0f} s")
