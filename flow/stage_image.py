import pya

# Layout picture of one stage: cell outlines, macros, the clock tree's
# buffers and gates (red), global-route overflow (blue) and the routing of
# the given layers.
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

cellview = view.active_cellview()
design = cellview.layout()
top = cellview.cell

# Clock buffers, trunk and gates as filled boxes on a layer of their own
marks = design.layer(pya.LayerInfo(1000, 0, "CLOCK"))
clock_cells = ("BUFx12f_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL", "BUFx8_ASAP7_75t_SL", "BUFx4_ASAP7_75t_SL", "ICGx4_ASAP7_75t_L")
count = 0
for instance in top.each_inst():
    if instance.cell.name in clock_cells:
        top.shapes(marks).insert(instance.bbox().enlarged(400, 400))
        count += 1
print("clock cells marked:", count)

# Global-route overflow from the router's congestion report, if one is given
overflow = design.layer(pya.LayerInfo(1001, 0, "OVERFLOW"))
if congestion:
    import re
    scale = 1.0 / design.dbu
    for match in re.finditer(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", open(congestion).read()):
        x0, y0, x1, y1 = (float(value) * scale for value in match.groups())
        top.shapes(overflow).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)).enlarged(600, 600))

routing = [name for name in layers.split(",") if name]
palette = {"OUTLINE": (0xa0a8b0, 1), "M4": (0xd08000, 0), "CLOCK": (0xe00000, 0), "OVERFLOW": (0x0000ff, 0)}
colours = [0x2060c0, 0x20a040, 0xc02080, 0x808000, 0x00a0a0, 0x6040c0]
for index, name in enumerate(routing):
    palette[name] = (colours[index % len(colours)], 1)

view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    base = layer.source.split("@")[0].split(" ")[0]
    if base.startswith("1000/0") or base.startswith("CLOCK"):
        base = "CLOCK"
    if base.startswith("1001/0") or base.startswith("OVERFLOW"):
        base = "OVERFLOW"
    layer.visible = base in palette
    if base in palette:
        layer.fill_color = palette[base][0]
        layer.frame_color = palette[base][0]
        layer.dither_pattern = palette[base][1]
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.save_image(png, 1600, 1040)
