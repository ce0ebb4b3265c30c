# ----------------------------------------------------------------------------
# picture.py : placed layout picture from DEF and LEF
# ----------------------------------------------------------------------------

import os
import re
import tempfile

import pya

# LEF files of the level, technology first, from its flow variables
settings = {}
with open(level_vars) as handle:
    for line in handle:
        match = re.match(r'set env\((\w+)\) "(.*)"', line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.instance_property_name = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
placed = pya.Layout()
placed.read(odb_def, options)
source = placed.top_cell()

# Flat copy with die, cells, macros, supply straps and pins on layers 1 to 7
picture = pya.Layout()
picture.dbu = placed.dbu
top = picture.create_cell(source.name)
layer = {key: picture.layer(index, 0) for index, key in enumerate(
    ["die", "cells", "macros", "M5", "M6", "pins", "marked"], start=1)}

# Cells whose instance name contains one of the marked words stand out
words = marked.split() if marked else []
top.shapes(layer["die"]).insert(source.bbox())
regions = {key: pya.Region() for key in ("cells", "macros", "marked")}
for instance in source.each_inst():
    name = instance.property(1) or ""
    if instance.cell.name.startswith(("fakeram", "fakeregfile")):
        regions["macros"].insert(instance.bbox())
    elif any(word in name for word in words):
        regions["marked"].insert(instance.bbox())
    else:
        regions["cells"].insert(instance.bbox())

# Merged, so that cell outlines do not swamp the picture at this scale
for key, region in regions.items():
    top.shapes(layer[key]).insert(region.merged())
for index in placed.layer_indexes():
    info = placed.get_info(index)
    key = {"M5.PIN": "M5", "M6.PIN": "M6", "M4.PIN": "pins"}.get(info.name)
    if key == "M6" and source.shapes(index).size() > 0:
        for shape in source.shapes(index).each():
            box = shape.bbox()
            # M6 pin shapes at the edge are link pins, long ones are straps
            top.shapes(layer["pins" if box.width() < 1000 else "M6"]).insert(box)
    elif key:
        top.shapes(layer[key]).insert(source.shapes(index))

handle, gds = tempfile.mkstemp(suffix=".gds")
os.close(handle)
picture.write(gds)

view = pya.LayoutView()
view.load_layout(gds, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
# Later layers are drawn over earlier ones
styles = [
    (1, 0x000000, 0xffffff, 1),
    (2, 0xb0b0b0, 0xd0d0d0, 0),
    (3, 0x1f3f8f, 0x6f8fd0, 0),
    (7, 0xd02020, 0xf06060, 0),
    (4, 0xd08020, 0xd08020, 0),
    (5, 0x30a030, 0x30a030, 0),
    (6, 0xc00000, 0xc00000, 0),
]
for index, frame, fill, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % index
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
# The longer side of the picture is SIZE pixels
box = top.bbox()
scale = int(size) / max(box.width(), box.height())
view.save_image(out, max(1, round(box.width() * scale)), max(1, round(box.height() * scale)))
os.remove(gds)
