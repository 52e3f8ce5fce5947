# Routed picture of the upper signal layers

import re

import klayout.db as db
import klayout.lay as lay

# Draw M5 to M7 in their own panels, each with the memories outlined
layers = [("M5", 50, 0x1565c0, "vertical"), ("M6", 60, 0x2e7d32, "horizontal"), ("M7", 70, 0xc62828, "vertical")]
colors = {"die": 0xf4f4f4, "strap": 0xd0d0d0, "memory": 0x5d4037, "label": 0x5d4037, "label_text": 0xffffff, "text": 0x000000}

# Tell straps from wires by their width. Signal wires on M5 to M7 are at most
# 0.032 um wide and the supply straps 0.12 um and more, and the GDS carries no
# net names to tell them apart.
strap_width = 0.1

# Memory words spelled out differently from the instance path
memory_words = {"chanbuf": "CHAN", "hd": "HD"}


def memory_label(path):
    # u_core.u_app0.u_ram.u_macro gives APP 0, u_input.u_chanbuf.u_ram_even.u_macro gives CHAN EVEN
    words = []
    for part in path.split(".")[1:-1]:
        word = part.removeprefix("u_")
        if word == "ram":
            continue
        words.append(word.removeprefix("ram_"))
    if not words:
        return path
    head = re.fullmatch(r"([a-z]+?)(\d*)", words[0])
    first = memory_words.get(head.group(1), head.group(1).upper()) if head else words[0].upper()
    if head and head.group(2):
        first += " " + head.group(2)
    return " ".join([first] + words[1:]).upper()


# Read the memories' sizes from their LEF
sizes = {}
for lef in lef_files.split():
    macro = None
    with open(lef) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
print(f"Read the sizes of {', '.join(sorted(sizes))}")

# Read the die and the memories' places from the DEF, which comes before its wires
die = None
memories = []
print(f"Reading {def_file}")
with open(def_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            def_units = float(fields[3])
        elif fields[:1] == ["DIEAREA"]:
            numbers = [float(value) / def_units for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif len(fields) > 2 and fields[0] == "-" and fields[2] in sizes:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            width, height = sizes[fields[2]]
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(place.group(1)) / def_units
            y = int(place.group(2)) / def_units
            memories.append((fields[1], fields[2], (x, y, x + width, y + height)))
        elif fields[:2] == ["END", "COMPONENTS"]:
            break
if die is None or not memories:
    raise RuntimeError(f"{def_file}: die area or memories not found")
print(f"Found {len(memories)} memories")

# Read the three layers of the GDS alone
print(f"Reading {gds_file}")
options = db.LoadLayoutOptions()
options.layer_map = db.LayerMap()
for index, (name, number, color, direction) in enumerate(layers):
    options.layer_map.map(db.LayerInfo(number, 0), index, db.LayerInfo(number, 0))
options.create_other_layers = False
source = db.Layout()
source.read(gds_file, options)
source_top = source.top_cell()
dbu = source.dbu

# Lay the panels out side by side
layout = db.Layout()
layout.dbu = dbu
top = layout.create_cell("ds_fec_routed")
die_box = db.Box(*(round(value / dbu) for value in die))
gap = die_box.width() // 12
text_height = die_box.height() // 24
targets = {kind: layout.layer(100 + index, 0) for index, kind in enumerate(colors)}
generator = db.TextGenerator.default_generator()
cap_height = generator.text("H", dbu, 1).bbox().height()


def text(line, height, x, y, anchor="center"):
    # Write one line of capitals with its centre, or its left end, at x, y
    region = generator.text(line.upper(), dbu, height / cap_height)
    box = region.bbox()
    dx = x - (box.left if anchor == "left" else box.center().x)
    return region.moved(int(dx), int(y - box.center().y))


def label_block(lines, height):
    # Stack the lines, centred, at the given cap height
    block = db.Region()
    rows = [generator.text(line.upper(), dbu, height / cap_height) for line in lines]
    width = max(row.bbox().width() for row in rows)
    for index, row in enumerate(rows):
        block += row.moved((width - row.bbox().width()) // 2, -round(index * 1.6 * height))
    return block


limit = round(strap_width / dbu)
for panel, (name, number, color, direction) in enumerate(layers):
    shift = db.Trans(panel * (die_box.width() + gap), 0)
    wires = db.Region(source_top.begin_shapes_rec(source.layer(number, 0)))
    straps = wires.with_bbox_min(limit, die_box.width(), False)
    signals = wires.with_bbox_min(0, limit, False)
    print(f"{name}: {signals.count()} signal shapes, {straps.count()} strap shapes")
    top.shapes(layout.layer(number, 0)).insert(signals.transformed(shift))
    top.shapes(targets["strap"]).insert(straps.transformed(shift))
    top.shapes(targets["die"]).insert(die_box.transformed(shift))

    # Outline each memory and tag it with its name, turned on a narrow one
    for path, master, box in memories:
        outline = db.Box(*(round(value / dbu) for value in box)).transformed(shift)
        frame = db.Region(outline) - db.Region(outline.enlarged(-text_height // 8, -text_height // 8))
        top.shapes(targets["memory"]).insert(frame)
        lines = [memory_label(path), re.search(r"\d+x\d+", master).group(0)]
        block = label_block(lines, text_height * 0.45)
        rotate = block.bbox().width() > 0.85 * outline.width()
        if rotate:
            block = block.transformed(db.Trans(db.Trans.R90))
        fit = min(1.0, 0.85 * outline.width() / block.bbox().width(), 0.85 * outline.height() / block.bbox().height())
        block = block.transformed(db.ICplxTrans(fit))
        block.move(outline.center().x - block.bbox().center().x, outline.center().y - block.bbox().center().y)
        tag = block.bbox().enlarged(round(text_height * 0.15 * fit), round(text_height * 0.15 * fit))
        top.shapes(targets["label"]).insert(tag)
        top.shapes(targets["label_text"]).insert(block)

    # Name the panel above it
    top.shapes(targets["text"]).insert(text(f"{name}, {direction}", text_height * 0.7,
                                            die_box.center().x + shift.disp.x, die_box.top + text_height * 0.9))
print(f"Drew {len(layers)} panels")

# Write the title and key below the panels
top.shapes(targets["text"]).insert(text(title, text_height * 0.6, die_box.left, die_box.bottom - text_height * 0.9, "left"))

# Draw the die under the straps, the straps under the wires
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = [("die", targets["die"], colors["die"]), ("strap", targets["strap"], colors["strap"])]
order += [(name, layout.layer(number, 0), color) for name, number, color, direction in layers]
order += [(kind, targets[kind], colors[kind]) for kind in ("memory", "label", "label_text", "text")]
for kind, index, color in order:
    props = lay.LayerPropertiesNode()
    props.source_layer_index = index
    props.frame_color = 0x909090 if kind == "die" else color
    props.fill_color = color
    props.dither_pattern = 0
    props.width = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
world = top.bbox().enlarged(text_height // 2, text_height // 2)
image_width = 2400
image_height = round(image_width * world.height() / world.width())
view.zoom_box(world.to_dtype(dbu))
view.save_image(png_file, image_width, image_height)
print(f"Wrote {png_file} ({image_width} x {image_height})")
