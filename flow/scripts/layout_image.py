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

# Cell outlines, the SRAMs' straps and the top-metal grid; the rest is hidden
colours = {
    "OUTLINE": 0x404040,
    "PLACEMENT_BLK": 0x2980b9,
    "Metal5": 0x8e44ad,
    "TopMetal1": 0xe67e22,
    "TopMetal2": 0xc0392b,
}
layout_object = view.cellview(0).layout()
for layer in view.each_layer():
    name = layout_object.get_info(layer.layer_index()).name
    if name in colours:
        layer.fill_color = colours[name]
        layer.frame_color = colours[name]
        layer.dither_pattern = 1 if name == "OUTLINE" else 5
        layer.visible = True
    else:
        layer.visible = False

view.max_hier()
view.zoom_fit()
pixels = int(size) if "size" in globals() else 1600
view.save_image(image, pixels, pixels)
