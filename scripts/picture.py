import klayout.db as db
import klayout.lay as lay

# one layer a kind, drawn from the boxes that picture.tcl wrote
styles = {"die": (0x000000, 0x808080, 1), "blockage": (0xf0e0a0, 0xc0a040, 2), "cell": (0x4080c0, 0x4080c0, 0),
          "macro": (0xc04040, 0x802020, 0), "pin": (0x20a020, 0x20a020, 0)}
layout = db.Layout()
layout.dbu = 0.01
top = layout.create_cell("ebcot")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, 1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 4, y0 - 4, x1 + 4, y1 + 4
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for kind, (fill, frame, dither) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 620)
