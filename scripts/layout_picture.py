# ============================================================================
# layout_picture.py  -  PNG of a placed or routed level
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py
#           -rd def_file=IN.def -rd lef_files="A.lef B.lef" -rd png_file=OUT.png
#           -rd width=PIXELS -rd height=PIXELS
import os

import klayout.db as db
import klayout.lay as lay

# Layout without power and fill
# The reader takes relative LEF paths from the DEF's folder.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in lef_files.split()]
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.instance_property_name = "name"

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
outline = layout.find_layer("OUTLINE")
blockage = layout.find_layer("PLACEMENT_BLK")
cells = layout.layer(db.LayerInfo(100, 0, "CELLS"))
macros = layout.layer(db.LayerInfo(101, 0, "MACROS"))
partitions = layout.layer(db.LayerInfo(102, 0, "PARTITIONS"))
halos = layout.layer(db.LayerInfo(103, 0, "HALOS"))
names = layout.layer(db.LayerInfo(104, 0, "NAMES"))
routing = [layout.find_layer(name) for name in ("M2", "M3", "M4", "M5", "M6", "M7")]

# Labels
font = db.TextGenerator.default_generator()
die = top.bbox_per_layer(outline)
name_height = max(die.width(), die.height()) * layout.dbu / 30


def text(string, height):
    return font.text(string, layout.dbu, height / font.height() / font.dbu())


def label(region, box):
    if box.height() > box.width() and region.bbox().width() > box.width() * 0.9:
        region.transform(db.Trans(db.Trans.R90))
    fit = min(1.0, box.width() * 0.9 / region.bbox().width(), box.height() * 0.9 / region.bbox().height())
    region.transform(db.ICplxTrans(fit))
    region.move(box.center() - region.bbox().center())
    return fit


# A macro too small for its master's name gets its instance name beside it.
def macro_label(instance, box):
    region = text(instance.cell.name, name_height * 0.8)
    if label(region, box) < 0.5:
        region = text(instance.property("name"), name_height * 0.5)
        region.move(db.Vector(box.right + box.width(), box.center().y) - region.bbox().p1 \
                    - db.Vector(0, region.bbox().height() // 2))
    top.shapes(names).insert(region)


# Instances by kind
for instance in top.each_inst():
    master = instance.cell.name
    box = instance.cell.bbox_per_layer(outline).transformed(instance.trans)
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    if master in ("dtu_slice", "dtu_setup"):
        top.shapes(partitions).insert(box)
        region = text(instance.property("name"), name_height)
        label(region, box)
        top.shapes(names).insert(region)
    elif master.startswith("fakeram") or master == "thermal_droop_sensor":
        top.shapes(macros).insert(box)
        macro_label(instance, box)
    else:
        top.shapes(cells).insert(box)
top.clear_insts()

# The top's sensor halo is a placement blockage in its DEF.
if blockage is not None:
    top.shapes(halos).insert(top.shapes(blockage))

# Drawing order, bottom first
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def draw(layer, frame, fill, pattern, width):
    info = layout.get_info(layer)
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


for layer in routing:
    if layer is not None:
        draw(layer, 0xdcdcdc, 0xdcdcdc, 0, 0)
draw(partitions, 0x1f4e9a, 0xdce6f5, 0, 2)
draw(halos, 0xc03030, 0xf5c8c8, 0, 1)
draw(macros, 0x7a4a10, 0xe8b060, 0, 1)
draw(cells, 0x2e8b57, 0x2e8b57, 0, 0)
draw(outline, 0x000000, 0xffffff, 1, 1)
draw(names, 0x000000, 0x000000, 0, 0)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
