# Global-route overflow drawn over the layout, with KLayout in batch mode
import re

import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(layout, options, True)
cellview = view.active_cellview()
target = cellview.layout()
top = cellview.cell
overflow = target.layer(pya.LayerInfo(1000, 0, "overflow"))

count = 0
for line in open(report):
    found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
    if found:
        x1, y1, x2, y2 = (float(value) for value in found.groups())
        top.shapes(overflow).insert(pya.DBox(x1, y1, x2, y2))
        count += 1
print(f"{count} overflow cells drawn")

view.add_missing_layers()
for layer in view.each_layer():
    if layer.source_layer == 1000:
        layer.fill_color = 0xFF0000
        layer.frame_color = 0xFF0000
        layer.dither_pattern = 0
view.max_hier()
view.zoom_fit()
view.save_image(picture, int(width) if "width" in globals() else 2000, int(width) // 2 if "width" in globals() else 1000)
