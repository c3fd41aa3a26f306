import os

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
colours = {
    "sram": 0x9a9a9a,
    "u_corr_array": 0xd62728,
    "u_combiner": 0xff7f0e,
    "u_postproc": 0x2ca02c,
    "u_tap_out": 0x17becf,
    "u_scheduler": 0x1f77b4,
    "u_context": 0x9467bd,
    "u_regs": 0x8c564b,
    "u_sample_buffer": 0xe377c2,
    "u_sample_in": 0xbcbd22,
    "u_async_fifo": 0xbcbd22,
    "other": 0xd8d8d8,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("che")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colours)}
outline = layout.layer(100, 0)

with open(os.environ["IN_BOXES"]) as handle:
    for line in handle:
        unit, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if unit == "die":
            top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                 db.DPoint(box.left, box.top), box.p1], 4.0))
            continue
        top.shapes(layers.get(unit, layers["other"])).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for unit, layer in list(layers.items()) + [("outline", outline)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = index
    colour = colours.get(unit, 0x000000)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["OUT_PNG"], 900, 620)
