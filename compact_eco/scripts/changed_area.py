import sys

import pya

USAGE = ("usage: klayout -b -r compact_eco/scripts/changed_area.py -rd released=RELEASED -rd changed=CHANGED "
         "-rd image=PNG [-rd lefs=LEF,...] [-rd margin=10] [-rd size=1200] [-rd threads=4], "
         "with two DEF files (and the LEF files) or two GDS files")
WIRING = ["Metal1", "Via1", "Metal2", "Via2", "Metal3"]
GDS_ROLES = {(8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
             (189, 4): "OUTLINE"}
COLOURS = {"OUTLINE": 0xb0b0b0, "Metal1": 0xd8c8e8, "Via1": 0x707070, "Metal2": 0x9bc4e2, "Via2": 0x505050,
           "Metal3": 0xa8d5a2, "ADDED": 0xd00000, "REMOVED": 0x0050d0}


def stop(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# LAYOUTS
if any(name not in globals() for name in ("released", "changed", "image")):
    stop(USAGE)
is_def = released.lower().endswith((".def", ".def.gz"))
if is_def != changed.lower().endswith((".def", ".def.gz")):
    stop(f"{released} and {changed} must both be DEF or both GDS")
options = pya.LoadLayoutOptions()
if is_def:
    if "lefs" not in globals():
        stop(USAGE)
    options.lefdef_config.lef_files = lefs.split(",")
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.macro_resolution_mode = 1


def role(info):
    if is_def:
        return info.name
    return GDS_ROLES.get((info.layer, info.datatype))


layouts = []
for path in (released, changed):
    layout = pya.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        stop(f"cannot read {path}: {str(error).splitlines()[0]}")
    layouts.append(layout)


def layer_index(layout, name):
    indexes = [index for index in layout.layer_indexes() if role(layout.get_info(index)) == name]
    return indexes[0] if indexes else None


# ADDED AND REMOVED WIRING
# The XOR is deep, so that the cells are compared once. Its pieces are then split by the wiring that lies
# under them, which is read flat but only where the XOR is: the part on the changed layout was added, the
# part on the released one removed.
store = pya.DeepShapeStore()
store.threads = int(globals().get("threads", 4))
store.wants_all_cells = True
added = pya.Region()
removed = pya.Region()
for name in WIRING:
    indexes = [layer_index(layout, name) for layout in layouts]
    regions = [pya.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None else pya.Region()
               for layout, index in zip(layouts, indexes)]
    difference = (regions[0] ^ regions[1]).flatten()
    if difference.is_empty():
        continue
    local = []
    for layout, index in zip(layouts, indexes):
        local.append(pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), index, difference, True))
                     if index is not None else pya.Region())
    more, less = (difference & local[1]).merged(), (difference & local[0]).merged()
    added += more
    removed += less
    print(f"{name}: {more.count()} added ({more.area() * layouts[1].dbu ** 2:.3f} um2), "
          f"{less.count()} removed ({less.area() * layouts[1].dbu ** 2:.3f} um2)")
if added.is_empty() and removed.is_empty():
    stop(f"no wiring on {', '.join(WIRING)} differs between {released} and {changed}")

# PICTURE
# The changed layout is drawn with the added wiring in red and the removed wiring, which it no longer
# holds, in blue over it. Each difference also gets a frame 2 um outside it, so that a via or a short stub
# stays visible in a large window.
layout = layouts[1]
dbu = layout.dbu
top = layout.top_cell()
marks = {"ADDED": added, "REMOVED": removed}
for number, (name, region) in enumerate(marks.items()):
    shapes = top.shapes(layout.layer(pya.LayerInfo(1000 + number, 0, name)))
    shapes.insert(region)
    for polygon in region.each():
        box = polygon.bbox().enlarged(int(2 / dbu), int(2 / dbu))
        shapes.insert(pya.Path([box.p1, pya.Point(box.left, box.top), box.p2, pya.Point(box.right, box.bottom),
                                box.p1], int(0.3 / dbu)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.add_missing_layers()
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index())
    name = info.name if info.name in marks else role(info)
    if name in COLOURS:
        layer.fill_color = COLOURS[name]
        layer.frame_color = COLOURS[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0 if name in marks else 5
        layer.width = 2 if name in marks else 1
        layer.visible = True
    else:
        layer.visible = False

margin = float(globals().get("margin", 10))
window = (added + removed).bbox().to_dtype(dbu).enlarged(margin, margin)
view.max_hier()
view.zoom_box(window)
pixels = int(globals().get("size", 1200))
view.save_image(image, pixels, pixels)
print(f"{added.count()} added and {removed.count()} removed shapes in x {window.left:.1f} to {window.right:.1f} um, "
      f"y {window.bottom:.1f} to {window.top:.1f} um; wrote {image}")
