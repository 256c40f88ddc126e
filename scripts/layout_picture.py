# Picture of a placed or routed layout for the README (run with klayout -zz -r)
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
               if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef"))
lefs += [os.path.join(lef_dir, "fakeram_256x128.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top = layout.top_cell()

# Macro sizes from their abstracts, since the reader keeps them as empty cells
sizes = {}
for lef in lefs[-2:]:
    name = os.path.basename(lef)[:-4]
    for line in open(lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            sizes[name] = (float(words[1]), float(words[3]))

# Instance outlines, with macros on a layer of their own
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        width, height = sizes[name]
        outline = pya.DBox(0, 0, width, height).to_itype(layout.dbu)
        top.shapes(macros).insert(outline.transformed(instance.trans))
    else:
        top.shapes(cells).insert(instance.bbox())
top.shapes(die).insert(top.bbox())

view = pya.LayoutView()
view.show_layout(layout, False)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
for layer, fill, frame in ((die, 0xffffff, 0x808080), (cells, 0x8fc48a, 0x8fc48a), (macros, 0x3d6aa8, 0x1d3a68)):
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 900, 620)
