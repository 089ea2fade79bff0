"""Gate area, diffusion and metal joined to each pin of an SRAM macro, up to one metal.

Usage: $PYTHON_EXE scripts/sram_pins.py MACRO.gds LEVEL
LEVEL is the highest metal joined (2, 3 or 4). For every top-level pin label of port A or B the script
prints the gate area (GatPoly over Activ) and the source and drain diffusion (Activ outside GatPoly) on the
pin's net as extracted through the layers up to that metal, and the net's area on Metal1 to Metal4, in um2.
It reads the kit's layer numbers of IHP SG13G2 and writes nothing.
"""
import sys

import klayout.db as db

if len(sys.argv) != 3 or sys.argv[2] not in ("2", "3", "4"):
    sys.exit(__doc__)
path, upto = sys.argv[1], int(sys.argv[2])
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))


def layer(number, datatype=0):
    return l2n.make_layer(layout.layer(number, datatype))


activ, poly, cont = layer(1), layer(5), layer(6)
metal1, via1, metal2, via2, metal3, via3, metal4 = layer(8), layer(19), layer(10), layer(29), layer(30), layer(49), layer(50)
gate = activ & poly
diffusion = activ - poly
l2n.register(gate, "gate")
l2n.register(diffusion, "diffusion")
label2 = l2n.make_text_layer(layout.layer(10, 25), "label2")
pin2 = l2n.make_text_layer(layout.layer(10, 2), "pin2")
label3 = l2n.make_text_layer(layout.layer(30, 25), "label3")
for shapes in (gate, diffusion, poly, cont, metal1, via1, metal2):
    l2n.connect(shapes)
for a, b in ((gate, poly), (poly, cont), (diffusion, cont), (cont, metal1), (metal1, via1), (via1, metal2),
             (metal2, label2), (metal2, pin2)):
    l2n.connect(a, b)
if upto >= 3:
    for shapes in (via2, metal3):
        l2n.connect(shapes)
    for a, b in ((metal2, via2), (via2, metal3), (metal3, label3)):
        l2n.connect(a, b)
if upto >= 4:
    for shapes in (via3, metal4):
        l2n.connect(shapes)
    for a, b in ((metal3, via3), (via3, metal4)):
        l2n.connect(a, b)
l2n.extract_netlist()

labels = {}
for number, datatype in ((10, 25), (10, 2), (30, 25)):
    for shape in top.shapes(layout.layer(number, datatype)).each():
        if shape.is_text():
            labels[shape.text_string] = (shape.text_pos, number)
if not labels:
    sys.exit(f"no pin labels in {path}")
area = lambda net, shapes: l2n.shapes_of_net(net, shapes, True).area() * layout.dbu ** 2
for name, (pos, number) in sorted(labels.items()):
    if not name.startswith(("A_", "B_")):
        continue
    net = l2n.probe_net(metal2 if number == 10 else metal3, db.DPoint(pos.x * layout.dbu, pos.y * layout.dbu))
    if net is None:
        print(f"{name}\tno net")
        continue
    metals = " ".join(f"m{i} {area(net, shapes):.2f}" for i, shapes in enumerate((metal1, metal2, metal3, metal4), 1))
    print(f"{name}\tgate {area(net, gate):.4f} diffusion {area(net, diffusion):.3f} {metals}")
