import os
import pya

# klayout -zz -r flow/picture.py -rd def_file=X.def -rd png_file=X.png -rd lef_files="A.lef B.lef"
lef_files = lef_files.split()
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout")

technology = pya.Technology()
technology.load(os.path.join(platform, "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(def_file, options, "", True)
view.load_layer_props(os.path.join(platform, "asap7.lyp"))

# cell outlines, supply straps and pins; the cells' own metal would hide the placement
shown = ("100/0", "235/0", "40/251", "50/0", "60/0", "60/251", "50/251", "70/0", "70/251", "40/0")
node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.source.split("@")[0] in shown
    node.current().visible = props.visible
    view.set_layer_properties(node, props)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, int(1600 * 0.8))
