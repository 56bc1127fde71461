# Picture of the layout from its DEF and the kit's LEFs. The placed picture shows the outline, cells, SRAMs and
# pins; the routed one shows the outline, SRAMs and the signal wires on M2 to M7, without the grid.
import pya

routed = kind == "routed"
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = not routed
design_layout = pya.Layout()
design_layout.read(design, options)
design_top = design_layout.top_cell()

# A flat drawing with one layer for each kind of object
picture = pya.Layout()
picture.dbu = design_layout.dbu
top = picture.create_cell(design_top.name)
if routed:
    drawn = [("OUTLINE", 0x000000, 1), ("M2", 0xa4c2f4, 0), ("M3", 0xb6d7a8, 0), ("M4", 0xf6b26b, 0),
             ("M5", 0x8e7cc3, 0), ("M6", 0xc27ba0, 0), ("M7", 0x3c78d8, 0), ("SRAM", 0xcc3333, 1)]
else:
    drawn = [("OUTLINE", 0x000000, 1), ("cells", 0x9fc5e8, 0), ("SRAM", 0xcc3333, 0), ("pins", 0x000000, 0)]
targets = {name: picture.layer(number + 1, 0, name) for number, (name, _, _) in enumerate(drawn)}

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

for instance in design_top.each_inst():
    if instance.cell.name not in sizes:
        continue
    bounds = sizes[instance.cell.name].transformed(instance.trans)
    if instance.cell.name.startswith("fakeram"):
        top.shapes(targets["SRAM"]).insert(bounds.enlarged(-400, -400))
    elif not routed:
        top.shapes(targets["cells"]).insert(bounds)
for index in design_layout.layer_indexes():
    name = design_layout.get_info(index).name
    if name in targets:
        top.shapes(targets[name]).insert(design_top.shapes(index))
    elif not routed and name in ("M4.PIN", "M5.PIN"):
        for shape in design_top.shapes(index).each(pya.Shapes.SBoxes | pya.Shapes.SPolygons):
            top.shapes(targets["pins"]).insert(shape.bbox().enlarged(600, 600))

view = pya.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for name, colour, pattern in drawn:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(targets[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    if routed:
        properties.width = 2 if name in ("OUTLINE", "SRAM") else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, int(size), int(size))
