import pya
import re

# Cells that the ECO added: the patch's cone cells, its new registers, repair buffers and diodes
text = open(layout).read()
components = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
released = set(open(released_names).read().split())
new_cells = []
for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M):
    name, master, x, y = match.groups()
    if master.startswith("sg13g2_fill") or name.replace("\\", "") in released:
        continue
    new_cells.append((name, int(x), int(y)))
if not new_cells:
    raise RuntimeError("no new cell found in " + layout)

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
cellview = view.cellview(0)
layout_object = cellview.layout()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

# New cells as red squares of 6 um over outlines and the wiring of Metal2 to Metal4
marker = layout_object.layer(pya.LayerInfo(1000, 0, "ECO"))
top = cellview.cell
for name, x, y in new_cells:
    top.shapes(marker).insert(pya.DBox(x / units, y / units, x / units + 6, y / units + 6))
colours = {"OUTLINE": 0xb0b0b0, "Metal2": 0x9bc4e2, "Metal3": 0xa8d5a2, "Metal4": 0xe8c4a0, "ECO": 0xd00000}
view.add_missing_layers()
for layer in view.each_layer():
    name = layout_object.get_info(layer.layer_index()).name
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 0 if name == "ECO" else 5
        layer.visible = True
    else:
        layer.visible = False

xs = [x / units for _, x, _ in new_cells]
ys = [y / units for _, _, y in new_cells]
margin = 40
view.max_hier()
view.zoom_box(pya.DBox(min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin))
view.save_image(image, 1200, 1200)
print(f"{len(new_cells)} new cells in x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um")
