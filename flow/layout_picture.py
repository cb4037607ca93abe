import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay

width_pixels = 1800
supersampling = 3
text_width = 0.85

units = [
    ("other", "other cells", "#c8c8c8"),
    ("cache", "u_warp/u_cache", "#1f77b4"),
    ("interp", "u_warp/u_interp", "#17becf"),
    ("addr", "u_warp/u_addr", "#393b79"),
    ("warp", "u_warp, other", "#9ec9f0"),
    ("line", "u_line_buffer", "#2ca02c"),
    ("rotator", "u_rotator", "#bcbd22"),
    ("lane", "g_lane[*].u_lane", "#ff7f0e"),
    ("quantizer", "u_quantizer", "#d62728"),
    ("sched", "u_sched", "#9467bd"),
    ("regs", "u_regs", "#f5d000"),
    ("stream", "u_fm_in, u_fm_delay", "#8c564b"),
    ("spare", "spare cells", "#000000"),
    ("clock", "clock tree", "#ff00ff"),
]
unit_index = {key: index for index, (key, _, _) in enumerate(units)}

top_units = {
    "u_line_buffer": "line",
    "u_rotator": "rotator",
    "u_quantizer": "quantizer",
    "u_sched": "sched",
    "u_regs": "regs",
    "u_fm_in": "stream",
    "u_fm_delay": "stream",
}
warp_units = {"u_cache": "cache", "u_interp": "interp", "u_addr": "addr"}
macro_words = {"u_line_buffer": "line", "u_cache": "tile", "u_fm_delay": "delay", "u_rows": "rows"}
clock_cell = re.compile(r"(clkbuf|clkload|clock_pad|clock_delay|clock_trunk)")


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float) / 255.0


def pale(colour, amount):
    return amount * rgb(colour) + (1.0 - amount)


def hex_colour(colour):
    return "#%02x%02x%02x" % tuple(int(round(255 * value)) for value in colour)


def unit_of(name, master):
    parts = name.replace("\\", "").split("/")
    if master.startswith("ICG") or clock_cell.match(parts[-1]):
        return "clock"
    if any(part.startswith("spare") for part in parts):
        return "spare"
    if parts[0] == "u_warp":
        return warp_units.get(parts[1], "warp") if len(parts) > 2 else "warp"
    if re.fullmatch(r"g_lane\[\d+\]\.u_lane", parts[0]):
        return "lane"
    return top_units.get(parts[0], "other")


def macro_label(name):
    parts = []
    for part in name.replace("\\", "").split("/"):
        part = re.sub(r"\.(u_ram|u_macro)$", "", part)
        if part not in ("u_ram", "u_macro"):
            parts.append(part)
    word = None
    for part in parts:
        if part in macro_words:
            word = macro_words[part]
    generate = [part for part in parts if re.fullmatch(r"g_\w+\[\d+\]", part)]
    if word is None:
        plain = [part for part in parts if part not in generate]
        word = re.sub(r"^u_", "", plain[-1]) if plain else parts[-1]
    if not generate:
        return word
    index = generate[-1]
    if index.startswith("g_macro["):
        index = index[len("g_macro["):-1]
    return f"{word} {index}"


def box_filter(image, radius):
    padded = np.pad(image, ((radius + 1, radius), (radius + 1, radius), (0, 0)))
    summed = padded.cumsum(axis=0).cumsum(axis=1)
    size = 2 * radius + 1
    return summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]


def read_dump(path):
    dump = {"insts": [], "wires": [], "clock_nets": [], "clock_cells": {}, "clock_ports": []}
    with open(path) as lines:
        for line in lines:
            field = line.split()
            if not field:
                continue
            kind = field[0]
            if kind == "dbu":
                dbu = float(field[1])
            elif kind == "die":
                dump["die"] = [int(value) / dbu for value in field[1:5]]
            elif kind == "inst":
                box = [int(value) / dbu for value in field[3:7]]
                dump["insts"].append((field[1], field[2], box, field[7] == "1"))
            elif kind == "wire":
                dump["wires"].append([int(value) for value in field[2:6]])
            elif kind == "clocknet":
                points = [int(value) / dbu for value in field[4:]]
                dump["clock_nets"].append((field[1], int(field[2]), field[3] == "1",
                                           list(zip(points[0::2], points[1::2]))))
            elif kind == "clockcell":
                dump["clock_cells"][field[1]] = (field[2], field[3])
            elif kind == "clockport":
                dump["clock_ports"].append((field[1], [int(value) / dbu for value in field[2:6]]))
            else:
                raise ValueError(f"unknown line in {path}: {line.strip()}")
    if "die" not in dump:
        raise ValueError(f"no die area in {path}")
    dump["wires"] = np.array(dump["wires"], dtype=float).reshape(-1, 4) / dbu
    return dump


class Picture:
    def __init__(self, die, title, legend_rows):
        self.die = die
        self.margin = 3.0
        die_width = die[2] - die[0]
        self.pixel = (die_width + 2 * self.margin) / width_pixels
        self.text_size = 3.0
        self.row_height = 6.0
        top = die[3] + self.margin + self.row_height
        bottom = die[1] - self.margin - legend_rows * self.row_height
        self.height_pixels = int(round((top - bottom) / self.pixel))
        left = die[0] - self.margin
        self.box = db.DBox(left, top - self.height_pixels * self.pixel, left + width_pixels * self.pixel, top)
        self.legend_top = die[1] - self.margin

        self.columns = int(np.ceil((die[2] - die[0]) / self.pixel))
        self.rows = int(np.ceil((die[3] - die[1]) / self.pixel))
        self.labels = np.full((self.rows * supersampling, self.columns * supersampling), -1, dtype=np.int16)

        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top_cell = self.layout.create_cell("picture")
        self.layers = []
        self.text_layer = self.layer("#000000", "#000000", order=1)
        self.cover_layer = self.layer("#ffffff", "#ffffff", order=2)
        self.add_text(title, die[0], die[3] + self.margin + 0.5 * self.row_height, self.text_size)

    def layer(self, fill, frame, width=1, solid=True, order=0):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((order, index, fill, frame, width, solid))
        return index

    def shapes(self, layer):
        return self.top_cell.shapes(layer)

    def paint(self, box, label):
        x0, y0 = self.die[0], self.die[1]
        step = self.pixel / supersampling
        column0 = max(0, int((box[0] - x0) / step))
        row0 = max(0, int((box[1] - y0) / step))
        column1 = max(column0 + 1, int(round((box[2] - x0) / step)))
        row1 = max(row0 + 1, int(round((box[3] - y0) / step)))
        self.labels[row0:row1, column0:column1] = label

    def colour_image(self, palette):
        # Rows are about half filled, so a unit would come out as a speckled
        # pastel. Colour is averaged over the covered subpixels of a small
        # window and faded only where cells are sparse.
        shape = (self.rows, supersampling, self.columns, supersampling)
        colours = np.vstack([np.zeros(3), palette])[self.labels + 1]
        total = colours.reshape(shape + (3,)).sum(axis=(1, 3))
        covered = (self.labels >= 0).reshape(shape).sum(axis=(1, 3))[:, :, None]
        total = box_filter(total, 2)
        covered = box_filter(covered.astype(float), 2)
        average = total / np.maximum(covered, 1e-9)
        alpha = np.clip(2.5 * covered / (25 * supersampling ** 2), 0.0, 1.0)
        return alpha * average + (1.0 - alpha)

    def wire_density(self, wires):
        x0, y0 = self.die[0], self.die[1]
        density = np.zeros((self.rows + 1, self.columns + 1))
        if len(wires) == 0:
            return density[:-1, :-1]
        left = (wires[:, 0] - x0) / self.pixel
        bottom = (wires[:, 1] - y0) / self.pixel
        right = (wires[:, 2] - x0) / self.pixel
        top = (wires[:, 3] - y0) / self.pixel
        column0 = np.clip(np.floor(left).astype(int), 0, self.columns - 1)
        row0 = np.clip(np.floor(bottom).astype(int), 0, self.rows - 1)
        column1 = np.clip(np.ceil(right).astype(int), column0 + 1, self.columns)
        row1 = np.clip(np.ceil(top).astype(int), row0 + 1, self.rows)
        # spread each wire's area evenly over the pixels that it touches
        cover = (right - left) * (top - bottom) / ((column1 - column0) * (row1 - row0))
        np.add.at(density, (row0, column0), cover)
        np.add.at(density, (row0, column1), -cover)
        np.add.at(density, (row1, column0), -cover)
        np.add.at(density, (row1, column1), cover)
        return density.cumsum(axis=0).cumsum(axis=1)[:-1, :-1]

    def add_image(self, image):
        image = np.clip(image, 0.0, 1.0)
        trans = db.DCplxTrans(self.pixel, 0, False, self.die[0], self.die[1])
        channels = [image[:, :, channel].ravel().tolist() for channel in range(3)]
        self.image = lay.Image(self.columns, self.rows, trans, *channels)

    def add_text(self, text, x, y, size, anchor="left", rotate=False, cover=True):
        # the view draws one-pixel strokes, so each text is drawn twice more
        # a fraction of a pixel apart to make it bold
        for dx, dy in ((0, 0), (0.5, 0), (0, 0.5)):
            orientation = db.DTrans.R90 if rotate else db.DTrans.R0
            text_shape = db.DText(text, db.DTrans(orientation, db.DVector(x + dx * self.pixel, y + dy * self.pixel)))
            text_shape.size = size
            text_shape.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                                 "right": db.HAlign.HAlignRight}[anchor]
            text_shape.valign = db.VAlign.VAlignCenter
            self.shapes(self.text_layer).insert(text_shape)

        # The view marks a text's origin with a dot. It falls between the
        # glyphs of a centred text, and is covered up at the end of others.
        if anchor != "center" and cover:
            self.shapes(self.cover_layer).insert(db.DBox(x, y, x, y).enlarged(1.5 * self.pixel))

    def add_label(self, text, box):
        width = box[2] - box[0]
        height = box[3] - box[1]
        length = text_width * len(text)
        flat = min(self.text_size, 0.9 * width / length, 0.6 * height)
        standing = min(self.text_size, 0.9 * height / length, 0.6 * width)
        rotate = standing > 1.25 * flat
        size = max(standing if rotate else flat, 1.2)
        self.add_text(text, 0.5 * (box[0] + box[2]), 0.5 * (box[1] + box[3]), size, "center", rotate)

    def add_legend(self, entries, columns):
        column_width = (self.die[2] - self.die[0]) / columns
        swatch = 0.55 * self.row_height
        for index, (fill, frame, text) in enumerate(entries):
            row, column = divmod(index, columns)
            x = self.die[0] + column * column_width
            y = self.legend_top - (row + 0.5) * self.row_height
            layer = self.layer(fill, frame, order=2)
            self.shapes(layer).insert(db.DBox(x, y - 0.5 * swatch, x + swatch, y + 0.5 * swatch))
            self.add_text(" " + text, x + swatch - 0.3, y, self.text_size, cover=False)

    def save(self, path):
        view = lay.LayoutView()
        for key, value in [("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("cell-box-visible", "false"), ("text-font", "2"), ("apply-text-trans", "true"),
                           ("text-point-mode", "false"), ("text-lazy-rendering", "false")]:
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        hollow = view.add_stipple("hollow", [0] * 32, 32)
        view.max_hier()
        for _, index, fill, frame, width, solid in sorted(self.layers, key=lambda layer: layer[0]):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(index)
            node.source = f"{info.layer}/{info.datatype}"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = 0 if solid else hollow
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.insert_image(self.image)
        view.zoom_box(self.box)
        view.save_image_with_options(path, width_pixels, self.height_pixels, 0, 2, 0, self.box, False)


def outline_macros(picture, insts):
    frame = picture.layer("#000000", "#000000", 2, False)
    for name, master, box, is_block in insts:
        if is_block:
            picture.shapes(frame).insert(db.DBox(*box))
            picture.add_label(macro_label(name), box)


def outline_die(picture):
    frame = picture.layer("#808080", "#808080", 1, False)
    picture.shapes(frame).insert(db.DBox(*picture.die))


def unit_picture(dump, title, routed):
    legend = [(colour, colour, text) for _, text, colour in units]
    picture = Picture(dump["die"], title, 3)
    palette = np.array([rgb(colour) for _, _, colour in units])
    macro_palette = np.array([pale(colour, 0.3) for _, _, colour in units])

    # Spare and clock tree cells are scattered single cells, which the
    # averaging would wash out. They are drawn on top at a minimum size.
    scattered = {"spare": [], "clock": []}
    by_label = {}
    for name, master, box, is_block in dump["insts"]:
        unit = unit_of(name, master)
        if unit in scattered and not is_block:
            scattered[unit].append(box)
            continue
        label = unit_index[unit] + (len(units) if is_block else 0)
        by_label.setdefault(label, []).append(box)
    for label in sorted(by_label):
        for box in by_label[label]:
            picture.paint(box, label)
    image = picture.colour_image(np.vstack([palette, macro_palette]))
    if routed:
        density = np.clip(picture.wire_density(dump["wires"]) / 1.5, 0.0, 1.0)[:, :, None]
        image = 0.55 * image + 0.45 - 0.35 * density
        for index, (key, text, colour) in enumerate(units):
            if key not in scattered:
                legend[index] = (hex_colour(pale(colour, 0.55)),) * 2 + (text,)
        legend.append(("#8c8c8c", "#8c8c8c", "signal routing"))
    picture.add_image(image)
    outline_die(picture)
    for unit, boxes in scattered.items():
        colour = units[unit_index[unit]][2]
        layer = picture.layer(colour, colour)
        for box in boxes:
            shape = db.DBox(*box)
            grow_x = max(0.0, 0.5 * (0.5 - shape.width()))
            grow_y = max(0.0, 0.5 * (0.5 - shape.height()))
            picture.shapes(layer).insert(shape.enlarged(grow_x, grow_y))
    outline_macros(picture, dump["insts"])
    picture.add_legend(legend, 5)
    return picture


clock_colours = {"clk": "#1f5fbf", "axil_clk": "#d2461e"}
trunk_levels = 3


def clock_picture(dump, title):
    ports = [port for port, _ in dump["clock_ports"]]
    picture = Picture(dump["die"], title, 2)
    palette = np.array([pale(clock_colours[port], 0.35) for port in ports])
    boxes = {name: box for name, _, box, _ in dump["insts"]}
    counts = {(port, kind): 0 for port in ports for kind in ("buffer", "gate", "sink")}
    for name, (port, kind) in dump["clock_cells"].items():
        counts[port, kind] += 1
        if kind == "sink":
            picture.paint(boxes[name], ports.index(port))
    picture.add_image(picture.colour_image(palette))
    outline_die(picture)
    outline_macros(picture, dump["insts"])

    # flight lines from each driver to its loads, thinner further from the port
    legend = []
    for port in ports:
        colour = clock_colours[port]
        branch_colour = hex_colour(pale(colour, 0.7))
        leaf_colour = hex_colour(pale(colour, 0.4))
        sink_colour = hex_colour(pale(colour, 0.35))
        layers = {
            "leaf": picture.layer(leaf_colour, leaf_colour),
            "branch": picture.layer(branch_colour, branch_colour),
            "trunk": picture.layer(colour, colour),
            "buffer": picture.layer(colour, colour),
            "gate": picture.layer("#ffffff", colour, 2),
        }
        for net_port, depth, is_leaf, points in dump["clock_nets"]:
            if net_port != port:
                continue
            if is_leaf:
                kind, width = "leaf", 0.1
            elif depth < trunk_levels:
                kind, width = "trunk", 0.7 - 0.15 * depth
            else:
                kind, width = "branch", 0.12
            for point in points[1:]:
                path = db.DPath([db.DPoint(*points[0]), db.DPoint(*point)], width)
                picture.shapes(layers[kind]).insert(path)
        for name, (cell_port, kind) in dump["clock_cells"].items():
            if cell_port == port and kind != "sink":
                picture.shapes(layers[kind]).insert(db.DBox(*boxes[name]).enlarged(0.5 if kind == "gate" else 0.3))
        for name, box in dump["clock_ports"]:
            if name == port:
                picture.shapes(layers["buffer"]).insert(db.DBox(*box).enlarged(1.0))
        legend += [
            (colour, colour, f"{port} levels 0-{trunk_levels - 1}"),
            (branch_colour, branch_colour, f"{port} branches"),
            (leaf_colour, leaf_colour, f"{port} to sinks"),
            (colour, colour, f"{port} buffers {counts[port, 'buffer']}"),
            ("#ffffff", colour, f"{port} gates {counts[port, 'gate']}"),
            (sink_colour, sink_colour, f"{port} sinks {counts[port, 'sink']}"),
        ]

    # port names outside the die, neighbours on alternate sides
    for index, (name, box) in enumerate(sorted(dump["clock_ports"], key=lambda item: (item[1][1], item[1][0]))):
        x = box[2] + 1.5 if index % 2 else box[0] - 1.5
        anchor = "left" if index % 2 else "right"
        if box[1] <= picture.die[1] + 1.0:
            y = picture.die[1] - 0.5 * picture.margin
        elif box[3] >= picture.die[3] - 1.0:
            y = picture.die[3] + 0.5 * picture.margin
        else:
            y = 0.5 * (box[1] + box[3])
        picture.add_text(name, x, y, 0.8 * picture.text_size, anchor)
    picture.add_legend(legend, 6)
    return picture


def main():
    mode, dump_path, out_path, title = sys.argv[1:5]
    dump = read_dump(dump_path)
    if mode == "placement":
        picture = unit_picture(dump, title, False)
    elif mode == "routed":
        picture = unit_picture(dump, title, True)
    elif mode == "clock":
        picture = clock_picture(dump, title)
    else:
        raise ValueError(f"unknown picture {mode}")
    picture.save(out_path)
    print(f"wrote {out_path}, {width_pixels} x {picture.height_pixels} pixels")


if __name__ == "__main__":
    main()
