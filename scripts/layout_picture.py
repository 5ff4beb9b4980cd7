"""Draws the block's GDS as a PNG, with outlines for the SRAMs, which have no layout in the kit."""

import sys

import klayout.db as db
import klayout.lay as lay

gds, layer_properties, macro_lef, out = sys.argv[1:5]
pixels = int(sys.argv[5]) if len(sys.argv) > 5 else 800

# macro sizes from the abstract
sizes = {}
with open(macro_lef) as lef:
    name = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# outline layer for the empty SRAM cells
outline = layout.layer(db.LayerInfo(10000, 0, "sram outline"))
found = 0
for instance in top.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name in sizes:
        width, height = sizes[cell.name]
        box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
        top.shapes(outline).insert(box)
        found += 1
if not found:
    sys.exit("no SRAM instance found in " + gds)

# routing and power metals only, since the cell layers hide everything at this scale
view.load_layer_props(layer_properties)
colors = {20: 0x3060ff, 30: 0x20c040, 40: 0xe0a000, 50: 0xe04040, 60: 0xa040e0, 70: 0x00c0c0, 80: 0x808080, 90: 0xc0c0c0}
for layer in view.each_layer():
    if not layer.has_children():
        metal = layer.source_layer if layer.source_datatype == 0 else None
        layer.visible = metal in colors
        if metal in colors:
            layer.fill_color = colors[metal]
            layer.frame_color = colors[metal]
            layer.dither_pattern = 1
properties = lay.LayerPropertiesNode()
properties.source = "10000/0@1"
properties.name = "sram outline"
properties.frame_color = 0xffffff
properties.fill_color = 0x3c5078
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(out, pixels, pixels)
print(f"{out}: {found} SRAM outlines, {pixels} x {pixels} pixels")
