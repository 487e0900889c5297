# ============================================================================
# layout_picture.py  -  PNG of a placed or routed level
# ============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py
#           -rd def_file=IN.def -rd lef_files="A.lef B.lef" -rd png_file=OUT.png
#           -rd width=PIXELS -rd height=PIXELS
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(height))
