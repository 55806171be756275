"""Render a placed or routed DEF of the flow as a small PNG, with cells coloured by unit.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=build/pmod/3_place.def -rd out=runs/pmod_place.png
       [-rd lefs="extra.lef ..."] [-rd width=800]
"""
import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = globals().get("def")
out = globals().get("out")
width = int(globals().get("width", "800"))
extra_lefs = globals().get("lefs", "").split()
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32")]
lefs += extra_lefs

# UNITS AND COLOURS
groups = [
    ("lane", r"^u_lane\d", 0x808080),
    ("sram", r"\.u_macro$|^u_capture\d", 0x404040),
    ("code path", r"^u_datapath\b", 0x3060c0),
    ("bins", r"^u_bins\b", 0xc04040),
    ("loop delay", r"^u_loop_delay\b", 0xe09030),
    ("observation", r"^u_cordic_vector\b|^u_obs_buffer\b", 0x40a040),
    ("slice side", r"^u_code_buffer\b|^u_deskew\b|^u_port_bank\b|^u_tag_delay\b", 0x9040b0),
    ("table ports", r"^u_table_port\d", 0x3060c0),
    ("calibration", r"^u_calibration_sequencer\b|^u_deskew_control\b", 0xc04040),
    ("apb", r"^u_apb_|^u_register_file\b", 0x40a040),
    ("dfe input", r"^u_dfe_input\b", 0x9040b0),
    ("phase detector", r"^u_phase_detector\b|^phase_route", 0xe0c020),
    ("other", r".", 0xb0b0b0),
]

# MASTER SIZES
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, x, y in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(x), float(y))

# DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = [layout.layer(number, 0) for number in range(len(groups))]
die_layer = layout.layer(100, 0)
top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
for name, master, x, y, orient in pattern.findall(components):
    if master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    dx, dy = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        dx, dy = dy, dx
    name = name.replace("\\", "")
    for index, (_, expression, _) in enumerate(groups):
        if re.search(expression, name):
            break
    left = float(x) / units
    bottom = float(y) / units
    top.shapes(layers[index]).insert(db.DBox(left, bottom, left + dx, bottom + dy))

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for index, (label, _, colour) in enumerate(groups):
    node = lay.LayerPropertiesNode()
    node.source = f"{index}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = label
    view.insert_layer(view.end_layers(), node)
node = lay.LayerPropertiesNode()
node.source = "100/0@1"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
height = max(1, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(out, width, height)
