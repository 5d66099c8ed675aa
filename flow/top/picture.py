# Layout picture

import os
import re

import pya

# Read every master's size from the LEFs
sizes = {}
for path in os.environ["TOP_LEFS"].split():
    with open(path) as lef:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.S):
            sizes[name] = (float(width), float(height))

# Read the die and the placed components from the DEF
with open(os.environ["TOP_DEF"]) as def_file:
    text = def_file.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placed = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

# Draw SRAMs, lanes and standard cells on layers of their own
layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("picture")
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(("die", "cell", "sram", "lane"))}
top.shapes(layers["die"]).insert(pya.DBox(*die))
for master, x, y, orientation in placed:
    if master not in sizes or "fill" in master:
        continue
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    kind = "sram" if master.startswith("RM_IHPSG13") else "lane" if master == "prx_fft_lane" else "cell"
    x0 = float(x) / units
    y0 = float(y) / units
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x0 + width, y0 + height))

# Mark the global router's overflowing gcells, where a report is given
# Each marked gcell edge is drawn as its gcell, darker the more tracks it
# lacks.
congestion = os.environ.get("TOP_CONGESTION", "")
styles = [("die", 0xf4f4f4), ("cell", 0x7fb77f), ("sram", 0x2c4a8c), ("lane", 0x9c3c5a)]
if congestion:
    with open(congestion) as report:
        marks = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", report.read())
    for level, colour in ((1, 0xf0a030), (2, 0xe04020), (3, 0x900000)):
        layer = layout.layer(len(styles) + 1, 0)
        styles.append((f"overflow {level}", colour))
        for amount, x0, y0, x1, y1 in marks:
            if min(int(amount), 3) == level:
                top.shapes(layer).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))
    print(f"picture: {len(marks)} overflowing gcell edges from {congestion}")

# Save the image
outline_file = os.environ["TOP_IMAGE"] + ".oas"
layout.write(outline_file)
view = pya.LayoutView()
index = view.load_layout(outline_file, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for number, (name, colour) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour if name == "cell" or name.startswith("overflow") else 0x404040
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["TOP_IMAGE"], 1600, 420)
os.remove(outline_file)
print("picture:", os.environ["TOP_IMAGE"])
