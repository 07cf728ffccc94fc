# Layout picture of a placed block

# Usage: klayout -b -r layout_picture.py -rd def_file=FILE -rd lefs=A,B,C -rd design=dse -rd png=FILE -rd width=1200
# Draws every instance as its LEF outline (SRAMs grey, standard cells blue),
# the placement blockages hatched and the signal pins red.
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split(",")
lefdef.produce_placement_blockages = True
lefdef.placement_blockage_layer = "PLACEMENT_BLK"
lefdef.produce_pins = True
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_routing = False
lefdef.produce_special_routing = False
lefdef.produce_via_geometry = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_lef_pins = False
layout = pya.Layout()
layout.read(def_file, options)

# Read each macro's size from the LEFs
sizes = {}
for path in lefs.split(","):
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# Replace every instance by its outline
cells = layout.layer(pya.LayerInfo("CELLS"))
macros = layout.layer(pya.LayerInfo("MACROS"))
top = layout.cell(design)
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name not in sizes:
        continue
    cell_width, cell_height = sizes[name]
    outline = pya.DBox(0, 0, cell_width, cell_height).transformed(instance.dcplx_trans)
    top.shapes(macros if name.startswith("RM_") else cells).insert(outline)
top.clear_insts()
die = layout.layer(pya.LayerInfo("DIE"))
top.shapes(die).insert(top.bbox())

# Draw and save
view = pya.LayoutView()
view.show_layout(layout, False)
view.select_cell(top.cell_index(), 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()


def add(index, frame, fill, dither, line_width=1):
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = dither
    props.width = line_width
    view.insert_layer(view.end_layers(), props)


add(die, 0x000000, 0xffffff, 1, 2)
add(cells, 0x4a78b5, 0x9dbbe0, 0)
add(macros, 0x404040, 0xa0a0a0, 0, 2)
add(layout.layer(pya.LayerInfo(21, 0, "PLACEMENT_BLK")), 0xd08020, 0xf0c080, 5)
add(layout.layer(pya.LayerInfo(9, 2, "Metal2.PIN")), 0xc00000, 0xc00000, 0, 3)
add(layout.layer(pya.LayerInfo(11, 2, "Metal3.PIN")), 0xc00000, 0xc00000, 0, 3)
view.max_hier()
view.zoom_fit()
view.save_image(png, int(width), int(width) // 2)
print(f"layout_picture: wrote {png}")
