import collections
import os
import re

import pya

level = os.environ["LEVEL"]
pnr_dir = os.environ["PNR_DIR"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
srams = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lef_files += [f"{kit}/sg13g2_sram/lef/{name}.lef" for name in srams]
if level == "shc":
    lef_files.append(os.path.dirname(pnr_dir) + "/shc_lane/shc_lane.lef")

# cell outlines only
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
for kind in ("routing", "via", "pin", "obstructions", "blockages", "labels", "lef_pins", "regions"):
    setattr(config, f"produce_{kind}", False)
config.produce_via_geometry = False

def_file = f"{pnr_dir}/final.def"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
units = layout.dbu

# places and sizes of every component
places = {}
component = re.compile(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
with open(def_file) as handle:
    for line in handle:
        match = component.match(line)
        if match:
            name, master, x, y, _orient = match.groups()
            places[name.replace("\\", "")] = (master, int(x) * 1e-3 / units, int(y) * 1e-3 / units)

# the gated clock of each used gate, through the tree's buffers and inverters, to its registers
text = re.sub(r"//[^\n]*", "", open(f"{pnr_dir}/final.v").read())
cells = {}
loads = collections.defaultdict(list)
for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    name = name.lstrip("\\")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
            loads[net].append(name)

gates = sorted(name for name, (master, _pins) in cells.items() if "slgcp" in master and not name.startswith("spare_"))
banks = {}
for gate in gates:
    sinks = []
    nets = [cells[gate][1].get("GCLK")]
    while nets:
        net = nets.pop()
        for load in loads.get(net, []):
            master, pins = cells[load]
            if re.match(r"sg13g2_(buf|inv)_", master) and load.startswith("clk"):
                nets.append(pins.get("X") or pins.get("Y"))
            else:
                sinks.append(load)
    banks[gate] = sinks

def marker(name):
    master, x, y = places[name]
    cell = layout.cell(master)
    box = cell.bbox() if cell else pya.Box(0, 0, 1000, 1000)
    return pya.Box(int(x), int(y), int(x + box.width()), int(y + box.height()))

# each bank in one of a few colours, each gate ringed in black
palette = ["#d00000", "#0050d0", "#008000", "#c06000", "#8000a0", "#007080"]
ring_layer = layout.layer(pya.LayerInfo(20, 0, "gates"))
bank_layers = [layout.layer(pya.LayerInfo(30 + index, 0, f"banks {index}")) for index in range(len(palette))]
margin = int(12.0 / units)
grow = int(1.0 / units)
lines = []
extent = pya.Box()
for index, gate in enumerate(gates):
    for sink in banks[gate]:
        if sink in places:
            top.shapes(bank_layers[index % len(palette)]).insert(marker(sink).enlarged(grow, grow))
            extent += marker(sink)
    top.shapes(ring_layer).insert(marker(gate).enlarged(margin, margin))
    extent += marker(gate)
    lines.append(f"{gate}\t{len(banks[gate])}")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [("1/0", "#c8c8c8", "#ececec", 0, 1)]
styles += [(f"{30 + index}/0", colour, colour, 0, 1) for index, colour in enumerate(palette)]
styles += [("20/0", "#000000", "#ffffff", 1, 3)]
for source, frame, fill, dither, width in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{source}@1"
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# the top's picture shows its own logic beside the lane stack
box = top.bbox()
if level == "shc":
    box = extent.enlarged(int(60.0 / units), int(60.0 / units)) & top.bbox()
view.zoom_box(pya.DBox(box.left * units, box.bottom * units, box.right * units, box.top * units))
width = 1600 if level == "shc_lane" else 700
height = max(200, int(width * box.height() / box.width()))
view.save_image(os.environ.get("IMAGE", f"{pnr_dir}/gates.png"), width, height)
with open(f"{pnr_dir}/reports/gate_banks.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"{len(gates)} clock gates ringed, {sum(len(sinks) for sinks in banks.values())} registers behind them")
