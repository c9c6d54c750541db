"""Layout picture from a DEF"""

import os

import pya

lefs = os.environ["SDM_LEFS"].split()
def_file = os.environ["SDM_DEF"]
image = os.environ["SDM_IMAGE"]

# Read the DEF with its LEFs, drawing cell outlines
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.produce_regions = True

view = pya.LayoutView(True)
view.load_layout(def_file, options, False)
layout = view.cellview(0).layout()

# Drop the cell and pin names, which hide the placement at this scale
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        texts = [shape for shape in shapes.each(pya.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

view.add_missing_layers()
view.max_hier()

# Show cell outlines, M4 (SRAM rails) and pins
for layer in view.each_layer():
    source = layer.source
    layer.visible = "OUTLINE" in source or source.startswith(("M4 ", "M5.PIN", "M4.PIN", "M7.PIN"))
    if "OUTLINE" in source:
        layer.frame_color = 0x3050a0
        layer.dither_pattern = 1
    elif source.startswith("M4 "):
        layer.fill_color = 0xe08030
        layer.frame_color = 0xa04010
        layer.dither_pattern = 0
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()

# Keep the die's aspect ratio; SDM_IMAGE_WIDTH gives a smaller copy, such
# as the README's picture
box = layout.top_cell().dbbox()
width = int(os.environ.get("SDM_IMAGE_WIDTH", "1600"))
height = int(width * box.height() / box.width()) + 40
view.save_image(image, width, height)
print(f"save_layout: wrote {image}")
