# klayout -zz -r layout_image.py -rd def=FILE -rd image=FILE -rd platform=DIR [-rd lef_dir=DIR] [-rd routing=1] [-rd mark=FILE]
import glob
import os
import re

import pya

def_file = globals()["def"]
show_routing = globals().get("routing", "0") == "1"
width = int(globals().get("width", "1000"))
# instances named in this file, one a line, are drawn in red, grown so that single cells show
mark = globals().get("mark", "")
marked_names = set()
if mark:
    with open(mark) as names:
        marked_names = {line.strip().replace("\\", "") for line in names if line.strip()}

# the flow's copies of macro LEFs take the place of the kit's
lef_dir = globals().get("lef_dir", "")
macro_lefs = {}
for path in glob.glob(os.path.join(platform, "lef", "fake*.lef")):
    macro_lefs[os.path.basename(path)] = path
# the reader takes relative LEF paths from the DEF's folder
if lef_dir:
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro_lefs[os.path.basename(path)] = os.path.abspath(path)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + sorted(macro_lefs.values())
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_obstructions = False
config.produce_special_routing = False
config.produce_routing = show_routing
if mark:
    config.instance_property_name = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# rows, standard cells and macros, drawn in the top cell
rows = pya.Region()
cells = pya.Region()
macros = pya.Region()
marked = pya.Region()
row_pattern = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
units = 1000.0
row_height = 270
with open(def_file) as text:
    for line in text:
        match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = float(match.group(1))
            row_height = round(0.27 * units)
        match = row_pattern.match(line)
        if match:
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            box = pya.DBox(x / units, y / units, (x + count_x * step_x) / units, (y + row_height) / units)
            rows.insert(box.to_itype(layout.dbu))
        if line.startswith("COMPONENTS"):
            break

# outlines from the LEF sizes, since the macros have no shapes of their own
sizes = {}
for path in config.lef_files:
    with open(path) as text:
        for match in re.finditer(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

for inst in top.each_inst():
    name = inst.cell.name
    if name not in sizes or re.match(r"(FILLER|DECAP|TAPCELL)", name):
        continue
    box = pya.DBox(0, 0, *sizes[name]).transformed(inst.dcplx_trans).to_itype(layout.dbu)
    if name.startswith("fake"):
        macros.insert(box)
    else:
        cells.insert(box)
    if mark and str(inst.property(1) or "").replace("\\", "") in marked_names:
        marked.insert(box.enlarged(round(0.8 / layout.dbu)))

layers = {}
for key, number in (("rows", 900), ("cells", 901), ("macros", 902), ("marked", 903)):
    layers[key] = layout.layer(pya.LayerInfo(number, 0, key))
top.shapes(layers["rows"]).insert(rows.merged())
top.shapes(layers["cells"]).insert(cells.merged())
top.shapes(layers["macros"]).insert(macros)
top.shapes(layers["marked"]).insert(marked.merged())
top.clear_insts()

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
view.clear_layers()

# layer name, fill colour, frame colour, dither pattern (0 solid, 1 hollow), the topmost first
styles = [
    ("marked", 0xd62728, 0x8b0000, 0),
    ("M4.PIN", 0x000000, 0x000000, 0),
    ("M5.PIN", 0x000000, 0x000000, 0),
    ("macros", 0x6b6b6b, 0x202020, 0),
    ("PLACEMENT_BLK", 0xf3c7a6, 0xd07a3a, 9),
    ("cells", 0x7f9fc8, 0x7f9fc8, 0),
    ("rows", 0xdde3ea, 0xdde3ea, 0),
    ("OUTLINE", 0xffffff, 0x404040, 1),
]
if show_routing:
    styles[4:4] = [(name, color, color, 1) for name, color in
                   (("M4", 0xc0504d), ("M5", 0x4f81bd), ("M6", 0x9bbb59), ("M7", 0x8064a2))]

by_name = {}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    by_name[info.name] = info
for name, fill, frame, dither in reversed(styles):
    if name not in by_name:
        continue
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@%d" % (by_name[name].layer, by_name[name].datatype, index + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    # routing is drawn faint, so the floorplan stays readable under it
    if name in ("M4", "M5", "M6", "M7"):
        properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(top.dbbox().enlarged(2.0, 2.0))
box = top.dbbox()
height = int(width * box.height() / box.width()) + 8
view.save_image(image, width, height)
print("wrote " + image)
