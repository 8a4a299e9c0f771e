import argparse
import collections
import concurrent.futures
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

USAGE = ("$PYTHON_EXE compact_eco/scripts/mask_list.py RELEASED.gds CHANGED.gds --allowed Metal1,Via1,... "
         "[--fill-limit 5] [--threads 4] [--out mask_list.txt]")
FILL_DATATYPE = 22

parser = argparse.ArgumentParser(usage=USAGE)
parser.add_argument("released")
parser.add_argument("changed")
parser.add_argument("--allowed", required=True, help="mask layers that may differ, comma separated kit names")
parser.add_argument("--fill-limit", type=float, default=5.0,
                    help="largest distance in um of a fill difference from a drawing difference on its layer")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", help="copy of the mask list")
arguments = parser.parse_args()

start = time.time()
lines = []
failures = []


def report(text):
    lines.append(text)
    print(text, flush=True)


def fail(text):
    failures.append(text)
    report(f"FAIL: {text}")


def finish():
    summary = f"mask list {'FAIL' if failures else 'PASS'}: {len(failures)} failures, {time.time() - start:.0f} s"
    report(summary)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


# KIT LAYER TABLE
# Names come from the kit's KLayout layer properties, written as Metal2.drawing, Metal2.filler and so on.
layer_table = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
layer_names = {}
purposes = {}
try:
    table_text = open(layer_table).read()
except OSError as error:
    fail(f"cannot read the kit's layer table: {error}")
    finish()
for entry in re.findall(r"<properties>(.*?)</properties>", table_text, re.S):
    name = re.search(r"<name>([^<]*)</name>", entry)
    source = re.search(r"<source>(\d+)/(\d+)", entry)
    if not name or not source or "." not in name.group(1):
        continue
    mask_name, purpose = name.group(1).split(".", 1)
    number, datatype = int(source.group(1)), int(source.group(2))
    layer_names.setdefault(number, mask_name)
    purposes[(number, datatype)] = purpose
if not layer_names:
    fail(f"no layer names found in {layer_table}")
    finish()


def layer_name(number):
    return layer_names.get(number, f"layer{number}")


def purpose_name(key):
    return purposes.get(key, f"datatype{key[1]}")


allowed = [name for name in arguments.allowed.split(",") if name]
unknown = [name for name in allowed if name not in layer_names.values()]
if not allowed:
    fail("the allowed list is empty")
if unknown:
    fail(f"the allowed list names layers that the kit's layer table does not have: {', '.join(unknown)}")
if failures:
    finish()

# LAYOUTS
layouts = {}
for role, path in [("released", arguments.released), ("changed", arguments.changed)]:
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {role} layout {path}: {str(error).splitlines()[0]}")
        continue
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{role} layout {path} has {len(tops)} top cells, expected one")
        continue
    layouts[role] = layout
    report(f"{role}: {path}, top cell {tops[0].name}, {layout.cells()} cells, "
           f"{len(layout.layer_indexes())} layers, {layout.dbu} um per unit")
if failures:
    finish()
if layouts["released"].dbu != layouts["changed"].dbu:
    fail(f"database units differ: {layouts['released'].dbu} and {layouts['changed'].dbu} um")
    finish()
dbu = layouts["released"].dbu

layer_keys = collections.defaultdict(list)
for layout in layouts.values():
    for info in layout.layer_infos():
        key = (info.layer, info.datatype)
        if key not in layer_keys[info.layer]:
            layer_keys[info.layer].append(key)
report(f"allowed: {' '.join(allowed)}; {sum(len(keys) for keys in layer_keys.values())} layer/datatype pairs "
       f"on {len(layer_keys)} layers; {arguments.threads} workers")


# TEXTS
# Texts are compared as 2 nm squares that carry their string, so a label that moved or was renamed counts,
# while a second copy of a label on the same spot does not.
def changed_texts(released, changed):
    if released.is_empty() and changed.is_empty():
        return 0
    boxes = [texts.polygons(1, 1) for texts in (released, changed)]
    same = db.Region.SamePropertiesConstraint
    return boxes[0].not_(boxes[1], same).count() + boxes[1].not_(boxes[0], same).count()


# FILL DISTANCE
# Exact distances between polygons, in database units, searched outwards from each fill difference.
def point_distance(point, edge):
    dx, dy = edge.dx(), edge.dy()
    length = dx * dx + dy * dy
    share = 0.0
    if length:
        share = max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
    return math.hypot(point.x - edge.p1.x - share * dx, point.y - edge.p1.y - share * dy)


def segment_distance(first, second):
    if first.intersects(second):
        return 0.0
    return min(point_distance(second.p1, first), point_distance(second.p2, first),
               point_distance(first.p1, second), point_distance(first.p2, second))


def polygon_distance(first, second):
    if any(second.inside(point) for point in first.each_point_hull()) or \
            any(first.inside(point) for point in second.each_point_hull()):
        return 0.0
    return min(segment_distance(edge, other) for edge in first.each_edge() for other in second.each_edge())


def farthest_fill(fill, drawing, die):
    shapes = db.Shapes()
    shapes.insert(drawing)
    worst = (0.0, None)
    for polygon in fill.each():
        box = polygon.bbox()
        reach = 1000
        nearest = math.inf
        while math.isinf(nearest) and reach < 2 * max(die.width(), die.height()):
            for shape in shapes.each_overlapping(box.enlarged(reach, reach)):
                nearest = min(nearest, polygon_distance(polygon, shape.polygon))
            reach *= 2
        if not math.isinf(nearest):
            reach = int(math.ceil(nearest)) + 1
            for shape in shapes.each_overlapping(box.enlarged(reach, reach)):
                nearest = min(nearest, polygon_distance(polygon, shape.polygon))
        if nearest > worst[0] or worst[1] is None:
            worst = (nearest, box.center())
    return worst


# XOR BY LAYER
# One worker takes every datatype of a layer, so that its fill check has the drawing difference at hand.
# Regions are deep, so cells that are the same in both files are compared once and not per instance. The
# store keeps every cell, as strmxor's deep mode does, because pruning them per layer costs a new cell
# mapping between the two files for each layer.
store = None


def compare_layer(number):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1
        store.wants_all_cells = True
    released, changed = layouts["released"], layouts["changed"]
    die = released.top_cell().bbox() + changed.top_cell().bbox()
    results = {}
    xors = {}
    for key in sorted(layer_keys[number]):
        regions = []
        texts = []
        for layout in (released, changed):
            index = layout.find_layer(*key)
            if index is None:
                regions.append(db.Region())
                texts.append(db.Texts())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
                texts.append(db.Texts(layout.top_cell().begin_shapes_rec(index), store))
        xor = regions[0] ^ regions[1]
        area = xor.area() * dbu * dbu
        count = xor.merged().count() if not xor.is_empty() else 0
        text_changes = changed_texts(texts[0], texts[1])
        box = xor.bbox()
        results[key] = (area, count, text_changes, (box.left * dbu, box.bottom * dbu, box.right * dbu,
                                                    box.top * dbu) if count else None)
        if key[1] in (0, FILL_DATATYPE) and count:
            xors[key[1]] = xor.dup().flatten()

    fill = None
    if FILL_DATATYPE in xors:
        drawing = xors.get(0, db.Region()).merged()
        fill_polygons = xors[FILL_DATATYPE].merged()
        distance, where = farthest_fill(fill_polygons, drawing, die)
        fill = (fill_polygons.count(), distance * dbu,
                (where.x * dbu, where.y * dbu) if where is not None else None)
    return number, results, fill


differing = {}
fill_checks = {}
context = multiprocessing.get_context("fork")
with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, arguments.threads), mp_context=context) as pool:
    jobs = {pool.submit(compare_layer, number): number for number in sorted(layer_keys)}
    for job in concurrent.futures.as_completed(jobs):
        number = jobs[job]
        try:
            number, results, fill = job.result()
        except Exception as error:
            fail(f"layer {layer_name(number)} ({number}) could not be processed: "
                 f"{type(error).__name__} {str(error).splitlines()[0] if str(error) else ''}")
            continue
        changed_keys = {key: result for key, result in results.items() if result[1] or result[2]}
        if changed_keys:
            differing[number] = changed_keys
        if fill is not None:
            fill_checks[number] = fill

# MASK LIST
report("")
report(f"{'mask layer':<12} {'GDS':>4}  XOR area by datatype")
for number in sorted(differing):
    pieces = []
    for key, (area, count, text_changes, box) in sorted(differing[number].items()):
        piece = f"{purpose_name(key)} {key[0]}/{key[1]} {area:.3f} um2"
        if count:
            piece += f" in {count} polygons"
        if text_changes:
            piece += f", {text_changes} texts"
        pieces.append(piece)
    report(f"{layer_name(number):<12} {number:>4}  " + "; ".join(pieces))
if not differing:
    report("no layer differs")

report("")
for number in sorted(differing):
    boxes = [result[3] for result in differing[number].values() if result[3]]
    if boxes:
        report(f"{layer_name(number)} differences within ({min(box[0] for box in boxes):.2f}, "
               f"{min(box[1] for box in boxes):.2f}) to ({max(box[2] for box in boxes):.2f}, "
               f"{max(box[3] for box in boxes):.2f}) um")

# FILL AROUND THE CHANGED WIRING
for number in sorted(fill_checks):
    count, distance, where = fill_checks[number]
    name = f"{layer_name(number)} {number}/{FILL_DATATYPE}"
    if math.isinf(distance):
        fail(f"fill of {name} differs in {count} polygons with no drawing difference on {number}/0")
    elif distance > arguments.fill_limit:
        fail(f"fill of {name} differs {distance:.2f} um from the nearest drawing difference at "
             f"({where[0]:.2f}, {where[1]:.2f}), limit {arguments.fill_limit:.2f} um")
    else:
        report(f"fill of {name}: {count} polygons differ, at most {distance:.2f} um from a drawing difference "
               f"(limit {arguments.fill_limit:.2f} um)")

for number in sorted(differing):
    if layer_name(number) not in allowed:
        fail(f"{layer_name(number)} ({number}) differs and is not in the allowed list")
finish()
