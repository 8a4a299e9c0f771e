import collections
import re
import sys

import pya

# LAYOUT FROM DEF
# The LEF files and the layer map are given with their full paths. The technology file names them
# relative to the DEF's folder, and a LEF that is not found there only costs a warning and every via.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = layer_map
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
print(f"read {layout_def}: top cell {top.name}, {top.child_instances()} instances")

# CELL LAYOUTS
# The LEF abstracts are emptied and filled again from the kit's GDS. Via cells are the DEF's own.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split(","):
    print(f"reading {path}")
    layout.read(path)

# Only the tree under the design's cell is kept, which drops the libraries' unused cells.
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# The SRAMs' bit cells are empty in the kit's GDS, as in the platform's GDS_ALLOW_EMPTY.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = []
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        errors.append(f"cell {cell.name} has no layout")
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        errors.append(f"cell {cell.name} is not placed")

# STREAM COUNTS
# Every via that the DEF's wiring names must be an instance of its VIA_ cell in the top cell. The names
# are taken from the wiring alone, so that a via whose definition was lost still counts.
def_text = open(layout_def).read()
wiring = def_text[def_text.index("\nSPECIALNETS "):] if "\nSPECIALNETS " in def_text else \
    def_text[def_text.index("\nNETS "):]
def_vias = collections.Counter()
for name, columns, rows in re.findall(r"\)\s+([A-Za-z_][^\s()]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", wiring):
    if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
        def_vias[name] += int(columns or 1) * int(rows or 1)

gds_vias = collections.Counter()
for instance in final_top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        gds_vias[instance.cell.name[4:]] += instance.size()
for name in sorted(set(def_vias) | set(gds_vias)):
    print(f"via {name}: DEF {def_vias[name]}, GDS {gds_vias[name]}")
    if def_vias[name] != gds_vias[name]:
        errors.append(f"via {name}: {def_vias[name]} in the DEF, {gds_vias[name]} in the GDS")
print(f"vias: DEF {sum(def_vias.values())}, GDS {sum(gds_vias.values())}")
for cell in final.each_cell():
    if cell.name.startswith("VIA_") and cell.is_empty():
        errors.append(f"via {cell.name} has no layout")

# Every wire segment and patch of the DEF must be one shape on its layer's drawing datatype in the top
# cell, beside the port pins, which are drawn there too.
wiring_text = re.sub(r"\+ (?:SHAPE|MASK|STYLE) \w+", "", wiring)
def_wires = collections.Counter()
for name, body in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(\w+)([^;+]*?)(?=\bNEW\b|\+|;)",
                             wiring_text):
    if "RECT" in body:
        def_wires[name] += 1
    else:
        points = len(re.findall(r"\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)", body))
        def_wires[name] += max(points - 1, 0)

gds_layers = {}
for line in open(layer_map):
    fields = line.split()
    if len(fields) == 4 and fields[1].startswith("NET,"):
        gds_layers[fields[0]] = int(fields[2])
for name, number in gds_layers.items():
    drawn = final_top.shapes(final.layer(number, 0)).size()
    pins = final_top.shapes(final.layer(number, 2)).size()
    print(f"layer {name}: DEF {def_wires[name]} wires, GDS {drawn} shapes with {pins} pins")
    if drawn != def_wires[name] + pins:
        errors.append(f"layer {name}: {def_wires[name]} wires and {pins} pins in the DEF, {drawn} shapes in the GDS")

instance_count = 0
for instance in final_top.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        instance_count += instance.size()
component_count = int(re.search(r"^COMPONENTS (\d+) ;", def_text, re.M).group(1))
print(f"cell instances {instance_count}, DEF components {component_count}")
if instance_count != component_count:
    errors.append(f"{instance_count} cell instances for {component_count} DEF components")

for index in final.layer_indexes():
    info = final.get_info(index)
    shapes = final_top.shapes(index).size()
    if shapes:
        print(f"top cell layer {info.layer}/{info.datatype}: {shapes} shapes")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)

final.write(output)
print(f"wrote {output}")
