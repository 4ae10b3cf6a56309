# klayout -zz -r scripts/layout_image.py -rd def=placed.def -rd lefs="cells.lef sram.lef" -rd out=placed.png
import re
import pya

# cell sizes from the LEF files
sizes = {}
for path in lefs.split():
    text = open(path).read()
    for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = (float(width), float(height))

definition = open(globals()["def"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", definition).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", definition).groups()]

# one colour for each unit and for the spare cells, grey for repair and tree buffers, taps and ties; fill
# cells are left out
units = [
    ("u_reorder", "#1f77b4"), ("u_decap", "#d62728"), ("u_encap", "#2ca02c"), ("u_rx_lane", "#ff7f0e"),
    ("u_tx_lane", "#9467bd"), ("u_regs", "#8c564b"), ("u_clk_rst", "#e377c2"), ("spare_", "#00e5e5"), ("other", "#b0b0b0"),
    ("macro", "#404040"), ("blockage", "#e8c840"), ("outline", "#000000"),
]
picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("fcip")
layers = {name: picture.layer(index, 0) for index, (name, colour) in enumerate(units)}

components = definition.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", components):
    if master not in sizes or re.match(r"sky130_fd_sc_hd__(fill|decap)_", master):
        continue
    width, height = sizes[master]
    x, y = float(x) / scale, float(y) / scale
    if master.startswith("sky130_sram"):
        unit = "macro"
    else:
        unit = next((key for key, colour in units[:8] if name.startswith(key)), "other")
    canvas.shapes(layers[unit]).insert(pya.DBox(x, y, x + width, y + height))

if "BLOCKAGES" in definition:
    blockages = definition.split("\nBLOCKAGES", 1)[1].split("END BLOCKAGES", 1)[0]
    for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", blockages):
        canvas.shapes(layers["blockage"]).insert(pya.DBox(*[float(value) / scale for value in box]))
canvas.shapes(layers["outline"]).insert(pya.DBox(*die))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("fcip").cell_index(), index)
for unit, colour in units:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(layers).index(unit)}/0@{index + 1}"
    properties.fill_color = 0xff000000 | int(colour[1:], 16)
    properties.frame_color = 0xff000000 | int(colour[1:], 16)
    properties.dither_pattern = {"blockage": 2, "outline": 1}.get(unit, 0)
    properties.name = unit
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 2400, 440)
