# Stream the final DEF to GDS with the kit's cells, memories and hardened blocks merged in
import os
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

level = Path(os.environ["LEVEL_DIR"])
design = os.environ["DESIGN"]
platform = Path(os.environ["PLATFORM_DIR"])
lef_files = [str(Path(name).resolve()) for name in os.environ["LEF_FILES"].split()]
gds_files = os.environ["GDS_FILES"].split()
block_gds_files = os.environ.get("BLOCK_GDS_FILES", "").split()
def_file = level / "final.def"
gds_file = level / "final.gds"
def_text = def_file.read_text()

# The SRAMs hold a few empty placeholder cells
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr"
                           r"|POWER_ramtap|TAP|TAP_LR)$")
via_prefix = f"{design}_via_"
errors = []


def section(name):
    found = re.search(rf"^{name} .*?^END {name}$", def_text, re.M | re.S)
    return found[0] if found else ""


def fingerprint(cell):
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.bbox(), shapes, cell.child_instances()


# Reader set-up
# Every LEF is named with its full path. The technology file's own LEF list counts from the
# DEF's folder, and a via that the reader cannot find is left out with only a warning.
technology = db.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = str(platform / "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.via_cellname_prefix = via_prefix

layout = db.Layout()
layout.read(str(def_file), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_file} holds no cell {design}")

# Cells from their layouts
# The LEF abstracts are emptied and filled again from the GDS files, vias excepted. A cell
# that an earlier file brought already, as the SRAMs share their leaf cells and a block
# holds the kit's, is read again and must not change.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for name in gds_files + block_gds_files:
    incoming = db.Layout()
    incoming.read(name)
    if name in block_gds_files and layout.cell(incoming.top_cell().name) is None:
        errors.append(f"{name}: its top cell {incoming.top_cell().name} is not placed in {design}")
    known = {cell.name: fingerprint(cell) for cell in layout.each_cell()
             if not cell.is_empty() and incoming.cell(cell.name) is not None}
    layout.read(name, merge_options)
    for cell_name, before in known.items():
        if fingerprint(layout.cell(cell_name)) != before:
            errors.append(f"{name}: cell {cell_name} differs from the one read before")

# The design's tree alone
final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# Checks
top_cells = [cell.name for cell in final.top_cells()]
if top_cells != [design]:
    errors.append(f"top cells {top_cells}, expected only {design}")
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty() and not allowed_empty.match(cell.name))
if empty:
    errors.append(f"{len(empty)} cells without layout: {' '.join(empty[:20])}")

# Vias
# Each via that the DEF places, whatever defines it, must be an instance of a non-empty via cell.
placed_vias = Counter()
for name in ("NETS", "SPECIALNETS"):
    for via, columns, rows in re.findall(r"\) +([A-Za-z_][^\s;()]*)(?: +DO +(\d+) +BY +(\d+))?", section(name)):
        if via not in ("RECT", "MASK", "VIRTUAL"):
            placed_vias[via] += int(columns or 1) * int(rows or 1)
streamed_vias = Counter()
for instance in final_top.each_inst():
    cell = final.cell(instance.cell_index)
    if cell.name.startswith(via_prefix) and not cell.is_empty():
        streamed_vias[cell.name[len(via_prefix):]] += instance.size()
for via, count in sorted(placed_vias.items()):
    if streamed_vias[via] != count:
        errors.append(f"via {via}: {count} in the DEF, {streamed_vias[via]} in the GDS")
print(f"vias: {sum(placed_vias.values())} placed in the DEF, {sum(streamed_vias.values())} in the GDS")

# Pins
# The kit's LVS reads pin shapes on datatype 2 and their labels on datatype 25.
pin_names = re.findall(r"^\s*- (\S+) \+ NET ", section("PINS"), re.M)
labelled = set()
for index in final.layer_indexes():
    info = final.get_info(index)
    if info.datatype != 25:
        continue
    pin_shapes = db.Region(final_top.shapes(final.layer(info.layer, 2)))
    for shape in final_top.shapes(index).each(db.Shapes.STexts):
        spot = db.Box(shape.text.x - 1, shape.text.y - 1, shape.text.x + 1, shape.text.y + 1)
        if not pin_shapes.interacting(db.Region(spot)).is_empty():
            labelled.add(shape.text.string)
unlabelled = [name for name in pin_names if name not in labelled]
if unlabelled:
    errors.append(f"{len(unlabelled)} of {len(pin_names)} pins without a label on their pin shape: {' '.join(unlabelled[:20])}")
print(f"pins: {len(pin_names) - len(unlabelled)} of {len(pin_names)} labelled on their pin shapes")

if errors:
    print("\n".join(f"error: {line}" for line in errors))
    sys.exit(1)

save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(str(gds_file), save)
print(f"{gds_file}: top cell {design}, {final.cells()} cells, no empty cell")
