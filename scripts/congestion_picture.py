# Placement by unit, with the gcells that global routing left over capacity (run with klayout -zz -r)
import os
import re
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
options.lefdef_config.produce_via_geometry = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.instance_property_name = 1

layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
top = layout.top_cell()

# Cell and macro sizes from the abstracts, since the reader is told to skip their geometry
sizes = {}
for lef in lefs[1:]:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] in (["MACRO"], ["SITE"]):
            master = words[1] if words[0] == "MACRO" else None
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Cell outlines by unit
groups = [
    ("inverse bank", re.compile(r"u_inv_bank\."), 0xd62728),
    ("vector unit", re.compile(r"u_core\.u_vector\."), 0xff9f1c),
    ("lanes", re.compile(r"u_core\.gen_lane"), 0x6a51a3),
    ("other cells", re.compile(r""), 0xa6cfa1),
]
group_layers = [layout.layer(1010 + index, 0) for index in range(len(groups))]
macros = layout.layer(1001, 0)
die = layout.layer(1002, 0)
overflow = layout.layer(1003, 0)

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    if name not in sizes:
        continue
    width, height = sizes[name]
    outline = pya.DBox(0, 0, width, height).to_itype(layout.dbu).transformed(instance.trans)
    if name.startswith("fake"):
        top.shapes(macros).insert(outline)
        continue
    if name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    instance_name = str(instance.property(1) or "")
    for index, (label, pattern, color) in enumerate(groups):
        if pattern.match(instance_name):
            top.shapes(group_layers[index]).insert(outline)
            break
top.shapes(die).insert(top.bbox())

# Gcells over capacity, from the router's congestion report
box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
report = os.environ.get("CONGESTION_REPORT", "")
edges = 0
if report:
    for line in open(report):
        found = box_pattern.search(line)
        if found:
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            top.shapes(overflow).insert(pya.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
            edges += 1
print("gcells over capacity drawn:", edges)

view = pya.LayoutView()
view.show_layout(layout, False)
view.min_hier_levels = 0
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()
styles = [(die, 0xffffff, 0x808080), (macros, 0x3d6aa8, 0x1d3a68)]
styles += [(layer, color, color) for layer, (label, pattern, color) in zip(group_layers, groups)]
styles += [(overflow, 0x000000, 0x000000)]
for layer, fill, frame in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# Whole block, or the window given as x0 y0 x1 y1 in um
window = os.environ.get("WINDOW", "")
if window:
    x0, y0, x1, y1 = (float(value) for value in window.split())
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
else:
    view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], int(os.environ.get("WIDTH", "900")), int(os.environ.get("HEIGHT", "620")))
