import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# Run as: klayout -zz -r flow/picture.py -rd def_file=DEF -rd image=PNG
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) \
    + [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28")]
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_regular_routing = False
config.produce_obstructions = True
config.macro_resolution_mode = 1
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# CLASSES OF CELLS
# Each instance becomes a box on the layer of its class, drawn over the die outline and the top power straps.
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("baqm")
classes = [("macro", r"fakeram", 0x6d6d6d), ("flop", r"^SDF|^DFF", 0x2f6fd0), ("clock gate", r"^ICG", 0xe08000),
           ("buffer", r"^(BUF|INV|HB)", 0x7fbf4f), ("tap", r"^TAPCELL", 0xd0d0d0), ("logic", r".", 0x9fd0a0)]
layers = {name: picture.layer(index, 0) for index, (name, _, _) in enumerate(classes, 1)}
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.upper().startswith("VIA") or name.startswith("FILLER"):
        continue
    for label, pattern, _ in classes:
        if re.search(pattern, name):
            canvas.shapes(layers[label]).insert(box)
            break
outline = picture.layer(100, 0)
boundary = source.find_layer(db.LayerInfo("OUTLINE"))
if boundary is not None:
    for shape in top.shapes(boundary).each():
        canvas.shapes(outline).insert(shape)
straps = {}
for index, info in enumerate(source.layer_infos()):
    if info.name in ("M8", "M9"):
        layer = straps.setdefault(info.name, picture.layer(200 + int(info.name[1]), 0))
        canvas.shapes(layer).insert(top.shapes(source.layer(info)))

# DRAWING
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.clear_layers()


def show(layer_index, color, pattern, frame=None):
    props = lay.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer_index).layer}/0@1"
    props.fill_color = color
    props.frame_color = frame if frame is not None else color
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)


show(outline, 0xffffff, 1, 0x000000)
for label, _, color in reversed(classes):
    show(layers[label], color, 0, 0x404040 if label == "macro" else color)
for name, color in (("M8", 0xd08080), ("M9", 0xb090d0)):
    if name in straps:
        show(straps[name], color, 1)
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 1000)
