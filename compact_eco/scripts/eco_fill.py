"""Keeps the released fill on every layer that the metal-only change holds.

Usage: klayout -b -r compact_eco/scripts/eco_fill.py -rd released=1.3.gds -rd changed=6_final.gds -rd output=OUT.gds

The flow's fill script, run on the changed stream, redraws fill round the new wires on Metal1 to Metal3, but
its Activ and GatPoly fill keeps off every cell box, new vias included, so it moves there too. Every fill
layer (datatype 22) but Metal1, Metal2 and Metal3 is therefore taken from the released GDS, shape for shape.
"""
import sys

import pya

REDRAWN_FILL = {8, 10, 30}
FILL = 22


def fail(message):
    print(f"eco_fill: FAIL {message}", flush=True)
    sys.exit(1)


released_layout = pya.Layout()
changed_layout = pya.Layout()
try:
    released_layout.read(released)
    changed_layout.read(changed)
except RuntimeError as error:
    fail(str(error))
released_top = released_layout.top_cell()
changed_top = changed_layout.top_cell()
if released_top.name != changed_top.name or released_layout.dbu != changed_layout.dbu:
    fail("the two layouts differ in top cell or database unit")

layers = {(info.layer, info.datatype) for layout in (released_layout, changed_layout)
          for info in (layout.get_info(index) for index in layout.layer_indexes())}
kept = 0
for number, datatype in sorted(layers):
    if datatype != FILL or number in REDRAWN_FILL:
        continue
    target = changed_top.shapes(changed_layout.layer(number, datatype))
    target.clear()
    source = released_top.shapes(released_layout.layer(number, datatype))
    for shape in source.each():
        target.insert(shape)
    kept += source.size()
    print(f"fill {number}/{datatype}: {source.size()} shapes from the released layout", flush=True)
if kept == 0:
    fail("no fill taken from the released layout")
changed_layout.write(output)
print(f"wrote {output}", flush=True)
