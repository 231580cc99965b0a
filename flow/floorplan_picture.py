import glob
import os
import re
import statistics
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay
import numpy

def_path, picture, run = sys.argv[1:4]
if not run:
    sys.exit("floorplan picture: no run named for the caption (set PICTURE_RUN)")

# cell and site outlines
sizes = {}
for lef in glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef/*.lef")):
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] in (["MACRO"], ["SITE"]):
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

# rows, components, pins and connections of the DEF
rows = []
components = {}
pins = []
nets = []
section = None
pin = None
net = None
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placed = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_path) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die_width, die_height = int(words[6]) / dbu, int(words[7]) / dbu
            elif words[0] == "ROW":
                x, y = int(words[3]) / dbu, int(words[4]) / dbu
                rows.append((x, y, x + int(words[7]) * int(words[11]) / dbu, y + sizes[words[2]][1]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if section == "COMPONENTS" and words[0] == "-":
            place = placed.search(line)
            if place:
                name = words[1].replace("\\", "")
                components[name] = (words[2], int(place[1]) / dbu, int(place[2]) / dbu, place[3])

        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1]}
                pins.append(pin)
            elif words[:2] == ["+", "PLACED"]:
                pin["at"] = (int(words[3]) / dbu, int(words[4]) / dbu)

        elif section == "NETS":
            if words[0] == "-":
                net = [words[1], []]
                nets.append(net)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            elif words[0] in ("+", ";"):
                net = None
            if net is not None:
                for instance, _ in connection.findall(line):
                    if instance != "PIN":
                        net[1].append(instance.replace("\\", ""))

# units, in the order of the legend
units = [
    ("ingress", "#1f5fbf", ["u_mesh.u_ingress"]),
    ("tracker", "#f28e2b", ["u_mesh.u_tracker"]),
    ("fanout", "#7b3f00", ["u_mesh.u_fanout"]),
    ("target queues", "#3a9b3a", ["u_mesh.u_queues"]),
    ("rate limiters", "#a6d96a", ["u_mesh.g_limiter"]),
    ("port schedulers", "#8e5fc4", ["u_mesh.g_port"]),
    ("collector", "#e15f9f", ["u_mesh.u_collector"]),
    ("sync lane", "#b8b000", ["u_mesh.u_sync_lane"]),
    ("response", "#20b5c8", ["u_mesh.u_response"]),
    ("registers", "#9db7e0", ["u_mesh.u_regs"]),
    ("SRAM wrappers", "#c8a37a", ["u_mesh.u_payload", "u_mesh.u_sent_mask", "u_mesh.u_ack_mask"]),
    ("link 0", "#d62728", ["u_link0."]),
    ("link 1", "#ff8c82", ["u_link1."]),
    ("AHB bridge", "#ffd21f", ["u_ahb."]),
    ("clock controllers, resets", "#000000",
     ["u_occ_", "u_reset_", "u_mesh_partner", "u_link_partner", "u_fab_partner"]),
    ("clock trees", "#9a9a9a", ["clkbuf_", "clkload", "sram_clock_"]),
]
unit_index = {unit: index for index, (unit, _, _) in enumerate(units)}

# named cells take their unit from the hierarchy in the name
macros = {}
label = {}
for name, (master, x, y, orient) in components.items():
    if master.startswith(("FILLER", "TAPCELL")):
        continue
    if master.startswith("fake"):
        macros[name] = (master, x, y, orient)
        continue
    label[name] = next((index for index, (_, _, prefixes) in enumerate(units)
                        if name.startswith(tuple(prefixes))), None)

# Synthesis leaves most gates without a hierarchical name. Each takes the unit
# that most of its neighbours on small signal nets already have, ring by ring
# out from the named flops, so a gate goes with the registers it sits between.
neighbours = defaultdict(list)
for name, members in nets:
    members = [member for member in members if member in label]
    if name.startswith("clknet") or not 1 < len(members) <= 40:
        continue
    weight = 1.0 / (len(members) - 1)
    for member in members:
        neighbours[member].append((members, weight))

open_cells = [name for name, index in label.items() if index is None]
while open_cells:
    found = {}
    for name in open_cells:
        votes = defaultdict(float)
        for members, weight in neighbours[name]:
            for member in members:
                if member != name and label[member] is not None:
                    votes[label[member]] += weight
        if votes:
            found[name] = max(votes, key=votes.get)
    if not found:
        break
    label.update(found)
    open_cells = [name for name in open_cells if name not in found]

counts = defaultdict(int)
for index in label.values():
    counts[index] += 1
for index, (unit, _, _) in enumerate(units):
    print(f"{unit:28s} {counts[index]:6d}")
print(f"{'without a unit':28s} {counts[None]:6d}")

# drawing
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
view_layers = []


def layer(fill, frame=None, hollow=False, width=1):
    index = layout.layer(len(view_layers) + 1, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{len(view_layers) + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int((frame or fill)[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view_layers.append(properties)
    return top.shapes(index)


def box(shapes, x0, y0, x1, y1):
    shapes.insert(db.DBox(x0, y0, x1, y1))


def text(shapes, string, x, y, halign=db.HAlign.HAlignCenter):
    shape = db.DText(string, db.DTrans(x, y))
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def outline(master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


core = layer("#f3f3f3")
box(core, min(row[0] for row in rows), min(row[1] for row in rows),
    max(row[2] for row in rows), max(row[3] for row in rows))
cell_layers = [layer(color) for _, color, _ in units]

# Cells are drawn as squares of four rows, each in the unit with the most cell
# area in it, because single cells at this scale give a speckle of filler gaps.
square = 4 * (rows[0][3] - rows[0][1])
cell_area = numpy.zeros((len(units), int(die_width / square) + 1, int(die_height / square) + 1))
for name, index in label.items():
    if index is not None:
        x0, y0, x1, y1 = outline(*components[name])
        cell_area[index, int((x0 + x1) / 2 / square), int((y0 + y1) / 2 / square)] += (x1 - x0) * (y1 - y0)
winner = cell_area.argmax(axis=0)
for column, row in zip(*numpy.nonzero(cell_area.sum(axis=0) > 0.15 * square * square)):
    box(cell_layers[winner[column, row]], column * square, row * square,
        (column + 1) * square, (row + 1) * square)

# Bitmap text keeps its pixel size at any zoom (9 by 18 pixels a character at
# font size 1), so label widths are planned in pixels and turned into microns.
picture_width = 1150
left, right = -22.0, die_width + 3.0
scale = picture_width / (right - left)
character = 9.0 / scale
line_height = 18.0 / scale

# SRAMs
macro_fill = layer("#ffffff", "#303030", width=2)
macro_text = layer("#202020")
names = {
    "u_mesh.u_payload_lo.u_macro": ["payload", "lo"],
    "u_mesh.u_payload_hi.u_macro": ["payload", "hi"],
    "u_mesh.u_ack_mask_even.u_macro": ["ack", "mask", "even"],
    "u_mesh.u_ack_mask_odd.u_macro": ["ack", "mask", "odd"],
    "u_mesh.u_sent_mask_even.u_macro": ["sent", "mask", "even"],
    "u_mesh.u_sent_mask_odd.u_macro": ["sent", "mask", "odd"],
    "u_link0.u_link_tx.u_replay_ram.u_macro": ["link0", "replay"],
    "u_link1.u_link_tx.u_replay_ram.u_macro": ["link1", "replay"],
}
fifo_groups = defaultdict(list)
for name, placement in macros.items():
    x0, y0, x1, y1 = outline(*placement)
    box(macro_fill, x0, y0, x1, y1)
    fifo = re.match(r"u_(link\d)\.u_tx_fifo\.g_ram\[(\d)\]", name)
    if fifo:
        fifo_groups[fifo[1]].append((x0, y0, x1, y1))
    lines = [fifo[2]] if fifo else names[name]
    middle = (y0 + y1) / 2 + (len(lines) - 1) * line_height / 2
    for number, line in enumerate(lines):
        text(macro_text, line, (x0 + x1) / 2, middle - number * line_height)

note_box = layer("#ffffff", "#303030")
note_text = layer("#202020")
for link, group in fifo_groups.items():
    x = (min(macro[0] for macro in group) + max(macro[2] for macro in group)) / 2
    y = max(macro[3] for macro in group) + line_height
    string = f"{link} tx_fifo"
    half = (len(string) * character + 1.0) / 2
    box(note_box, x - half, y - line_height / 2 - 0.3, x + half, y + line_height / 2 + 0.3)
    text(note_text, string, x, y)

# pins outside their edge, in the color of the unit behind them
pin_groups = [
    ("mesh_req", "mesh requests", "ingress"),
    ("mesh_rsp", "mesh responses", "response"),
    ("link0", "link 0", "link 0"),
    ("link1", "link 1", "link 1"),
    ("ahb", "AHB-Lite", "AHB bridge"),
]
pin_layers = [layer(color) for _, color, _ in units]
clock_pin = layer("#000000")
test_pin = layer("#707070")
edge_text = layer("#000000")
tick = 2.0
edge_labels = {"north": defaultdict(list), "south": defaultdict(list), "west": defaultdict(list)}
for pin in pins:
    name = pin["name"]
    if "at" not in pin or name in ("VDD", "VSS"):
        continue
    x, y = pin["at"]
    edge = "north" if y >= die_height - 1 else "south" if y <= 1 else "west" if x <= 1 else None
    if edge is None:
        sys.exit(f"floorplan picture: {name} is not on the north, south or west edge")
    if name.endswith(("_clk", "_rst_n")):
        shapes, length = clock_pin, 2 * tick
        group = name if name.endswith("_clk") else None
    elif name.startswith(("scan", "test")):
        shapes, length, group = test_pin, tick, "test"
    else:
        _, group, unit = next(entry for entry in pin_groups if name.startswith(entry[0]))
        shapes, length = pin_layers[unit_index[unit]], tick
    if edge == "north":
        box(shapes, x - 0.15, die_height, x + 0.15, die_height + length)
    elif edge == "south":
        box(shapes, x - 0.15, -length, x + 0.15, 0)
    else:
        box(shapes, -length, y - 0.15, 0, y + 0.15)
    if group:
        edge_labels[edge][group].append(x if edge != "west" else y)


def spread(labels, size, gap):
    placed_labels = []
    for position, string in sorted(labels):
        if placed_labels:
            last_position, last_string = placed_labels[-1]
            position = max(position, last_position + (size(last_string) + size(string)) / 2 + gap)
        placed_labels.append((position, string))
    return placed_labels


# Each group is named at the median of its pins, and neighbouring names are
# pushed apart along the edge so that none overlap. Clocks on the north and
# south edges take a line of their own, nearer the edge.
for edge, groups in edge_labels.items():
    labels = [(statistics.median(positions), group) for group, positions in groups.items()]
    if edge == "west":
        for y, string in spread(labels, lambda string: line_height, 0):
            text(edge_text, string, -2 * tick - 0.5, y, db.HAlign.HAlignRight)
        continue
    direction = 1 if edge == "north" else -1
    base = die_height if edge == "north" else 0
    for line, chosen in enumerate((True, False)):
        y = base + direction * (2 * tick + (line + 0.5) * line_height)
        subset = [entry for entry in labels if entry[1].endswith("_clk") == chosen]
        for x, string in spread(subset, lambda string: len(string) * character, 2 * character):
            text(edge_text, string, x, y)

die_frame = layer("#000000", hollow=True)
box(die_frame, 0, 0, die_width, die_height)

# legend and caption
legend_text = layer("#202020")
columns = 4
column_width = (right - left) / columns
legend_row = line_height * 1.15
swatch = line_height * 0.6
entries = [(name, cell_layers[index]) for index, (name, _, _) in enumerate(units)]
entries += [("SRAM", macro_fill), ("clock and reset pins", clock_pin), ("test pins", test_pin)]
y = -2 * tick - line_height * 3
for number, (name, shapes) in enumerate(entries):
    x = left + 1.0 + (number % columns) * column_width
    row_y = y - (number // columns) * legend_row
    box(shapes, x, row_y - swatch / 2, x + swatch, row_y + swatch / 2)
    text(legend_text, name, x + swatch + 1.0, row_y, db.HAlign.HAlignLeft)
y -= ((len(entries) + columns - 1) // columns) * legend_row
caption = [
    f"Signal pins take the color of the unit that they serve. Each {square:.2f} um square of cells shows",
    "the unit with most cell area in it. Gates without a hierarchical name take their neighbours' unit.",
    f"Drawn from {def_path} by make picture-floorplan.",
]
for line in caption:
    text(legend_text, line, left + 1.0, y, db.HAlign.HAlignLeft)
    y -= line_height
bottom = y + line_height / 2

title_text = layer("#000000")
title_y = die_height + 2 * tick + line_height * 3
title = f"dvmp floorplan, run {run}: die {die_width:.3f} x {die_height:.3f} um, placed and routed"
text(title_text, title, left + 1.0, title_y, db.HAlign.HAlignLeft)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-font-size", "1")
view.show_layout(layout, False)
view.clear_layers()
for properties in view_layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.DBox(left, bottom, right, title_y + line_height)
height = round(area.height() * scale)
view.save_image_with_options(picture, picture_width, height, 0, 3, 0, area, False)
print(f"{picture}: {picture_width} x {height} pixels")
