# ----------------------------------------------------------------------------
# clock_picture.py : routed clock tree picture from DEF and net list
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

# ----------------------------------------------------------------------------
# Clock network list
# ----------------------------------------------------------------------------

bands = {}
cells = []
markers = []
with open(nets) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "net":
            bands[fields[4].replace("\\", "")] = fields[2]
        elif fields[0] == "cell":
            cells.append((fields[2], fields[3], float(fields[4]), float(fields[5])))
        elif fields[0] in ("port", "pin"):
            markers.append((fields[0], float(fields[1]), float(fields[2])))
if not bands:
    raise RuntimeError("%s lists no clock net" % nets)

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------

# Supply straps, vias and labels are not read, since the picture shows
# none of them. The reader would warn of each layer that it skips.
options = pya.LoadLayoutOptions()
options.warn_level = 0
options.lefdef_config.lef_files = lefs
options.lefdef_config.net_property_name = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_obstructions = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_resolution_mode = 1
routed = pya.Layout()
routed.read(odb_def, options)
source = routed.top_cell()
die = source.bbox()
micron = 1.0 / routed.dbu

# ----------------------------------------------------------------------------
# Clock wires and cells
# ----------------------------------------------------------------------------

wires = {band: pya.Region() for band in ("leaf", "tree", "gated", "trunk")}
found = set()
for index in routed.layer_indexes():
    if not re.fullmatch(r"M\d+", routed.get_info(index).name):
        continue
    for shape in source.shapes(index).each():
        net = shape.property(1)
        if net is None:
            continue
        band = bands.get(str(net).replace("\\", ""))
        if band:
            wires[band].insert(shape.polygon)
            found.add(net)
if not found:
    raise RuntimeError("none of the %d nets of %s has a routed wire in %s" % (len(bands), nets, odb_def))
print("clock_picture.py: %d of %d listed nets have routed wires in %s" % (len(found), len(bands), odb_def))

# Buffers and inverters are drawn by the band of the net that they drive:
# repeaters of the trunk and of the gated branches, tree buffers and leaf
# buffers. Inverters that drive no net are the tree's dummy loads.
marks = []
for kind, band, x, y in cells:
    if kind == "gate":
        key = "gate"
    elif band in ("trunk", "gated"):
        key = "repeater"
    elif kind == "buffer" and band in ("tree", "leaf"):
        key = band + "_buffer"
    else:
        key = "inverter"
    marks.append((key, x, y))
marks += markers

# ----------------------------------------------------------------------------
# Scale and legend
# ----------------------------------------------------------------------------

# Widths in pixels: wires are widened by the given amount on each side
widths = {"leaf": 0.5, "tree": 1.0, "gated": 1.5, "trunk": 2.0}
shapes = {"gate": 11, "repeater": 8, "tree_buffer": 7, "leaf_buffer": 4, "inverter": 4, "pin": 14, "port": 14}

labels = [
    ("trunk", "trunk"), ("gated", "gated branch"), ("tree", "tree"), ("leaf", "leaf"),
    ("gate", "root gate"), ("repeater", "repeater"), ("tree_buffer", "tree buffer"),
    ("leaf_buffer", "leaf buffer"), ("inverter", "inverter"), ("pin", "partition pin"), ("port", "clock port"),
]
present = {band for band, region in wires.items() if not region.is_empty()} | {mark[0] for mark in marks}
caption = "%s clock tree, %s" % (source.name, os.path.basename(odb_def))
entries = [(None, caption)] + [(key, label) for key, label in labels if key in present]


# Legend rows for a given width, in pixels: each entry is a swatch and its
# label, and the pixel font is about 8 pixels a character.
def legend_rows(width):
    rows = [[]]
    x = 0
    for key, label in entries:
        length = 8 * len(label) + (0 if key is None else 16)
        if x and x + length > width:
            rows.append([])
            x = 0
        rows[-1].append((x, key, label))
        x += length + 24
    return rows


# One pixel in database units, with a margin around the die and the legend
# below it. The number of rows and the scale depend on each other, so the
# scale is taken twice.
margin = max(die.width(), die.height()) // 60
rows = [entries]
for attempt in range(2):
    legend_height = 12 + 18 * len(rows)
    pixel = max((die.width() + 2 * margin) / int(size), (die.height() + 2 * margin) / (int(size) - legend_height))
    rows = legend_rows(die.width() / pixel)
legend_height = 12 + 18 * len(rows)
frame = pya.Box(die.left - margin, die.bottom - margin - round(legend_height * pixel),
                die.right + margin, die.top + margin)

# ----------------------------------------------------------------------------
# Picture layers
# ----------------------------------------------------------------------------

# Later layers are drawn over earlier ones: key, outline, fill, stipple
styles = [
    ("die",          0x000000, 0xffffff, 1),
    ("cells",        0xe8e8e8, 0xeeeeee, 0),
    ("macros",       0x8090b0, 0xdde3f0, 0),
    ("partitions",   0x606060, 0xf4f4f4, 0),
    ("leaf",         0x90d090, 0x90d090, 0),
    ("tree",         0x2060c0, 0x2060c0, 0),
    ("gated",        0xe08000, 0xe08000, 0),
    ("trunk",        0xd01010, 0xd01010, 0),
    ("inverter",     0x006060, 0x00a0a0, 0),
    ("leaf_buffer",  0x5080c0, 0x80a8e0, 0),
    ("tree_buffer",  0x000040, 0x183880, 0),
    ("repeater",     0x000000, 0x303030, 0),
    ("gate",         0x500050, 0xc000c0, 0),
    ("pin",          0x000000, 0xffc000, 0),
    ("port",         0x000000, 0xd01010, 0),
    ("legend",       0x000000, 0x000000, 1),
    ("cover",        0xffffff, 0xffffff, 0),
]
picture = pya.Layout()
picture.dbu = routed.dbu
top = picture.create_cell(source.name)
layer = {style[0]: picture.layer(index, 0) for index, style in enumerate(styles, start=1)}
top.shapes(layer["die"]).insert(die)

# Partitions, macros and the other cells, merged so that cell outlines do
# not swamp the picture at this scale
regions = {key: pya.Region() for key in ("cells", "macros", "partitions")}
for instance in source.each_inst():
    name = instance.cell.name
    if name in ("xbar_quad", "xbar_hub"):
        regions["partitions"].insert(instance.bbox())
    elif name.startswith(("fakeram", "fakeregfile")):
        regions["macros"].insert(instance.bbox())
    else:
        regions["cells"].insert(instance.bbox())
for key, region in regions.items():
    top.shapes(layer[key]).insert(region.merged())

for band, region in wires.items():
    top.shapes(layer[band]).insert(region.sized(max(1, round(widths[band] * pixel))).merged())


# A square, or a diamond, of the given width in pixels about a point
def marker(centre, width, diamond=False):
    half = round(width * pixel / 2)
    if diamond:
        return pya.Polygon([centre + pya.Vector(x, y) for x, y in ((half, 0), (0, half), (-half, 0), (0, -half))])
    return pya.Polygon(pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))


for key, x, y in marks:
    centre = pya.Point(round(x * micron), round(y * micron))
    top.shapes(layer[key]).insert(marker(centre, shapes[key], key in ("pin", "port")))

# The pixel font is drawn about 11 pixels above its anchor, and the view
# marks the anchor with a dot, which a white box hides.
for row, items in enumerate(rows):
    middle = die.bottom - margin - round((14 + 18 * row) * pixel)
    for x, key, label in items:
        left = die.left + round(x * pixel)
        if key in widths:
            half = max(1, round(widths[key] * pixel))
            top.shapes(layer[key]).insert(pya.Box(left, middle - half, left + round(12 * pixel), middle + half))
        elif key:
            centre = pya.Point(left + round(6 * pixel), middle)
            top.shapes(layer[key]).insert(marker(centre, min(shapes[key], 10), key in ("pin", "port")))
        if key:
            left += round(16 * pixel)
        anchor = pya.Point(left, middle - round(11 * pixel))
        top.shapes(layer["legend"]).insert(pya.Text(label, pya.Trans(anchor)))
        top.shapes(layer["cover"]).insert(marker(anchor, 3))

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

handle, scratch = tempfile.mkstemp(suffix=".oas")
os.close(handle)
picture.write(scratch)

view = pya.LayoutView()
view.load_layout(scratch, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.clear_layers()
for index, (key, outline, fill, pattern) in enumerate(styles, start=1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % index
    node.frame_color = outline
    node.fill_color = fill
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(frame.to_dtype(routed.dbu))
view.save_image(out, round(frame.width() / pixel), round(frame.height() / pixel))
os.remove(scratch)
