import pya

# def_file, lefs and the other inputs are set by klayout -rd
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# cells as plain boxes
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("pcc_partition")
kinds = {
    "keepout": ("#f0d0a0", 9),
    "sram": ("#404040", 0),
    "flop": ("#2050b0", 0),
    "gate": ("#d02020", 0),
    "buffer": ("#e09020", 0),
    "logic": ("#40a040", 0),
    "tap": ("#b0b0b0", 0),
    "pin": ("#c00000", 0),
    "die": ("#000000", 1),
}
layers = {name: picture.layer(pya.LayerInfo(index + 1, 0, name)) for index, name in enumerate(kinds)}
halo = int(float(halo) / picture.dbu)


def kind_of(name):
    if name.startswith("fakeram"):
        return "sram"
    if name.startswith(("SDF", "DFF")):
        return "flop"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith("TAPCELL"):
        return "tap"
    return "logic"


for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    kind = kind_of(name)
    box = instance.bbox()
    canvas.shapes(layers[kind]).insert(box)
    if kind == "sram":
        canvas.shapes(layers["keepout"]).insert(box.enlarged(halo, halo) & top.bbox())

for index in placed.layer_indexes():
    if placed.get_info(index).name == pin_layer + ".PIN":
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(200, 400))
canvas.shapes(layers["die"]).insert(top.bbox())

picture_file = work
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
