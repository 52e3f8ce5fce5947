# Layout picture of the placed block

import re

import klayout.db as db
import klayout.lay as lay

# Draw order and colours, bottom layer first
colors = {
    "die": 0xf4f4f4,
    "cell": 0xc8c8c8,
    "u_input": 0x2e7d32,
    "u_core": 0x1565c0,
    "u_bch": 0x8e24aa,
    "u_regs": 0xef6c00,
    "u_thru": 0xc62828,
    "memory": 0x5d4037,
    "column": 0xc62828,
    "pin": 0x000000,
    "memory_text": 0xffffff,
    "text": 0x000000,
}
legend = [
    ("u_input", "u_input"),
    ("u_core", "u_core"),
    ("u_bch", "u_bch"),
    ("u_regs", "u_regs, u_bridge, u_counters"),
    ("u_thru", "u_thru"),
    ("cell", "other logic"),
    ("memory", "memory"),
    ("column", "through-bus column"),
]

# Interface of a port, first match wins
interfaces = [
    (r"_(clk|rst_n)$", "clocks/resets"),
    (r"^thru_in_", "through bus in (thru_in_)"),
    (r"^thru_out_", "through bus out (thru_out_)"),
    (r"^scan_", "scan_"),
    (r"^sc_", "sc_"),
    (r"^mac_", "mac_"),
    (r"^cfg_", "cfg_"),
]

# Memory words spelled out differently from the instance path
memory_words = {"chanbuf": "CHAN", "hd": "HD"}


def interface_of(port):
    for pattern, name in interfaces:
        if re.search(pattern, port):
            return name
    return "other"


def memory_label(path):
    # u_core.u_app0.u_ram.u_macro gives APP 0, u_input.u_chanbuf.u_ram_even.u_macro gives CHAN even
    words = []
    for part in path.split(".")[1:-1]:
        word = part.removeprefix("u_")
        if word == "ram":
            continue
        words.append(word.removeprefix("ram_"))
    if not words:
        print(f"No short name for memory {path}, drawing its path")
        return path
    head = re.fullmatch(r"([a-z]+?)(\d*)", words[0])
    if head is None:
        first = words[0].upper()
    else:
        first = memory_words.get(head.group(1), head.group(1).upper())
        if head.group(2):
            first += " " + head.group(2)
    return " ".join([first] + words[1:])


# Read the outlines written by picture_boxes.tcl
die = None
memories = []
pins = []
cells = {kind: [] for kind in colors}
print(f"Reading {boxes_file}")
with open(boxes_file) as boxes:
    for number, line in enumerate(boxes, 1):
        fields = line.split()
        if fields and fields[0] == "dbu":
            dbu_per_micron = int(fields[1])
            continue
        if len(fields) < 5 or fields[0] not in colors:
            raise RuntimeError(f"{boxes_file}:{number}: cannot read '{line.strip()}'")
        kind = fields[0]
        box = db.Box(*(int(value) for value in fields[1:5]))
        if kind == "die":
            die = box
        elif kind == "memory":
            memories.append((box, fields[5], fields[6]))
        elif kind == "pin":
            pins.append((box, fields[5]))
        else:
            cells[kind].append(box)
if die is None or not memories or not pins:
    raise RuntimeError(f"{boxes_file}: die, memories or pins missing")
print(f"Read {len(memories)} memories, {sum(map(len, cells.values()))} cells, {len(pins)} pins")

layout = db.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("ds_fec")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colors, 1)}
for kind, boxes in cells.items():
    for box in boxes:
        top.shapes(layers[kind]).insert(box)
top.shapes(layers["die"]).insert(die)

# Size every label from the die height
text_height = die.height() // 45
spacing = text_height // 2
generator = db.TextGenerator.default_generator()
cap_height = generator.text("H", layout.dbu, 1).bbox().height()


def text_block(lines, height, justify="center"):
    # Stack the lines at the given cap height, each justified within the block
    block = db.Region()
    line_pitch = 1.6 * height
    rows = [generator.text(line, layout.dbu, height / cap_height) for line in lines]
    width = max(row.bbox().width() for row in rows)
    for index, row in enumerate(rows):
        left = {"left": 0, "center": (width - row.bbox().width()) // 2, "right": width - row.bbox().width()}[justify]
        block += row.moved(left, -round(index * line_pitch))
    return block


def place(block, x, y, align=(), rotate=False):
    # Move a text block so that its named edges, or else its centre, lie at x, y
    if rotate:
        block = block.transformed(db.Trans(db.Trans.R90))
    box = block.bbox()
    dx = x - box.center().x
    dy = y - box.center().y
    if "left" in align:
        dx = x - box.left
    if "right" in align:
        dx = x - box.right
    if "bottom" in align:
        dy = y - box.bottom
    if "top" in align:
        dy = y - box.top
    return block.moved(int(dx), int(dy))


def draw(shape, kind):
    top.shapes(layers[kind]).insert(shape)


# Write each memory name on it, turned along the long side when it is too narrow
for box, path, master in memories:
    draw(box, "memory")
    size = re.search(r"\d+x\d+", master)
    lines = [memory_label(path)] + ([size.group(0)] if size else [])
    block = text_block(lines, 1.4 * text_height)
    rotate = block.bbox().width() > 0.9 * box.width() and box.height() > box.width()
    if rotate:
        fit = min(1.0, 0.9 * box.height() / block.bbox().width(), 0.9 * box.width() / block.bbox().height())
    else:
        fit = min(1.0, 0.9 * box.width() / block.bbox().width())
    block = text_block(lines, 1.4 * text_height * fit)
    draw(place(block, box.center().x, box.center().y, rotate=rotate), "memory_text")
    print(f"Memory {path}: {' / '.join(lines)}")

# Sort the ports onto the die sides
tick = text_height
sides = {"west": [], "east": [], "south": [], "north": []}
for box, port in pins:
    center = box.center()
    distances = {
        "west": center.x - die.left,
        "east": die.right - center.x,
        "south": center.y - die.bottom,
        "north": die.top - center.y,
    }
    side = min(distances, key=distances.get)
    along = center.y if side in ("west", "east") else center.x
    sides[side].append((along, interface_of(port)))
    half = max(box.width(), box.height(), int(0.2 * dbu_per_micron)) // 2
    tick_box = {
        "west": db.Box(die.left - tick, center.y - half, die.left, center.y + half),
        "east": db.Box(die.right, center.y - half, die.right + tick, center.y + half),
        "south": db.Box(center.x - half, die.bottom - tick, center.x + half, die.bottom),
        "north": db.Box(center.x - half, die.top, center.x + half, die.top + tick),
    }[side]
    draw(tick_box, "pin")

# Label each group of ports, pushing labels apart along the side where they crowd
gap = tick + spacing
extent = {side: 0 for side in sides}
for side, ports in sides.items():
    if not ports:
        continue
    ports.sort()
    groups = [[ports[0]]]
    for port in ports[1:]:
        if port[0] - groups[-1][-1][0] > 4 * text_height:
            groups.append([])
        groups[-1].append(port)
    justify = {"west": "right", "east": "left"}.get(side, "center")
    align = {"west": ("right",), "east": ("left",), "south": ("top",), "north": ("bottom",)}[side]
    end = None
    for group in groups:
        counts = {}
        for _, name in group:
            counts[name] = counts.get(name, 0) + 1
        lines = [f"{name} {count}" for name, count in sorted(counts.items(), key=lambda item: -item[1])]
        middle = (group[0][0] + group[-1][0]) // 2
        if side in ("west", "east"):
            x = die.left - gap if side == "west" else die.right + gap
            block = place(text_block(lines, text_height, justify), x, middle, align)
            if end is not None and block.bbox().bottom < end + spacing:
                block.move(0, int(end + spacing - block.bbox().bottom))
            end = block.bbox().top
            extent[side] = max(extent[side], block.bbox().width())
        else:
            y = die.bottom - gap if side == "south" else die.top + gap
            block = place(text_block(lines, text_height, justify), middle, y, align)
            if end is not None and block.bbox().left < end + spacing:
                block.move(int(end + spacing - block.bbox().left), 0)
            end = block.bbox().right
            extent[side] = max(extent[side], block.bbox().height())
        draw(block, "text")
        print(f"Ports {side}: {', '.join(lines)}")

# Outline the through-bus column from its registers and ports
column = db.Box()
for box in cells["u_thru"]:
    column += box
for box, port in pins:
    if port.startswith("thru_"):
        column += db.Box(box.center(), box.center())
if column.empty():
    print("No through-bus cells or ports, column not drawn")
else:
    column = db.Box(column.left - spacing, die.bottom, column.right + spacing, die.top)
    draw(column, "column")

# Title above and legend below the port labels, wrapped at the die width
title_y = die.top + gap + extent["north"] + 2 * spacing
draw(place(text_block([title], 1.3 * text_height, "left"), die.left, title_y, ("left", "bottom")), "text")
x = die.left
y = die.bottom - gap - extent["south"] - 3 * spacing
for kind, name in legend:
    block = text_block([name], text_height, "left")
    if x > die.left and x + 2 * text_height + spacing + block.bbox().width() > die.right:
        x = die.left
        y -= 2 * text_height
    swatch = db.Box(x, y - text_height, x + 2 * text_height, y)
    draw(swatch, kind)
    block = place(block, x + 2 * text_height + spacing, y - text_height // 2, ("left",))
    draw(block, "text")
    x = block.bbox().right + 3 * text_height

# Frame the column and die, fill everything else
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("drawing-workers", "1")
view.show_layout(layout, False)
view.clear_layers()
for kind, index in layers.items():
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.frame_color = 0x404040 if kind == "die" else colors[kind]
    props.fill_color = colors[kind]
    props.dither_pattern = 1 if kind == "column" else 0
    props.width = 3 if kind == "column" else 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
world = top.bbox().enlarged(2 * text_height, 2 * text_height)
width = 1600
height = round(width * world.height() / world.width())
view.zoom_box(world.to_dtype(layout.dbu))
view.save_image(png_file, width, height)
print(f"Wrote {png_file} ({width} x {height})")
