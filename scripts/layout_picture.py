# Picture of a placed or routed layout, with cells coloured by unit (run with klayout -zz -r)
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
lefs = [os.path.join(lef_dir, name) for name in sorted(os.listdir(lef_dir))
        if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef")]
lefs += [os.path.join(lef_dir, "fakeram_256x128.lef"), os.path.join(lef_dir, "fakeregfile_128x64.lef")]

# Master sizes
sizes = {}
for lef in lefs:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Units, by the first match of the instance name
units = [
    ("lanes", r"u_core\.gen_lane", 0xd62728),
    ("reduce and reciprocal", r"u_core\.u_(reduce|recip)\.", 0xff7f0e),
    ("vector registers", r"u_core\.u_vector\.", 0x2ca02c),
    ("sequencer and drift monitor", r"u_core\.(u_seq|u_drift)\.", 0x9467bd),
    ("inverse bank", r"u_inv_bank\.", 0x17becf),
    ("channel bank, staging and ingress", r"u_(chan_bank|staging|ingress)\.", 0x8c564b),
    ("APB", r"u_apb", 0xe377c2),
]
macro_colours = {"u_inv_bank": 0x0b5563, "u_chan_bank": 0x1f3a60, "u_staging": 0x202020}
other_colour = 0xc8c8c8
skipped = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("giu")
layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(units)}
other = layout.layer(100, 0)
macro_layers = {prefix: layout.layer(200 + index, 0) for index, prefix in enumerate(macro_colours)}
die = layout.layer(300, 0)

# Die outline and components from the DEF
scale = 1000.0
in_components = False
component = ""
for line in open(os.environ["LAYOUT_DEF"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        scale = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        points = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        top.shapes(die).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in points]))
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        component += line
        if not line.rstrip().endswith(";"):
            continue
        words = component.split()
        component = ""
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
        if len(words) < 3 or not match or skipped.match(words[2]):
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        width, height = sizes[master]
        if match.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(match.group(1)) / scale, float(match.group(2)) / scale
        box = pya.DBox(x, y, x + width, y + height)
        if master.startswith("fake"):
            prefix = name.split(".")[0]
            top.shapes(macro_layers.get(prefix, macro_layers["u_staging"])).insert(box)
            continue
        layer = other
        for unit, pattern, _ in units:
            if re.match(pattern, name):
                layer = layers[unit]
                break
        top.shapes(layer).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 1
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
styles = [(die, 0xffffff, 0x404040), (other, other_colour, other_colour)]
styles += [(layers[unit], colour, colour) for unit, _, colour in units]
styles += [(macro_layers[prefix], colour, colour) for prefix, colour in macro_colours.items()]
for layer, fill, frame in styles:
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layer
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(os.environ["LAYOUT_PNG"], 900, 620)
