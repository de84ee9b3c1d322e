import os
import re

import pya

level = os.environ["LEVEL"]
pnr_dir = os.environ["PNR_DIR"]
stage = os.environ.get("STAGE", "final")
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lef_files += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
if level == "shc":
    lef_files.append(os.path.dirname(pnr_dir) + "/shc_lane/shc_lane.lef")

# cell outlines only, which is all a placement picture needs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (2/0)"
for kind in ("routing", "via", "pin", "obstructions", "blockages", "labels", "lef_pins", "regions"):
    setattr(config, f"produce_{kind}", False)
config.produce_via_geometry = False

def_file = f"{pnr_dir}/{stage}.def"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
units = layout.dbu

# every spare cell marked on a layer of its own, tie cells apart
spare_layer = layout.layer(pya.LayerInfo(10, 0, "spares"))
tie_layer = layout.layer(pya.LayerInfo(11, 0, "spare ties"))
group_layer = layout.layer(pya.LayerInfo(12, 0, "spare groups"))
sizes = {}
groups = {}
component = re.compile(r"^\s*- (spare_g\d+_\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
with open(def_file) as handle:
    for line in handle:
        match = component.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            cell = layout.cell(master)
            sizes[master] = cell.bbox() if cell else pya.Box(0, 0, 1000, 1000)
        box = sizes[master]
        x, y = int(x) * 1e-3 / units, int(y) * 1e-3 / units
        marker = pya.Box(int(x), int(y), int(x + box.width()), int(y + box.height()))
        top.shapes(tie_layer if "_tie_lo_" in name else spare_layer).insert(marker)
        group = name.split("_")[1]
        groups[group] = groups[group] + marker if group in groups else marker

# each group ringed, so that it shows at the size of the whole level
margin = int(8.0 / units)
for box in groups.values():
    top.shapes(group_layer).insert(box.enlarged(margin, margin))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("1/0", "#b8b8b8", "#e4e4e4", 0),
    ("2/0", "#808080", "#f4f4f4", 0),
    ("10/0", "#d00000", "#ff2020", 0),
    ("11/0", "#0030c0", "#2060ff", 0),
    ("12/0", "#d00000", "#ffffff", 1),
]
for source, frame, fill, dither in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = 3 if source == "12/0" else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width = 1600
box = top.bbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ.get("IMAGE", f"{pnr_dir}/spares.png"), width, height)
