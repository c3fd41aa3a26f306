import os

import klayout.db as db
import klayout.lay as lay

# UNIT COLOURS
# In the order of the data flow. The long-code generator is drawn with the array that holds it.
colours = {
    "che_sample_in": 0xdcd300,
    "che_async_fifo": 0x882d17,
    "che_sample_buffer": 0xe68fac,
    "che_scheduler": 0x0067a5,
    "che_context": 0x875692,
    "che_corr_array": 0xbe0032,
    "che_combiner": 0xf38400,
    "che_postproc": 0x008856,
    "che_tap_out": 0xa1caf1,
    "che_regs": 0x654522,
    "sram": 0x848482,
    "other": 0xd8d8d8,
}
names = {"che_corr_array": "che_corr_array, che_longcode", "sram": "SRAM macros", "other": "no unit found"}
black = 0x000000

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("che")
layers = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(colours)}
outline = layout.layer(100, 0)
lettering = layout.layer(101, 0)

# CELLS
drawn = set()
with open(os.environ["IN_BOXES"]) as handle:
    for line in handle:
        unit, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if unit == "die":
            die = box
            top.shapes(outline).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                 db.DPoint(box.left, box.top), box.p1], 4.0))
            continue
        unit = unit if unit in colours else "other"
        drawn.add(unit)
        top.shapes(layers[unit]).insert(box)

# LEGEND
# One swatch and name per unit drawn, right of the die. The view marks the origin of a text with a dot, so each
# name starts two spaces after an origin that the swatch covers.
text_height = 70.0
pitch = die.height() / len(colours)
left = die.right + 150.0
for row, unit in enumerate(unit for unit in colours if unit in drawn):
    top_edge = die.top - row * pitch
    top.shapes(layers[unit]).insert(db.DBox(left, top_edge - 90.0, left + 90.0, top_edge))
    name = "  " + names.get(unit, unit)
    top.shapes(lettering).insert(db.DText(name, db.DTrans(db.DVector(left + 45.0, top_edge - 80.0)), text_height, -1))
longest = max(len(names.get(unit, unit)) + 2 for unit in colours)
frame = db.DBox(die.left, die.bottom, left + 45.0 + 0.9 * text_height * longest, die.top).enlarged(60.0, 60.0)

# PICTURE
# Font 2 is the view's scalable sans-serif font, so the names scale with the layout. Layers later in the list are
# drawn over earlier ones.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
for layer, colour in [(lettering, black)] + [(layers[unit], colours[unit]) for unit in colours] + [(outline, black)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = index
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(frame)
height = 620
view.save_image(os.environ["OUT_PNG"], round(height * frame.width() / frame.height()), height)
print(f"picture: {os.environ['OUT_PNG']}")
