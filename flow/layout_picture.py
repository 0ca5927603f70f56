"""Render a DEF with its LEFs to a small PNG for the run records."""

import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--width", type=int, default=1400)
parser.add_argument("--out", required=True)
parser.add_argument("--routing", action="store_true")
args = parser.parse_args()

# Cells are drawn as outlines only, with the grid, the pins and the blockages.
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.map_file = args.map
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_routing = args.routing
lefdef.produce_obstructions = False
lefdef.produce_lef_pins = False
lefdef.produce_via_geometry = False
lefdef.produce_cell_outlines = True
options.lefdef_config = lefdef

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# colours: cells grey, macros and blocks from their outlines, straps by layer
colours = {
    (189, 4): 0x808080,
    (67, 0): 0x2060c0,
    (126, 0): 0xc08020,
    (134, 0): 0x20a040,
    (10, 2): 0x000000,
    (50, 2): 0x000000,
    (126, 2): 0x000000,
    (134, 2): 0x000000,
}
# signal wires of a routed stage, light enough to leave the macros readable
if args.routing:
    colours.update({(10, 0): 0xd0a0a0, (30, 0): 0xa0c0a0, (50, 0): 0xa0a0d0})
layout = view.cellview(0).layout()
view.clear_layers()
for info_index in layout.layer_indexes():
    info = layout.get_info(info_index)
    colour = colours.get((info.layer, info.datatype))
    if colour is None:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()

# The height follows the outline, so a strip stays a strip.
box = layout.top_cell().dbbox()
height = max(120, int(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
