# Placement picture from a DEF, with KLayout in batch mode
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width) if "width" in globals() else 2000, int(width) // 2 if "width" in globals() else 1000)
