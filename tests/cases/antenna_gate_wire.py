#!/usr/bin/env python3
# Three gates on long Metal1 wires, for the strict antenna check

import sys

import klayout.db as db

if len(sys.argv) != 2:
    sys.exit("usage: antenna_gate_wire.py OUT.gds")
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate_wire")
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (layout.layer(n, 0) for n in (1, 5, 6, 8, 19, 10))


def box(layer, xl, yl, xh, yh):
    top.shapes(layer).insert(db.DBox(xl, yl, xh, yh))


def gate_on_wire(x0):
    """A 0.13 x 1.0 um gate whose poly is contacted to a 150 um Metal1 wire:
    30 um2 of Metal1 on 0.13 um2 of gate, a ratio of about 232 against 200."""
    box(ACTIV, x0, 0.0, x0 + 2.0, 1.0)
    box(GATPOLY, x0 + 0.935, -0.3, x0 + 1.065, 1.3)
    box(GATPOLY, x0 + 0.85, 1.1, x0 + 1.15, 1.5)
    box(CONT, x0 + 0.92, 1.22, x0 + 1.08, 1.38)
    box(METAL1, x0 + 0.85, 1.15, x0 + 1.15, 1.45)
    box(METAL1, x0 + 0.9, 1.15, x0 + 1.1, 151.15)


def diode(x0, y0):
    """A 1 x 1 um diffusion contacted to a Metal1 pad."""
    box(ACTIV, x0, y0, x0 + 1.0, y0 + 1.0)
    box(CONT, x0 + 0.42, y0 + 0.42, x0 + 0.58, y0 + 0.58)
    box(METAL1, x0 + 0.35, y0 + 0.35, x0 + 0.65, y0 + 0.65)


# A: no diode; the kit's deck and the strict copy both flag it
gate_on_wire(0.0)

# B: a diode joined to the wire on Metal1; neither flags it
gate_on_wire(20.0)
diode(20.5, 151.0)
box(METAL1, 20.85, 151.0, 21.15, 151.5)

# C: a diode joined to the wire only through Metal2; the kit's deck counts it
# for the whole net, the strict copy only from Metal2 up, so only the strict
# copy flags the Metal1 wire
gate_on_wire(40.0)
box(VIA1, 40.905, 150.905, 41.095, 151.095)
box(METAL2, 40.85, 150.85, 41.15, 155.15)
box(VIA1, 40.905, 154.905, 41.095, 155.095)
box(METAL1, 40.85, 154.85, 41.15, 155.15)
diode(40.5, 155.5)
box(METAL1, 40.85, 155.0, 41.15, 156.0)

layout.write(sys.argv[1])
print(f"antenna_gate_wire: {sys.argv[1]} holds gate A without a diode, gate B with a diode on Metal1"
      " and gate C with a diode joined only through Metal2")
