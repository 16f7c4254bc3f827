# Congestion map of the global route: the gcells over their adjusted capacity,
# drawn by how far over, on the die with its macros
#
#   klayout -zz -r flow/congestion_image.py -rd def_file=D -rd report=R -rd image=PNG

import re

import klayout.db as db
import klayout.lay as lay

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
# Gcells over their adjusted capacity, by usage over capacity.
levels = [(1.0, 1.25, "#f0d000"), (1.25, 1.5, "#f08000"), (1.5, 99.0, "#d00000")]
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]

units = 1000
with open(def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(die_layer).insert(db.Box(numbers[0], numbers[1], numbers[2], numbers[3]))
        elif "fakeregfile_128x64" in line and "FIXED" in line:
            x, y = [int(value) for value in re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line).groups()]
            top.shapes(macro_layer).insert(db.Box(x, y, x + int(8.36 * units), y + int(33.6 * units)))

counts = [0] * len(levels)
ratio = None
with open(report) as handle:
    for line in handle:
        found = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if found:
            capacity, usage = int(found.group(1)), int(found.group(2))
            ratio = usage / capacity if capacity else 99.0
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and ratio is not None:
            x1, y1, x2, y2 = [float(value) for value in found.groups()]
            for index, (low, high, color) in enumerate(levels):
                if low <= ratio < high:
                    box = db.Box(int(x1 * 1000), int(y1 * 1000), int(x2 * 1000), int(y2 * 1000))
                    top.shapes(level_layers[index]).insert(box)
                    counts[index] += 1
            ratio = None

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer_index, color, fill in [(die_layer, "#000000", False), (macro_layer, "#4060c0", False)] + \
        [(level_layers[i], levels[i][2], True) for i in range(len(levels))]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer_index
    properties.source_cellview = 0
    properties.frame_color = int(color[1:], 16)
    properties.fill_color = int(color[1:], 16)
    properties.dither_pattern = 0 if fill else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 3000, 1050)
print("congestion map: %s, gcells over capacity by level %s" % (image, counts))
