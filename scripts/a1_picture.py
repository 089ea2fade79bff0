# Picture of revision A1's changed wires: A1's Metal1 to Metal4 in a window around the densest changes, with
# the shapes that A1 added over A0 drawn in red and those it cut in blue.
# Run with: klayout -zz -rd a0_gds=GDS -rd a1_gds=GDS -rd image_file=PNG -r scripts/a1_picture.py
import sys
import klayout.db as db
import klayout.lay as lay

# IHP SG13G2 drawing layers of the signal metals and their vias below Via4
changed_layers = [(8, "Metal1"), (19, "Via1"), (10, "Metal2"), (29, "Via2"), (30, "Metal3"), (49, "Via3"), (50, "Metal4")]
shown_layers = [(8, 0xa0a0a0), (10, 0x8090c0), (30, 0xc09090), (50, 0x90b090)]
window_um = 300.0


# The cells are the same in both revisions, so only the top cell's own shapes, the routing, are compared.
def top_region(layout, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().shapes(index))


a0 = db.Layout()
a0.read(a0_gds)
a1 = db.Layout()
a1.read(a1_gds)
added = db.Region()
cut = db.Region()
for number, name in changed_layers:
    before = top_region(a0, number)
    after = top_region(a1, number)
    layer_added = after - before
    layer_cut = before - after
    print(f"{name}: {layer_added.count()} shapes added, {layer_cut.count()} cut")
    added += layer_added
    cut += layer_cut
if added.is_empty() and cut.is_empty():
    print("FAIL a1_picture: A1 has no changed shape on Metal1 to Metal4")
    sys.exit(1)

# the window of the most changes
dbu = a1.dbu
bins = {}
for polygon in (added + cut).each():
    centre = polygon.bbox().center()
    key = (int(centre.x * dbu // window_um), int(centre.y * dbu // window_um))
    bins.setdefault(key, []).append(centre)
points = max(bins.values(), key=len)
x = sum(point.x for point in points) / len(points) * dbu
y = sum(point.y for point in points) / len(points) * dbu
window = db.DBox(x - window_um / 2, y - window_um / 3, x + window_um / 2, y + window_um / 3)
print(f"window {window} with {len(points)} of {(added + cut).count()} changed shapes")

changes = db.Layout()
changes.dbu = dbu
top = changes.create_cell("changes")
top.shapes(changes.layer(1, 0)).insert(added)
top.shapes(changes.layer(2, 0)).insert(cut)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(a1_gds, False)
index = view.create_layout(True)
view.cellview(index).layout().assign(changes)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.clear_layers()
for number, colour in shown_layers:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
for number, colour in ((1, 0xe02020), (2, 0x2040e0)):
    properties = lay.LayerProperties()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(window)
view.save_image(image_file, 900, 600)
print(f"PASS a1_picture {image_file}")
