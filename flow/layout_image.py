# ----------------------------------------------------------------------------
# layout_image.py    Draw a DEF with its LEFs into a PNG
# ----------------------------------------------------------------------------

import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(layout, options, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(image, 1600, 1000)
