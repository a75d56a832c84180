# Placement picture of PICTURE_DEF as PICTURE_PNG, with the LEF files in PICTURE_LEFS.
# Optional: PICTURE_HIGHLIGHT, prefixes of instance names drawn in red (an ECO's
# new cells), PICTURE_WINDOW, "x0 y0 x1 y1" in um, the part of the die shown, and
# PICTURE_NETS, a file of net names (one a line) whose wires are drawn in blue (an ECO's
# rerouted nets).
import os

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = os.environ["PICTURE_LEFS"].split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGE"
config.produce_special_routing = False
config.instance_property_name = "name"
highlight = tuple(os.environ.get("PICTURE_HIGHLIGHT", "").split())
net_file = os.environ.get("PICTURE_NETS", "")
chosen = set()
if net_file:
    with open(net_file) as names:
        chosen = {line.strip().replace("\\", "") for line in names if line.strip()}
    config.produce_routing = True
    config.net_property_name = "net"
else:
    config.produce_routing = False

design = pya.Layout()
design.read(os.environ["PICTURE_DEF"], options)
top = design.top_cell()

# A flat layout of boxes, one layer for each kind of object
picture = pya.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("placement")
styles = {}


def layer(name, fill, frame, pattern):
    index = picture.layer(len(styles) + 1, 0, name)
    styles[index] = (fill, frame, pattern)
    return index


die = layer("die", 0xffffff, 0x000000, 1)
cells = layer("cells", 0xb8b8b8, 0x909090, 0)
taps = layer("taps", 0x303030, 0x303030, 0)
macros = layer("macros", 0x6a8cc0, 0x1c3660, 0)
blockages = layer("blockages", 0xf09030, 0xc06010, 5)
pins = layer("pins", 0xd02020, 0xd02020, 0)
new = layer("new", 0xe01010, 0x800000, 0)
wires = layer("wires", 0x1040e0, 0x1040e0, 0)

# The SRAM LEFs name a foreign cell, which KLayout would leave empty without
# resolution mode 1. Supply vias are instances too and are left out.
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if name.startswith("fake"):
        target = macros
    elif name.startswith("TAPCELL"):
        target = taps
    elif highlight and str(instance.property("name")).startswith(highlight):
        target = new
    else:
        target = cells
    canvas.shapes(target).insert(instance.bbox())
if highlight and not canvas.shapes(new).size():
    raise RuntimeError("picture: no instance named " + " or ".join(highlight) + "*")

for index in design.layer_indexes():
    name = design.get_info(index).name
    if name == "OUTLINE":
        canvas.shapes(die).insert(top.shapes(index))
    elif name == "BLOCKAGE":
        canvas.shapes(blockages).insert(top.shapes(index))
    elif name.endswith(".PIN") and not name.startswith("M9"):
        canvas.shapes(pins).insert(top.shapes(index))
    elif chosen and name.startswith("M") and "." not in name:
        for shape in top.shapes(index).each():
            if not shape.prop_id:
                continue
            values = dict(design.properties(shape.prop_id))
            if str(values.get("net", "")).replace("\\", "") in chosen:
                canvas.shapes(wires).insert(shape.bbox())
if chosen and not canvas.shapes(wires).size():
    raise RuntimeError("picture: no wire of the nets in " + net_file)

view = pya.LayoutView()
shown = view.create_layout(True)
view.cellview(shown).layout().assign(picture)
view.select_cell(view.cellview(shown).layout().top_cell().cell_index(), shown)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
for index, (fill, frame, pattern) in styles.items():
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = index
    properties.source_cellview = shown
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

window = os.environ.get("PICTURE_WINDOW", "")
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1600, 1200)
