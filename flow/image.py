# Picture of the placed layout from its DEF and the kit's LEFs: outline, cells, SRAMs and pins
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
design_layout = pya.Layout()
design_layout.read(design, options)
design_top = design_layout.top_cell()

# A flat drawing with one layer for each kind of object
picture = pya.Layout()
picture.dbu = design_layout.dbu
top = picture.create_cell(design_top.name)
outline = picture.layer(1, 0, "outline")
cells = picture.layer(2, 0, "cells")
macros = picture.layer(3, 0, "SRAMs")
pins = picture.layer(4, 0, "pins")

# Cell sizes from the LEFs, in database units
sizes = {}
for lef in lefs.split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = pya.Box(0, 0, round(float(words[1]) / picture.dbu), round(float(words[3]) / picture.dbu))

outline_index = design_layout.find_layer(pya.LayerInfo("OUTLINE"))
for instance in design_top.each_inst():
    if instance.cell.name not in sizes:
        continue
    bounds = sizes[instance.cell.name].transformed(instance.trans)
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(bounds.enlarged(-400, -400))
    else:
        top.shapes(cells).insert(bounds)
top.shapes(outline).insert(design_top.shapes(outline_index))
for index in design_layout.layer_indexes():
    if design_layout.get_info(index).name in ("M4.PIN", "M5.PIN"):
        for shape in design_top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
            top.shapes(pins).insert(shape.bbox().enlarged(600, 600))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for layer, colour, pattern in ((outline, 0x000000, 1), (cells, 0x9fc5e8, 0), (macros, 0xcc3333, 0), (pins, 0x000000, 0)):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(size), int(size))
