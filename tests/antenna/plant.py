#!/usr/bin/env python3
# ----------------------------------------------------------------------
# plant.py
# Layout of one gate with a late-joined diode
# ----------------------------------------------------------------------

import sys

import klayout.db as db

# GDS layer numbers of the kit
LAYERS = {
    "Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Via1": 19, "Metal2": 10,
    "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50,
}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plant.py OUT.gds")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rtr_core")

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.DBox(x0, y0, x1, y1))

    def stack(x, y, layers):
        for layer in layers:
            if layer.startswith(("Via", "Cont")):
                box(layer, x - 0.09, y - 0.09, x + 0.09, y + 0.09)
            else:
                box(layer, x - 0.3, y - 0.3, x + 0.3, y + 0.3)

    # Gate of 0.5 um2, its poly joined up to Metal2
    box("Activ", 0.0, 0.0, 2.0, 1.0)
    box("GatPoly", 0.75, -0.3, 1.25, 2.5)
    stack(1.0, 2.1, ["Cont", "Metal1", "Via1", "Metal2", "Via2"])

    # Metal3 wire of 300 um2 on the gate, a ratio of 600
    box("Metal3", 0.75, 1.8, 1.25, 601.8)

    # Diode of 1 um2 at the far end, joined to the wire on Metal4 only
    box("Activ", 10.0, 599.0, 11.0, 600.0)
    stack(10.5, 599.5, ["Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3"])
    box("Metal4", 0.7, 599.2, 10.8, 599.8)
    box("Via3", 0.91, 599.41, 1.09, 599.59)

    layout.write(sys.argv[1])


main()
