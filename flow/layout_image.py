import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split(",")
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView(True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()

# Cell and macro outlines, macro pins and the M7 supply straps, without texts
layout_view = view.active_cellview().layout()
for cell in layout_view.each_cell():
    for index in layout_view.layer_indexes():
        shapes = cell.shapes(index)
        texts = [shape for shape in shapes.each(pya.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

palette = {"OUTLINE": (0x506070, 1), "M4": (0xd08000, 0), "M7": (0xb080c0, 1)}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    base = layer.source.split("@")[0].split(" ")[0]
    layer.visible = base in palette
    if base in palette:
        layer.fill_color = palette[base][0]
        layer.frame_color = palette[base][0]
        layer.dither_pattern = palette[base][1]
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.save_image(png, 1600, 1040)
