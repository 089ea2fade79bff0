import sys

import klayout.db as db

LAYERS = {"activ": (1, 0), "gatpoly": (5, 0), "cont": (6, 0), "metal1": (8, 0), "via1": (19, 0), "metal2": (10, 0),
          "via2": (29, 0), "metal3": (30, 0)}


def write(path, metal2_length, diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(layers[layer]).insert(db.DBox(x0, y0, x1, y1))

    # a gate of 0.1 um2 with its poly contact and a Metal2 wire
    box("activ", 0, 0, 2, 0.5)
    box("gatpoly", 0.9, -0.2, 1.1, 1.6)
    box("cont", 0.92, 1.3, 1.08, 1.46)
    box("metal1", 0.8, 1.2, 1.2, 1.6)
    box("via1", 0.9, 1.3, 1.09, 1.49)
    box("metal2", 0.8, 1.2, 1.2, 1.2 + metal2_length)

    # n+ diffusion of 1 um2 joined on Metal1 beside the gate, or only over Metal3 at the wire's far end
    if diode:
        box("activ", 3, 1.0, 4, 2.0)
        box("cont", 3.42, 1.42, 3.58, 1.58)
        box("metal1", 3.3, 1.3, 3.7, 1.7)
    if diode == "metal1":
        box("metal1", 1.2, 1.3, 3.3, 1.5)
    elif diode == "metal3":
        end = 1.2 + metal2_length
        box("via1", 3.4, 1.4, 3.59, 1.59)
        box("metal2", 3.3, 1.3, 3.7, 1.7)
        box("via2", 3.4, 1.4, 3.59, 1.59)
        box("via2", 0.9, end - 0.3, 1.09, end - 0.11)
        box("metal3", 0.8, 1.3, 3.7, end)
    layout.write(path)


folder = sys.argv[1]
write(f"{folder}/bare.gds", 100.0, None)
write(f"{folder}/diode.gds", 100.0, "metal1")
write(f"{folder}/joined_above.gds", 100.0, "metal3")
write(f"{folder}/marginal.gds", 52.1, None)
