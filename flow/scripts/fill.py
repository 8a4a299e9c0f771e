import os
import subprocess
import sys
import time

import pya

start = time.time()
layout = pya.Layout()
layout.read(layout_in)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def log(message):
    print(f"[{time.time() - start:6.0f} s] {message}", flush=True)


def fail(message):
    print(f"ERROR: {message}", flush=True)
    sys.exit(1)


# DIE
die_boxes = [shape.bbox() for shape in top.shapes(layout.layer(189, 4)).each()]
if len(die_boxes) != 1:
    fail(f"{len(die_boxes)} die area boxes on 189/4 in {top.name}")
die = die_boxes[0]
log(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um at ({die.left * dbu:.2f}, {die.bottom * dbu:.2f})")

# SEAL RING
# The kit's script draws the ring in a cell of its own. Its polygons are copied flat into the design's
# cell, which keeps the GDS's cells those of the database, and its text labels are left out.
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
sealring_gds = os.path.join(os.path.dirname(os.path.abspath(layout_out)), "sealring.gds")
subprocess.run(["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_klayout, "tech", "scripts", "sealring.py"),
                "-rd", f"width={die.width() * dbu:.3f}", "-rd", f"height={die.height() * dbu:.3f}",
                "-rd", f"offset_x={die.left * dbu:.3f}", "-rd", f"offset_y={die.bottom * dbu:.3f}",
                "-rd", f"output={sealring_gds}"],
               env=dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout), check=True)

seal = pya.Layout()
seal.read(sealring_gds)
seal_top = seal.cell("sealring_top")
if seal.dbu != dbu or seal_top is None:
    fail(f"{sealring_gds} has no cell sealring_top at {dbu} um per unit")
for index in seal.layer_indexes():
    info = seal.get_info(index)
    top.shapes(layout.layer(info.layer, info.datatype)).insert(pya.Region(seal_top.begin_shapes_rec(index)))

rings = list(pya.Region(seal_top.begin_shapes_rec(seal.layer(39, 0))).merged().each())
if len(rings) != 1 or rings[0].holes() != 1:
    fail("the seal ring's EdgeSeal is not one closed ring")
inside_seal = pya.Region(pya.Polygon(list(rings[0].each_point_hole(0))))
log(f"seal ring inner edge {(inside_seal.bbox().left - die.left) * dbu:.2f} um from the die edge")

# CELLS
bond_pad_names = ("bondpad_",)
io_cell_names = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler")
macro_names = ("RM_IHPSG13",)
cell_boxes = pya.Region()
bond_pad_boxes = pya.Region()
io_cell_boxes = pya.Region()
macro_boxes = pya.Region()
row_cells = pya.Region()
row_cell = None
for instance in top.each_inst():
    name = instance.cell.name
    cell_boxes.insert(instance.bbox())
    if name.startswith("VIA_"):
        continue
    if name.startswith(bond_pad_names):
        bond_pad_boxes.insert(instance.bbox())
    elif name.startswith(io_cell_names):
        io_cell_boxes.insert(instance.bbox())
    elif name.startswith(macro_names):
        macro_boxes.insert(instance.bbox())
    elif name.startswith("sg13g2_"):
        row_cells.insert(instance.bbox())
        if row_cell is None:
            row_cell = instance
if row_cell is None:
    fail("no standard cell found")
pad_ring_boxes = (bond_pad_boxes + io_cell_boxes).merged()
row_cells.merge()

# SEAL RING AGAINST THE PAD RING
# Every cell keeps Seal.b (4.9 um, Activ to the ring) from the ring's inner edge. The clearance is the
# largest shrink of the ring's inside that still holds every pad ring cell, to 0.01 um.
required = 4.9
low, high = -500.0, 500.0
while high - low > 0.01:
    middle = (low + high) / 2
    if (pad_ring_boxes - inside_seal.sized(-um(middle))).is_empty():
        low = middle
    else:
        high = middle
clearance = low
log(f"pad ring to seal ring clearance {clearance:.2f} um (required {required} um)")

passiv_iterator = top.begin_shapes_rec(layout.layer(9, 0))
passiv_iterator.min_depth = 1
pad_openings = pya.Region(passiv_iterator)
seal_edge = pya.Region(top.shapes(layout.layer(39, 0)))
opening_pairs = seal_edge.separation_check(pad_openings, um(100.0))
if not pad_openings.interacting(seal_edge).is_empty():
    log("bond pad openings overlap the EdgeSeal")
elif opening_pairs.is_empty():
    log("bond pad openings are more than 100 um from the EdgeSeal")
else:
    distance = min(pair.distance() for pair in opening_pairs.each()) * dbu
    log(f"bond pad opening to EdgeSeal {distance:.2f} um (Pad.d 7.5 um, Pad.dR 25 um recommended)")

if clearance < required:
    fail(f"the seal ring needs {required - clearance:.2f} um more room between the pad ring and the die edge "
         f"where they are closest")

# FILL
# Fill shapes are flat polygons in the design's cell on the kit's filler datatype 22. Each pattern is
# a box on a fixed grid from the die origin, placed where its whole step box lies in the free area.
fill_area = inside_seal.sized(-um(5.0))
fill_origin = pya.Point(die.left, die.bottom)


def place_fill(name, region, shapes, box, pitch, origin):
    pattern = layout.create_cell(f"{name}_PATTERN")
    for (number, datatype), shape in shapes:
        pattern.shapes(layout.layer(number, datatype)).insert(pya.DBox(*shape).to_itype(dbu))
    placed = layout.create_cell(f"{name}_PLACED")
    placed.fill_region(region, pattern.cell_index(), pya.DBox(0, 0, *box).to_itype(dbu),
                       pya.Vector(um(pitch[0]), 0), pya.Vector(0, um(pitch[1])), origin)
    summary = []
    for (number, datatype), _ in shapes:
        index = layout.layer(number, datatype)
        flat = pya.Region()
        flat.insert(placed.begin_shapes_rec(index))
        top.shapes(index).insert(flat)
        summary.append(f"{number}/{datatype} {flat.count()} shapes, {flat.area() * dbu * dbu / 1e6:.3f} mm2")
    layout.delete_cell(placed.cell_index())
    layout.delete_cell(pattern.cell_index())
    log(f"{name}: {', '.join(summary)}")


def existing(number, datatype, left_out):
    iterator = top.begin_shapes_rec(layout.layer(number, datatype))
    for prefix in left_out:
        iterator.unselect_cells(f"{prefix}*")
    return pya.Region(iterator)


# ACTIV AND GATPOLY
# Only outside every cell, vias included, since no device layer may lie over a cell. Each 5 um step holds a 4.5 um
# Activ square under a 3.6 um GatPoly stripe that runs the full step height, so stripes of stacked
# steps join and end 0.25 um beyond the Activ (GFil.j). The cells' GDS boxes hold all their shapes,
# and 1.2 um off them covers AFil.c, AFil.d, GFil.d and GFil.e.
feol_keep_out = cell_boxes.sized(um(1.2))
for number, datatype in [(1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0),
                         (32, 0), (46, 21)]:
    feol_keep_out += pya.Region(top.shapes(layout.layer(number, datatype))).sized(um(1.2))
place_fill("ACTIV_GATPOLY_FILL", fill_area - feol_keep_out,
           [((1, 22), (0.25, 0.25, 4.75, 4.75)), ((5, 22), (0.7, 0.0, 4.3, 5.0))], (5.0, 5.0), (5.0, 5.0),
           fill_origin)

# METAL1 TO METAL5
# Bond pads get no metal fill, the I/O cells none but Metal2, and the SRAMs none below Metal5. Fill
# keeps 0.42 um (MFil.c) plus half its own space off other metal and off the boxes of the cells left
# out, and 1 um off TRANS (MFil.d).
trans = existing(26, 0, ())
no_metal_fill = existing(160, 0, ())


def metal_free_area(number, space, trans_space, left_out):
    metal = existing(number, 0, left_out)
    for names, boxes in [(bond_pad_names, bond_pad_boxes), (io_cell_names, io_cell_boxes),
                         (macro_names, macro_boxes)]:
        if names[0] in left_out:
            metal += boxes
    keep_out = metal.sized(um(space)) + trans.sized(um(trans_space)) + no_metal_fill \
        + existing(number, 23, left_out) + existing(number, 24, left_out)
    return fill_area - keep_out


pad_ring_names = bond_pad_names + io_cell_names

# Over the rows Metal1 leaves a 2.5 um band between the rails' keep-outs, so its squares are 1.9 um
# on a grid aligned to the rows, one to a row. Elsewhere Metal1 takes 3 um squares 1.2 um apart.
row_height = row_cell.cell.bbox_per_layer(layout.layer(189, 4)).height() * dbu
row_origin = pya.Point(die.left, row_cell.trans.disp.y) + pya.DVector(0.0, row_height / 2 - 1.2).to_itype(dbu)
metal1_area = metal_free_area(8, 0.42, 1.0, pad_ring_names + macro_names)
place_fill("METAL1_ROW_FILL", metal1_area & row_cells,
           [((8, 22), (0.25, 0.25, 2.15, 2.15))], (2.4, 2.4), (2.4, row_height), row_origin)
place_fill("METAL1_FILL", metal1_area - row_cells.sized(um(1.0)),
           [((8, 22), (0.6, 0.6, 3.6, 3.6))], (4.2, 4.2), (4.2, 4.2), fill_origin)

# Metal2 is dense with upright routes and nearly empty in the I/O cells, so it takes upright 1.6 by
# 5 um bars 0.6 um apart, over the I/O cells too.
place_fill("METAL2_FILL", metal_free_area(10, 0.42, 1.0, bond_pad_names + macro_names),
           [((10, 22), (0.3, 0.3, 1.9, 5.3))], (2.2, 5.6), (2.2, 5.6), fill_origin)

for name, number, left_out in [("METAL3", 30, pad_ring_names + macro_names),
                               ("METAL4", 50, pad_ring_names + macro_names),
                               ("METAL5", 67, pad_ring_names)]:
    place_fill(f"{name}_FILL", metal_free_area(number, 0.42, 1.0, left_out),
               [((number, 22), (0.6, 0.6, 3.6, 3.6))], (4.2, 4.2), (4.2, 4.2), fill_origin)

# TOPMETAL1 AND TOPMETAL2
# 6 um squares 3 um apart (TM1Fil.a, TM1Fil.b) and 3 um plus half that space off TopMetal (TM1Fil.c),
# 4.9 um off TRANS.
for name, number in [("TOPMETAL1", 126), ("TOPMETAL2", 134)]:
    place_fill(f"{name}_FILL", metal_free_area(number, 3.0, 4.9, pad_ring_names),
               [((number, 22), (1.5, 1.5, 7.5, 7.5))], (9.0, 9.0), (9.0, 9.0), fill_origin)

layout.write(layout_out)
log(f"wrote {layout_out}")

# PICTURE
if "image" in globals():
    view = pya.LayoutView()
    view.load_layout(layout_out, True)
    view.load_layer_props(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.lyp"))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1200, 1200)
    log(f"wrote {image}")
