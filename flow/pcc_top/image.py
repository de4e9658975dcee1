import pya

# def_file, lefs and the other inputs are set by klayout -rd
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# instances as plain boxes
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("picture")
kinds = {
    "partition": ("#d8d8d8", 0),
    "sram": ("#505050", 0),
    "cell": ("#2050b0", 0),
    "tap": ("#80a0d0", 0),
    "strap": ("#e08080", 12),
    "die": ("#000000", 1),
}
layers = {name: picture.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(kinds)}

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name == "pcc_partition":
        kind = "partition"
    elif name.startswith("fakeram"):
        kind = "sram"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    else:
        kind = "cell"
    canvas.shapes(layers[kind]).insert(instance.bbox())

strap_layer = placed.find_layer(pya.LayerInfo("M9"))
if strap_layer is not None:
    for shape in top.shapes(strap_layer).each():
        canvas.shapes(layers["strap"]).insert(shape.bbox())
canvas.shapes(layers["die"]).insert(top.bbox())

picture_file = def_file + ".picture.gds"
picture.write(picture_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(picture_file, True)
view.clear_layers()
for index, (name, (color, dither)) in enumerate(kinds.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png, int(width), int(height))
