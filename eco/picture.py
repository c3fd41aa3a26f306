"""Draws the ECO's picture from the boxes of eco/picture_boxes.py: the whole die with the start cells in grey, and
beside it the cone's region enlarged, with the added cells in red, the new flops in black and the removed
gates of the old cone in blue, drawn where they stood in the base.

Run as: IN_BOXES=FILE OUT_PNG=FILE python eco/picture.py (the kit's Python with the klayout module).
"""

import os

import klayout.db as db
import klayout.lay as lay

colours = {"start": 0xd0d0d0, "sram": 0x848482, "removed": 0x1f5fd0, "added": 0xd01c1c, "flop": 0x000000}
names = {"removed": "removed (old cone)", "added": "added (new cone, buffers, diodes)", "flop": "new flops"}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("che_eco1")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colours)}
outline = layout.layer(100, 0)
lettering = layout.layer(101, 0)
frame_layer = layout.layer(102, 0)

boxes = {kind: [] for kind in colours}
with open(os.environ["IN_BOXES"]) as handle:
    for line in handle:
        kind, *numbers = line.split()
        box = db.DBox(*map(float, numbers))
        if kind == "die":
            die = box
        else:
            boxes[kind].append(box)
if not boxes["added"] or not boxes["flop"]:
    raise SystemExit("picture: the boxes hold no added cell or no new flop")

# The change's region: a square of 300 um around the median place of the added cells, where the cone lies, drawn
# again at a scale that fills the die's height right of the die. Buffers at the start nets' drivers lie outside it.
xs = sorted(box.center().x for box in boxes["added"])
ys = sorted(box.center().y for box in boxes["added"])
middle = db.DPoint(xs[len(xs) // 2], ys[len(ys) // 2])
changed = db.DBox(middle.x - 150.0, middle.y - 150.0, middle.x + 150.0, middle.y + 150.0)
scale = die.height() / changed.height()
shift = db.DVector(die.right + 200.0 - changed.left * scale, die.bottom - changed.bottom * scale)


def draw(box, kind, inset):
    layer = layers[kind]
    top.shapes(layer).insert(box)
    if inset and box.overlaps(changed):
        clipped = box & changed
        top.shapes(layer).insert(db.DBox(clipped.left * scale, clipped.bottom * scale, clipped.right * scale,
                                         clipped.top * scale).moved(shift))


for kind in colours:
    for box in boxes[kind]:
        draw(box, kind, True)


def rectangle(box, layer, width):
    points = [box.p1, db.DPoint(box.right, box.bottom), box.p2, db.DPoint(box.left, box.top), box.p1]
    top.shapes(layer).insert(db.DPath(points, width))


rectangle(die, outline, 4.0)
rectangle(changed, frame_layer, 6.0)
inset = db.DBox(changed.left * scale, changed.bottom * scale, changed.right * scale, changed.top * scale).moved(shift)
rectangle(inset, frame_layer, 6.0)

text_height = 60.0
for row, kind in enumerate(["removed", "added", "flop"]):
    y = die.bottom - 150.0 - row * 110.0
    top.shapes(layers[kind]).insert(db.DBox(die.left, y, die.left + 80.0, y + 80.0))
    label = f"  {names[kind]}: {len(boxes[kind])}"
    top.shapes(lettering).insert(db.DText(label, db.DTrans(db.DVector(die.left + 40.0, y + 10.0)), text_height, -1))
frame = (die + inset).enlarged(60.0, 60.0)
frame += db.DPoint(die.left, die.bottom - 450.0)

# The view is set up as flow/picture.py sets up the placement picture, which release 1.1's flow keeps unchanged.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
view.clear_layers()
order = [(lettering, 0x000000), (layers["start"], colours["start"]), (layers["sram"], colours["sram"]),
         (layers["removed"], colours["removed"]), (layers["added"], colours["added"]),
         (layers["flop"], colours["flop"]), (outline, 0x000000), (frame_layer, 0x000000)]
for layer, colour in order:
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
height = 700
view.save_image(os.environ["OUT_PNG"], round(height * frame.width() / frame.height()), height)
print(f"picture: {os.environ['OUT_PNG']}, enlarged region {changed.left:.0f} to {changed.right:.0f} um by "
      f"{changed.bottom:.0f} to {changed.top:.0f} um")
