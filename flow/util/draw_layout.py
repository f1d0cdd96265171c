"""Draws the block's layout picture from the final DEF: the standard cells, the macros with their names, the
monitor keep-out and the TopMetal1 supply straps, over the signal routing in a dim grey.

usage: draw_layout.py DEF PNG LEF...
"""
import sys

import klayout.db as db
import klayout.lay as lay

def_file, picture = sys.argv[1], sys.argv[2]
lef_files = sys.argv[3:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_fills = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.instance_property_name = "name"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# layer numbers as the LEF/DEF reader assigns them to this technology's layers
source_layers = {"Metal2": 9, "Metal3": 11, "Metal4": 13, "Metal5": 15, "TopMetal1": 17, "blockage": 21}
for name, number in source_layers.items():
    if source.find_layer(number, 0) is None:
        sys.exit(f"draw_layout: no {name} shapes ({number}/0) in {def_file}")

drawing = db.Layout()
drawing.dbu = source.dbu
sheet = drawing.create_cell("vendace")
routing = drawing.layer(1, 0)
cells = drawing.layer(2, 0)
macros = drawing.layer(3, 0)
keepout = drawing.layer(4, 0)
straps = drawing.layer(5, 0)

for name in ("Metal2", "Metal3", "Metal4", "Metal5"):
    sheet.shapes(routing).insert(top.shapes(source.find_layer(source_layers[name], 0)))
sheet.shapes(straps).insert(top.shapes(source.find_layer(source_layers["TopMetal1"], 0)))
sheet.shapes(keepout).insert(top.shapes(source.find_layer(source_layers["blockage"], 0)))

# The abstracts give the macros no outline, so their boxes come from the LEF sizes.
sizes = {}
for lef in lef_files:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# macro names are cut out of the macro boxes
generator = db.TextGenerator.default_generator()
cell_area = db.Region()
macro_count = 0
for inst in top.each_inst():
    master = inst.cell.name
    if master in sizes and master.startswith("RM_"):
        width, height = sizes[master]
        box = db.Box(0, 0, round(width / drawing.dbu), round(height / drawing.dbu)).transformed(inst.trans)
        label = str(inst.property("name")).replace("/u_macro", "")
        glyphs = generator.text(label, drawing.dbu, 90.0 / generator.dheight())
        glyphs.move(box.center() - glyphs.bbox().center())
        sheet.shapes(macros).insert(db.Region(box) - glyphs)
        macro_count += 1
    elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
        cell_area.insert(inst.bbox())
# the cells merged into areas, with gaps of up to 3 um closed
closing = round(1.5 / drawing.dbu)
sheet.shapes(cells).insert(cell_area.merged().sized(closing).sized(-closing))
if macro_count == 0:
    sys.exit(f"draw_layout: no macro found in {def_file}")

view = lay.LayoutView()
view.show_layout(drawing, False)
view.active_cellview().cell = sheet
view.max_hier()
view.clear_layers()


def show(layer, color, pattern, width=1, transparent=False):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.frame_color = color
    properties.fill_color = color
    properties.dither_pattern = pattern
    properties.width = width
    properties.transparent = transparent
    view.insert_layer(view.end_layers(), properties)


# later layers are drawn over earlier ones
show(1, 0x30363C, 0)
show(2, 0x3E6E2C, 0)
show(3, 0x4A6FA8, 0, width=2)
show(4, 0xE04848, 13, width=2)
show(5, 0x7CC4FF, 0)
view.set_config("background-color", "#101010")
view.set_config("grid-visible", "false")
die = top.dbbox_per_layer(source.find_layer(source_layers["TopMetal1"], 0))
view.zoom_box(die.enlarged(15, 15))
view.save_image_with_options(picture, 660, 512, 1, 2, 0, db.DBox(), False)
