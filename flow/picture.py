import re
import pya

# klayout -zz -r flow/picture.py -rd def_file=X.def -rd png_file=X.png -rd lef_files="A.lef B.lef"
# only what the picture shows is read: cell outlines, supply wires, pins and blockages
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_resolution_mode = 1
config.read_lef_with_def = False
config.layer_map = pya.LayerMap()
config.create_other_layers = True
config.produce_routing = False
config.produce_via_geometry = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_special_routing = True
config.special_routing_suffix = ".STRAP"
config.produce_pins = True
config.pins_suffix = ".PIN"
config.pin_property_name = 1
config.produce_blockages = True
config.blockages_suffix = ".BLOCKAGE"
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
layers = {info.name: index for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if info.name}


def shapes(name, cells=None):
    if name not in layers:
        return pya.Region()
    iterator = top.begin_shapes_rec(layers[name])
    if cells is not None:
        iterator.unselect_all_cells()
        iterator.select_cells(cells)
    return pya.Region(iterator)


# cells by kind, from their names
partition_cells = []
macro_cells = []
standard_cells = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name.startswith("sdm_partition"):
        partition_cells.append(cell.cell_index())
    elif re.match(r"fake(ram|regfile)", cell.name):
        macro_cells.append(cell.cell_index())
    elif "_ASAP7_" in cell.name:
        standard_cells.append(cell.cell_index())
if not standard_cells:
    raise SystemExit(f"picture: no standard cells in {def_file}")

picture = pya.Layout()
picture.dbu = layout.dbu
canvas = picture.create_cell(top.name)
kinds = []


def draw(name, region, colour, pattern=0, width=1, frame=None):
    index = picture.layer(pya.LayerInfo(len(kinds) + 1, 0, name))
    canvas.shapes(index).insert(region)
    kinds.append((name, index, colour, pattern, width, frame or colour))


# signal pins, drawn longer so that they show; the supply pins are the straps that carry them
die = top.dbbox()
reach = round(max(die.width(), die.height()) / 300 / layout.dbu)
pins = pya.Region()
for name in layers:
    if name.endswith(".PIN"):
        for shape in top.shapes(layers[name]).each():
            if shape.property(1) not in ("VDD", "VSS"):
                box = shape.bbox()
                pins.insert(box.enlarged(reach, 0) if box.width() > box.height() else box.enlarged(0, reach))

# layers from the bottom up; the standard-cell area is the merged outline of every placed cell,
# fill and taps included
draw("partition area", shapes("OUTLINE", partition_cells), "#fff3c4")
draw("standard cells", shapes("OUTLINE", standard_cells).merged(), "#c8c8c8")
draw("macros", shapes("OUTLINE", macro_cells).merged(), "#1f5fb4", frame="#0b2e5e")
for layer, colour in (("M5", "#2ca02c"), ("M6", "#ff7f0e"), ("M7", "#9467bd"), ("M8", "#8c564b"), ("M9", "#e377c2")):
    straps = shapes(f"{layer}.STRAP")
    if not straps.is_empty():
        draw(f"{layer} straps", straps, colour)
draw("m6 bands", shapes("M6.BLOCKAGE"), "#17becf", pattern=5, frame="#0e7c87")
draw("partitions", shapes("OUTLINE", partition_cells), "#000000", pattern=1, width=3)
draw("pins", pins, "#d62728")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for name, index, colour, pattern, width, frame in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.name = name
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(die.enlarged(die.width() * 0.01, die.height() * 0.01))

scale = 1200 / max(die.width(), die.height())
view.save_image(png_file, round(die.width() * 1.02 * scale), round(die.height() * 1.02 * scale))
print(f"picture: {png_file}, {len(macro_cells)} macro and {len(partition_cells)} partition masters")
