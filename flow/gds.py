import re
import sys
import pya

# klayout -zz -r flow/gds.py -rd def_file=X.def -rd gds_file=X.gds -rd lef_files="A.lef B.lef"
#   -rd cell_gds="A.gds B.gds" -rd layer_map=asap7.lyt
# the lef paths are given whole, because the technology's own paths count from the def's folder and
# the vias would then be lost with only a warning
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
# the reader would also take every lef beside the def, the partition's own abstract among them
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# cell views from the kit's streams
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in cell_gds.split():
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# the memories are abstracts without a stream; any other empty cell is an error
errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if re.match(r"fake(ram|regfile)", cell.name):
            print(f"gds: {cell.name} is an abstract without layout")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds_file)
print(f"gds: {gds_file} written, {merged.cells()} cells")
