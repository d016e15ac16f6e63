import re
import sys

import klayout.db as db

# usage: check_bands.py FINAL.def FINAL.gds
# the m6 bands for chip buses must hold no metal of this level or of any block placed in it;
# the bands are the def's m6 placement blockages, the metal is the stream's m6 drawing layer
M6 = (60, 0)

if len(sys.argv) != 3:
    sys.exit("usage: check_bands.py FINAL.def FINAL.gds")
def_file, gds_file = sys.argv[1:]

units = None
bands = []
with open(def_file) as def_text:
    in_blockages = False
    for line in def_text:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("BLOCKAGES"):
            in_blockages = True
        elif line.startswith("END BLOCKAGES"):
            in_blockages = False
        elif in_blockages and "LAYER M6" in line:
            match = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                sys.exit(f"bands: unparsed blockage: {line.strip()}")
            bands.append([int(value) / units for value in match.groups()])
if units is None or not bands:
    sys.exit(f"bands: no units or no m6 bands in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
layer = layout.find_layer(*M6)
if layer is None:
    sys.exit(f"bands: {gds_file} has no m6 layer")
metal = db.Region(top.begin_shapes_rec(layer))

failures = 0
for left, bottom, right, top_edge in bands:
    box = db.Box(round(left / layout.dbu), round(bottom / layout.dbu), round(right / layout.dbu), round(top_edge / layout.dbu))
    inside = metal & db.Region(box)
    area = inside.area() * layout.dbu * layout.dbu
    status = "clear" if inside.is_empty() else "blocked"
    print(f"band {left:.3f} {bottom:.3f} {right:.3f} {top_edge:.3f} um: {inside.count()} shapes, {area:.3f} um2, {status}")
    if not inside.is_empty():
        failures += 1
        for polygon in list(inside.each())[:5]:
            print(f"  m6 at {polygon.bbox().to_dtype(layout.dbu)}")

print(f"bands: {len(bands)} m6 bands in {top.name}, {failures} with metal")
sys.exit(1 if failures else 0)
