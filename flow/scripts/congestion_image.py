import csv

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout_object = view.cellview(0).layout()
top = view.cellview(0).cell

# Macros and pad cells block the lower layers, so their cells read as full; only the rows are shown.
blocked = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("RM_IHPSG13", "sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        blocked.insert(instance.bbox())

# Routing congestion of each global-routing cell, in three bands of percent used
bands = [("CONGESTION_70", 70.0, 0xf1c40f), ("CONGESTION_90", 90.0, 0xe67e22), ("CONGESTION_100", 100.0, 0xc0392b)]
indices = {name: layout_object.layer(pya.LayerInfo(name)) for name, _, _ in bands}
dbu = layout_object.dbu
with open(heatmap) as table:
    for row in csv.DictReader(table):
        value = float(row["value (%)"])
        chosen = None
        for name, limit, _ in bands:
            if value >= limit:
                chosen = name
        if chosen is None:
            continue
        box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
        centre = box.center().to_itype(dbu)
        if not blocked.interacting(pya.Region(pya.Box(centre, centre).enlarged(1, 1))).is_empty():
            continue
        top.shapes(indices[chosen]).insert(box)

colours = {"OUTLINE": 0x404040, "PLACEMENT_BLK": 0x2980b9}
colours.update({name: colour for name, _, colour in bands})
view.add_missing_layers()
for layer in view.each_layer():
    name = layout_object.get_info(layer.layer_index()).name
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 0
        layer.visible = True
    else:
        layer.visible = False

view.max_hier()
view.zoom_fit()
pixels = int(size) if "size" in globals() else 1600
view.save_image(image, pixels, pixels)
