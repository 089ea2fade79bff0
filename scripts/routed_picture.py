# Picture of the routed block from its GDS: the signal metals and the supply straps, drawn flat.
# Run with: klayout -zz -rd gds_file=GDS -rd image_file=PNG -r scripts/routed_picture.py
import klayout.lay as lay

# IHP SG13G2 layer numbers (drawing datatype 0) and colours: Metal2 to Metal5, TopMetal1
layers = [(10, 0x3060c0, "Metal2"), (30, 0xc03030, "Metal3"), (50, 0x30a030, "Metal4"),
          (67, 0xc0a000, "Metal5"), (126, 0x808080, "TopMetal1")]
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_file, False)
view.clear_layers()
for number, colour, name in layers:
    props = lay.LayerProperties()
    props.source = "%d/0" % number
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 900, 610)
