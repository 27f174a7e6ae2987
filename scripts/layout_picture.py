import os
import re
import pya

# usage: klayout -zz -r scripts/layout_picture.py -rd def=PLACED.def -rd png=OUT.png

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

units = [
    ("u_stream_in", 0x2f7ed8),
    ("lanes", 0xd9534f),
    ("u_regfile", 0x000000),
    ("u_feature", 0xf0ad4e),
    ("u_recip", 0xf0ad4e),
    ("u_step", 0xe377c2),
    ("u_scaler", 0xe377c2),
    ("u_band", 0xe377c2),
    ("u_gru", 0x5cb85c),
    ("u_stream_out", 0x17becf),
    ("u_ahb", 0x8c564b),
    ("u_config", 0x8c564b),
    ("u_seq", 0x9467bd),
]
other_color = 0xd0d0d0
macro_color = 0x404040

# cell sizes from the LEF views
sizes = {}
lef_files = [os.path.join(platform, name) for name in os.listdir(platform) if name.endswith(".lef")]
for path in lef_files:
    master = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

# placed components from the DEF
text = open(globals()["def"]).read()
units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)

layout = pya.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("aec")
layers = {}
for index, (name, color) in enumerate(units + [("other", other_color), ("macro", macro_color), ("die", 0x000000)]):
    layers[name] = layout.layer(index + 1, 0)

for entry in section.split(";"):
    found = pattern.search(entry)
    if not found:
        continue
    name, master, x, y, orient = found.groups()
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + int(width * units_per_micron), int(y) + int(height * units_per_micron))
    if master.startswith("fakeram"):
        group = "macro"
    else:
        group = "other"
        for unit, color in units:
            if name.replace("\\", "").startswith(unit):
                group = unit
                break
    top.shapes(layers[group]).insert(box)

top.shapes(layers["die"]).insert(pya.Box(die[0], die[1], die[2], die[3]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "aec"
colors = dict(units + [("other", other_color), ("macro", macro_color), ("die", 0x000000)])
for name, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layer + 1)
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 1 if name == "die" else 0
    node.width = 2 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 960, 620)
