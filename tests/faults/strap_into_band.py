import os
import pathlib
import re
import sys

import klayout.db as db

# deliberate test fault: the m6 power strap nearest to the first m6 band moved into the middle of that band
# it writes over build/PARTITION/final.gds (sdm_partition when unset), so it runs only in a throw-away copy
# whose build is no link
if pathlib.Path("build").is_symlink():
    sys.exit("build is a link to the real build; run this only in a copy")
partition = os.environ.get("PARTITION") or "sdm_partition"
def_file = f"build/{partition}/final.def"
gds_file = f"build/{partition}/final.gds"

units = None
band = None
blockages = False
with open(def_file) as stream:
    for line in stream:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match.group(1))
        blockages = line.startswith("BLOCKAGES") or (blockages and not line.startswith("END BLOCKAGES"))
        if blockages and "LAYER M6" in line and (match := re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)):
            band = [int(value) / units for value in match.groups()]
            break
if band is None:
    sys.exit(f"no m6 band in {def_file}")

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
shapes = top.shapes(layout.find_layer(60, 0))
middle = (band[1] + band[3]) / 2 / layout.dbu
straps = [shape for shape in shapes.each() if shape.bbox().width() > top.bbox().width() / 2]
strap = min(straps, key=lambda shape: abs(shape.bbox().center().y - middle))
box = strap.bbox()
moved = box.moved(0, round(middle - box.center().y))
shapes.erase(strap)
shapes.insert(moved)
print(f"m6 strap {box.to_dtype(layout.dbu)} moved to {moved.to_dtype(layout.dbu)}")
layout.write(gds_file)
