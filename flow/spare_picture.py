# ============================================================================
# spare_picture.py
# Layout picture of smap with the spare groups and revision tie pairs marked
# ============================================================================
# Run as: DEF=... GDS=... PNG=... [USED=edit list] klayout -zz -r flow/spare_picture.py
#
# Draws the final GDS with its macros, cells and M1 to M3 dimmed, and a
# filled box over each spare group (red) and each revision tie pair (blue),
# grown to at least 3 um so that it shows at the picture's scale. With USED,
# the groups whose cells a metal-only change's edit list uses are green.

import os
import re
from collections import defaultdict

import pya

def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]
png_file = os.environ["PNG"]

# ---------------------------------------------------------------- spare places
text = open(def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = defaultdict(list)
for match in re.finditer(r"^\s*- (spare_(g\d+|revision_\d+)_\S*) \S+.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                         components, re.M):
    group = match.group(2)
    x, y = int(match.group(3)), int(match.group(4))
    boxes[group].append((x, y))
if not boxes:
    raise SystemExit("spare_picture: no spare cells in %s" % def_file)
used = set()
if os.environ.get("USED"):
    used = set(re.findall(r"\bspare_(g\d+)_", open(os.environ["USED"]).read()))
    if not used or not used <= set(boxes):
        raise SystemExit("spare_picture: %s names no group of %s, or one it lacks" % (os.environ["USED"], def_file))

# ---------------------------------------------------------------- layout
layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
scale = 1.0 / (units * dbu)
groups_layer = layout.layer(900, 0)
revision_layer = layout.layer(901, 0)
used_layer = layout.layer(902, 0)
least = int(3.0 / dbu)
for group, points in boxes.items():
    xs = [round(x * scale) for x, _ in points]
    ys = [round(y * scale) for _, y in points]
    x0, x1, y0, y1 = min(xs), max(xs) + int(1.0 / dbu), min(ys), max(ys) + int(0.27 / dbu)
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    half_w, half_h = max(x1 - x0, least) // 2, max(y1 - y0, least) // 2
    layer = revision_layer if group.startswith("revision") else used_layer if group in used else groups_layer
    top.shapes(layer).insert(pya.Box(cx - half_w, cy - half_h, cx + half_w, cy + half_h))

# ---------------------------------------------------------------- picture
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for layer_info in layout.layer_infos():
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (layer_info.layer, layer_info.datatype)
    if layer_info.layer == 900:
        node.fill_color = node.frame_color = 0xd00000
        node.dither_pattern = 0
    elif layer_info.layer == 901:
        node.fill_color = node.frame_color = 0x0030d0
        node.dither_pattern = 0
    elif layer_info.layer == 902:
        node.fill_color = node.frame_color = 0x00a000
        node.dither_pattern = 0
    else:
        node.fill_color = node.frame_color = 0xc8c8c8
        node.dither_pattern = 1
        node.visible = layer_info.layer in (1, 2, 15, 19, 20, 235)
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print("spare_picture: %d groups (%d in use) and %d revision pairs marked in %s" % (
    sum(1 for g in boxes if g.startswith("g")), len(used), sum(1 for g in boxes if g.startswith("revision")), png_file))
