import os

import pya

level = os.environ["LEVEL"]
pnr_dir = os.environ["PNR_DIR"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lef_files += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
gds_files = [platform + "/gds/sg13g2_stdcell.gds"]
gds_files += [f"{kit}/sg13g2_sram/gds/{name}.gds" for name in srams]
if level == "shc":
    lane_dir = os.path.dirname(os.environ["LANE_GDS"])
    lef_files.append(lane_dir + "/shc_lane.lef")
    gds_files.append(os.environ["LANE_GDS"])

# cells, SRAMs and the lane come from their own GDS, never from LEF shapes
cell_layouts = []
for path in gds_files:
    cell_layout = pya.Layout()
    cell_layout.read(path)
    cell_layouts.append(cell_layout)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts

layout = pya.Layout()
layout.read(f"{pnr_dir}/final.def", options)
top = layout.top_cell()

# every placed master must have come with its drawing
masters = {layout.cell(index) for index in top.each_child_cell()}
empty = sorted(cell.name for cell in masters if cell.is_empty())
if empty:
    raise RuntimeError(f"masters without a drawing: {' '.join(empty[:20])}")

# The map puts pins on the pin datatype (2) and on the drawing datatype (0).
# A pin shape found only on the pin datatype is copied to the drawing one,
# so that wires of the next level reach it.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = pya.Region(top.shapes(layer_index))
    missing = pins - pya.Region(top.begin_shapes_rec(drawing))
    if not missing.is_empty():
        top.shapes(drawing).insert(missing)
        copied += missing.count()

if top.begin_shapes_rec(layout.layer(19, 0)).at_end():
    raise RuntimeError("no Via1 shapes: the technology vias were not found")

# no timestamps, so that the same layout gives the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(f"{pnr_dir}/final.gds", save_options)
print(f"{level}: {layout.cells()} cells, {copied} pin shapes copied to drawing")
