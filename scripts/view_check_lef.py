#!/usr/bin/env python3
# ===========================================================================
# view_check_lef.py : abstract LEF against the GDS
# ===========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("gds")
parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file (layer map)")
arguments = parser.parse_args()

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def stop(message):
    print(f"view_check_lef: {message}")
    print("view_check_lef: FAIL")
    sys.exit(1)


try:
    import klayout.db as db
except ImportError as error:
    stop(f"no klayout module ({error})")

# ---------------------------------------------------------------------------
# GDS layer map
# ---------------------------------------------------------------------------
# The platform's LEF/DEF layer map names each metal's drawing, label and
# pin layer (M4 : 40/0, M4.LABEL : 40/2, M4.PIN : 40/251).
with open(arguments.lyt) as stream:
    technology = stream.read()
mapping = {name: (int(layer), int(datatype))
           for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology)}
metals = sorted({name.split(".")[0] for name in mapping if re.fullmatch(r"M\d+\.PIN", name)},
                key=lambda name: int(name[1:]))
if not metals or "DIEAREA" not in mapping:
    stop(f"no metal pin layers or DIEAREA in the layer map of {arguments.lyt}")

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------
gds = db.Layout()
try:
    gds.read(arguments.gds)
except RuntimeError as error:
    stop(f"cannot read {arguments.gds}: {error}")

# The LEF is read in the GDS's database unit, so that shapes compare 1:1.
lef = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config.dbu = gds.dbu
try:
    lef.read(arguments.lef, options)
except RuntimeError as error:
    stop(f"cannot read {arguments.lef}: {error}")
if len(gds.top_cells()) != 1:
    stop(f"the GDS has {len(gds.top_cells())} top cells")
gds_top = gds.top_cell()
lef_top = lef.cell(gds_top.name)
if lef_top is None:
    stop(f"the LEF has no macro {gds_top.name}")
print(f"view_check_lef: macro {lef_top.name}, GDS top cell {gds_top.name}")


def lef_layer(name):
    return lef.find_layer(db.LayerInfo(name))


def gds_layer(name):
    layer, datatype = mapping[name]
    return gds.find_layer(db.LayerInfo(layer, datatype))


# Pins and the outline are shapes of the top cell itself, never of the
# standard cells below it.
def region(layout, cell, index):
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def microns(layout, box):
    return box.to_dtype(layout.dbu)


# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
lef_die = microns(lef, region(lef, lef_top, lef_layer("OUTLINE")).bbox())
gds_die = microns(gds, region(gds, gds_top, gds_layer("DIEAREA")).bbox())
print(f"view_check_lef: die LEF {lef_die.width():.3f} x {lef_die.height():.3f} um at ({lef_die.left:.3f}, {lef_die.bottom:.3f}),"
      f" GDS {gds_die.width():.3f} x {gds_die.height():.3f} um at ({gds_die.left:.3f}, {gds_die.bottom:.3f})")
check(not lef_die.empty() and not gds_die.empty(), "die outline missing")
check(lef_die == gds_die, "die outlines differ")

# ---------------------------------------------------------------------------
# Pins by name
# ---------------------------------------------------------------------------
# Each label names the pin shape under it, on the same metal.
def pins(layout, cell, label_index, pin_index):
    found = {}
    shapes = region(layout, cell, pin_index)
    if label_index is None:
        return found
    for shape in cell.shapes(label_index).each():
        if shape.is_text():
            point = db.Point(shape.text.x, shape.text.y)
            under = [polygon for polygon in shapes.each() if polygon.bbox().contains(point)]
            found.setdefault(shape.text.string, []).append(under[0].bbox() if under else None)
    return found


lef_pins = {}
gds_pins = {}
for metal in metals:
    for name, boxes in pins(lef, lef_top, lef_layer(f"{metal}.LABEL"), lef_layer(f"{metal}.PIN")).items():
        lef_pins.setdefault(name, []).extend((metal, box) for box in boxes)
    for name, boxes in pins(gds, gds_top, gds_layer(f"{metal}.LABEL"), gds_layer(f"{metal}.PIN")).items():
        gds_pins.setdefault(name, []).extend((metal, box) for box in boxes)

only_lef = sorted(set(lef_pins) - set(gds_pins))
only_gds = sorted(set(gds_pins) - set(lef_pins))
print(f"view_check_lef: pins LEF {len(lef_pins)}, GDS {len(gds_pins)},"
      f" only in LEF {len(only_lef)}, only in GDS {len(only_gds)}")
for name in only_lef[:10]:
    print(f"view_check_lef:   only in LEF: {name}")
for name in only_gds[:10]:
    print(f"view_check_lef:   only in GDS: {name}")
check(lef_pins, "the LEF has no pin")
check(not only_lef and not only_gds, "pin names differ")

unlabelled = [name for name, entries in list(lef_pins.items()) + list(gds_pins.items())
              if any(box is None for _, box in entries)]
check(not unlabelled, f"labels without a pin shape: {', '.join(sorted(set(unlabelled))[:5])}")

# ---------------------------------------------------------------------------
# Pin layers and edges
# ---------------------------------------------------------------------------
def edge(layout, box, die):
    box = microns(layout, box)
    sides = []
    if box.left <= die.left:
        sides.append("west")
    if box.bottom <= die.bottom:
        sides.append("south")
    if box.right >= die.right:
        sides.append("east")
    if box.top >= die.top:
        sides.append("north")
    return "+".join(sides) or "inside"


layer_counts = {}
edge_counts = {}
layer_misses = []
edge_misses = []
for name in sorted(set(lef_pins) & set(gds_pins)):
    lef_layers = sorted({metal for metal, _ in lef_pins[name]})
    gds_layers = sorted({metal for metal, _ in gds_pins[name]})
    for metal in lef_layers:
        counts = layer_counts.setdefault(metal, [0, 0])
        counts[0] += 1
    for metal in gds_layers:
        counts = layer_counts.setdefault(metal, [0, 0])
        counts[1] += 1
    if lef_layers != gds_layers:
        layer_misses.append(f"{name} LEF {'/'.join(lef_layers)} GDS {'/'.join(gds_layers)}")
    if any(box is None for _, box in lef_pins[name] + gds_pins[name]):
        continue
    lef_edges = sorted({edge(lef, box, lef_die) for _, box in lef_pins[name]})
    gds_edges = sorted({edge(gds, box, gds_die) for _, box in gds_pins[name]})
    for side in lef_edges:
        counts = edge_counts.setdefault(side, [0, 0])
        counts[0] += 1
    for side in gds_edges:
        counts = edge_counts.setdefault(side, [0, 0])
        counts[1] += 1
    if lef_edges != gds_edges:
        edge_misses.append(f"{name} LEF {'/'.join(lef_edges)} GDS {'/'.join(gds_edges)}")

print("view_check_lef: pin layers (LEF/GDS) " +
      ", ".join(f"{metal} {counts[0]}/{counts[1]}" for metal, counts in sorted(layer_counts.items())))
print("view_check_lef: pin edges (LEF/GDS) " +
      ", ".join(f"{side} {counts[0]}/{counts[1]}" for side, counts in sorted(edge_counts.items())))
for line in layer_misses[:10]:
    print(f"view_check_lef:   layer differs: {line}")
for line in edge_misses[:10]:
    print(f"view_check_lef:   edge differs: {line}")
check(not layer_misses, f"{len(layer_misses)} pins on other layers")
check(not edge_misses, f"{len(edge_misses)} pins on other edges")

signal_inside = [name for name, entries in lef_pins.items()
                 if len(entries) == 1 and entries[0][1] is not None and edge(lef, entries[0][1], lef_die) == "inside"]
check(not signal_inside, f"signal pins off the die edge: {', '.join(sorted(signal_inside)[:5])}")

# ---------------------------------------------------------------------------
# Pin shapes
# ---------------------------------------------------------------------------
# The pin shapes of every metal must cover the same area in both views.
for metal in metals:
    lef_shapes = region(lef, lef_top, lef_layer(f"{metal}.PIN")).merged()
    gds_shapes = region(gds, gds_top, gds_layer(f"{metal}.PIN")).merged()
    if lef_shapes.is_empty() and gds_shapes.is_empty():
        continue
    difference = (lef_shapes ^ gds_shapes).area() * gds.dbu * gds.dbu
    print(f"view_check_lef: {metal} pin area LEF {lef_shapes.area() * gds.dbu * gds.dbu:.3f} um2,"
          f" GDS {gds_shapes.area() * gds.dbu * gds.dbu:.3f} um2, XOR {difference:.4f} um2")
    check(difference == 0, f"{metal} pin shapes differ by {difference:.4f} um2")

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
for failure in failures:
    print(f"view_check_lef: {failure}")
print(f"view_check_lef: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
