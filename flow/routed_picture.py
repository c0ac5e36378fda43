# Picture of the routed block: signal wires by layer, macros and pins
import collections
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import klayout.lay as lay
import numpy as np

PLATFORM = os.environ["FLOW_HOME"] + "/platforms/asap7"
MACRO_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")
LEF_FILES = (
    [PLATFORM + "/lef/asap7_tech_1x_201209.lef"]
    + [PLATFORM + "/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    + [PLATFORM + "/lef/%s.lef" % master for master in MACRO_MASTERS]
)

# Frame around the die, in um
MARGIN = 9.0
WIDTH_PIXELS = 1600

BACKGROUND = "#0c0e13"
DIE = "#14171f"
MACRO = "#27303d"
OUTLINE = "#adb5bd"
TEXT = "#e9ecef"

Label = collections.namedtuple("Label", "text x y size vertical align")


def color(text):
    return np.array([int(text[i:i + 2], 16) / 255.0 for i in (1, 3, 5)])


def read_lef(paths):
    sizes, pins, pitches = {}, {}, {}
    for path in paths:
        layer = macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "PITCH" and layer and words[-1] == ";":
                pitches[layer] = min(float(word) for word in words[1:-1])
            elif words[0] == "MACRO":
                macro, layer = words[1], None
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] in ("DIRECTION", "USE") and pin:
                pins[macro][pin][words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
    return sizes, pins, pitches


def def_sections(path):
    section = None
    for line in open(path):
        words = line.split(None, 2)
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section is None and words[0] in ("DIEAREA", "UNITS", "COMPONENTS", "PINS", "NETS"):
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            yield words[0], line
        elif section:
            yield section, line


class Design:
    """Components, signal pins and either the wires or the connections of the nets of a DEF."""

    def __init__(self, path, routing=False, connections=False):
        self.components = {}
        self.pins = []
        self.wires = {}
        self.nets = []
        component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        segment = re.compile(r"(?:ROUTED|NEW) (M\d) (?:TAPER )?\( (-?\d+) (-?\d+) (?:-?\d+ )?\) "
                             r"\( (\*|-?\d+) (\*|-?\d+)")
        connection = re.compile(r"\( (\S+) (\S+) \)")
        pin = net = None
        for section, line in def_sections(path):
            if section == "UNITS":
                self.dbu = 1.0 / float(line.split()[3])
            elif section == "DIEAREA":
                self.die = [float(number) * self.dbu for number in re.findall(r"-?\d+", line)]
            elif section == "COMPONENTS":
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.components[name.replace("\\", "")] = (master, int(x) * self.dbu, int(y) * self.dbu, orient)
            elif section == "PINS":
                words = line.split()
                if words[0] == "-":
                    pin = {"name": words[1], "use": "SIGNAL", "direction": "INPUT"}
                    for key in ("use", "direction"):
                        if key.upper() in words:
                            pin[key] = words[words.index(key.upper()) + 1]
                elif words[:2] == ["+", "FIXED"] and pin:
                    pin["x"], pin["y"] = int(words[3]) * self.dbu, int(words[4]) * self.dbu
                    if pin["use"] == "SIGNAL":
                        self.pins.append(pin)
                    pin = None
            elif section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- ") or net and net["open"] and stripped.startswith("("):
                    head = stripped.split(" + ")[0]
                    if stripped.startswith("- "):
                        net = {"name": head.split()[1], "use": "SIGNAL", "pins": [], "open": True}
                        if connections:
                            self.nets.append(net)
                    if connections:
                        net["pins"] += connection.findall(head)
                    stripped = stripped[len(head):]
                if net and "+" in stripped:
                    net["open"] = False
                    if "+ USE " in stripped:
                        net["use"] = stripped.split("+ USE ")[1].split()[0]
                if routing and (stripped.startswith("NEW") or "ROUTED" in stripped):
                    match = segment.search(stripped)
                    if match:
                        layer, x, y, x2, y2 = match.groups()
                        x2 = x if x2 == "*" else x2
                        y2 = y if y2 == "*" else y2
                        self.wires.setdefault(layer, []).append((int(x), int(y), int(x2), int(y2)))

    def macros(self, sizes):
        for name, (master, x, y, orient) in sorted(self.components.items()):
            if master in MACRO_MASTERS:
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                yield name, (x, y, x + width, y + height)


def macro_label(name, box):
    numbers = re.findall(r"\[(\d+)\]", name)
    if name.startswith("u_bundle_mem"):
        text = "bundle\ns%s b%s" % (numbers[1], numbers[0])
    elif name.startswith("u_action_mem"):
        text = "action\nbank %s" % numbers[0]
    else:
        text = "template\nhalf %s" % numbers[0]
    return Label(text, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2 + 1.6, 2.6, False, "center")


class Frame:
    """Raster of the die with its margins and legend, rows counted from the bottom."""

    def __init__(self, die, legend_height):
        self.die = die
        self.x0 = die[0] - MARGIN
        self.y0 = die[1] - MARGIN - legend_height
        self.pixel = (die[2] + MARGIN - self.x0) / WIDTH_PIXELS
        self.width = WIDTH_PIXELS
        self.height = int(round((die[3] + MARGIN - self.y0) / self.pixel))
        self.legend_top = die[1] - MARGIN

    def column(self, x):
        return (np.asarray(x) - self.x0) / self.pixel

    def row(self, y):
        return (np.asarray(y) - self.y0) / self.pixel

    def box_mask(self, box):
        mask = np.zeros((self.height, self.width), bool)
        c0, c1 = self.column([box[0], box[2]]).astype(int)
        r0, r1 = self.row([box[1], box[3]]).astype(int)
        mask[r0:r1 + 1, c0:c1 + 1] = True
        return mask

    def run_length(self, wires, dbu):
        """Length of wire in each pixel, in pixels."""
        total = np.zeros((self.height, self.width))
        wires = np.asarray(wires, float) * dbu
        for along, across in ((0, 1), (1, 0)):
            runs = wires[(wires[:, 2 + across] == wires[:, across]) & (wires[:, 2 + along] != wires[:, along])]
            position, other = (self.column, self.row) if along == 0 else (self.row, self.column)
            lane = other(runs[:, across]).astype(int)
            start = position(np.minimum(runs[:, along], runs[:, 2 + along]))
            end = position(np.maximum(runs[:, along], runs[:, 2 + along]))
            first, last = start.astype(int), end.astype(int)
            shape = (self.height, self.width + 1) if along == 0 else (self.width, self.height + 1)
            grid = np.zeros(shape)
            steps = np.zeros(shape)

            # Ends take their part of a pixel, the pixels between them a whole one.
            same = first == last
            np.add.at(grid, (lane[same], first[same]), (end - start)[same])
            long = ~same
            np.add.at(grid, (lane[long], first[long]), (first + 1 - start)[long])
            np.add.at(grid, (lane[long], last[long]), (end - last)[long])
            np.add.at(steps, (lane[long], first[long] + 1), 1.0)
            np.add.at(steps, (lane[long], last[long]), -1.0)
            grid = (grid + np.cumsum(steps, axis=1))[:, :-1]
            total += grid if along == 0 else grid.T
        return total


def text_plate(frame, image, label):
    """Dim the raster under a centred label, so that it can be read over wiring."""
    lines = label.text.split("\n")
    width = 0.85 * label.size * max(len(line) for line in lines) + 0.8 * label.size
    height = 1.4 * label.size * len(lines) + 0.2 * label.size
    middle = label.y - 0.7 * label.size * (len(lines) - 1)
    mask = frame.box_mask((label.x - width / 2, middle - height / 2, label.x + width / 2, middle + height / 2))
    image[mask] = image[mask] * 0.3 + color(BACKGROUND) * 0.7


def pin_marks(design, length=3.0, half=0.25):
    """Marks outside the die edge, so that they hide no routing."""
    marks = []
    for pin in design.pins:
        x, y = pin["x"], pin["y"]
        if x <= design.die[0]:
            marks.append((x - length, y - half, x, y + half))
        elif x >= design.die[2]:
            marks.append((x, y - half, x + length, y + half))
        elif y >= design.die[3]:
            marks.append((x - half, y, x + half, y + length))
        else:
            marks.append((x - half, y - length, x + half, y))
    return marks


def edge_labels(design):
    labels = []
    west, south, east, north = design.die
    for text, prefix, x, y in (
        ("header in", "hdr_in_", west - 6.0, None),
        ("payload in", "pay_in_", west - 6.0, None),
        ("header out", "hdr_out_", east + 6.0, None),
        ("payload out", "pay_out_", east + 6.0, None),
        ("register port", "reg_", None, north + 6.0),
        ("clk, rst_n, scan_en", "clk", None, north + 6.0),
    ):
        members = [pin for pin in design.pins if pin["name"].startswith(prefix)]
        if not members:
            continue
        if x is None:
            middle = (min(pin["x"] for pin in members) + max(pin["x"] for pin in members)) / 2
            labels.append(Label(text, middle, y, 2.4, False, "center"))
        else:
            middle = (min(pin["y"] for pin in members) + max(pin["y"] for pin in members)) / 2
            labels.append(Label(text, x, middle, 2.4, True, "center"))
    return labels


def legend(frame, entries, columns, column_width):
    """Swatches with their names in rows under the die."""
    swatches, labels = [], []
    for number, (fill, text) in enumerate(entries):
        x = frame.die[0] + (number % columns) * column_width
        y = frame.legend_top - 4.0 - (number // columns) * 6.0
        swatches.append(("fill", fill, [(x, y - 1.6, x + 4.0, y + 1.6)]))
        labels.append(Label(text, x + 5.0, y, 2.4, False, "left"))
    return swatches, labels


def write_png(path, indexes, palette):
    """Indexed PNG, top row first."""

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = indexes.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), indexes.astype(np.uint8)])
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        output.write(chunk(b"PLTE", np.asarray(palette, np.uint8).tobytes()))
        output.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        output.write(chunk(b"IEND", b""))


def quantize(pixels, keys, size):
    """Palette of the key colours and of k-means centres of the rest, with each pixel's nearest entry."""
    keys = np.array([np.round(color(key) * 255) for key in dict.fromkeys(keys)])
    flat = pixels.reshape(-1, 3).astype(float)
    free = flat[~(flat[:, None, :] == keys[None, :, :]).all(axis=2).any(axis=1)]
    random = np.random.default_rng(1)
    sample = free[random.choice(len(free), min(len(free), 60000), replace=False)]
    centres = sample[random.choice(len(sample), size - len(keys), replace=False)]
    for _ in range(15):
        nearest = ((sample[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
        for number in range(len(centres)):
            members = sample[nearest == number]
            if len(members):
                centres[number] = members.mean(axis=0)
    palette = np.vstack([keys, np.round(centres)])
    indexes = np.concatenate([((part[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2).argmin(axis=1)
                              for part in np.array_split(flat, 64)])
    return indexes.reshape(pixels.shape[:2]), palette


def render(frame, image, shapes, path, colors):
    """Draw the raster in KLayout with boxes and text on top, and write it with a palette of that many colours."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    view = lay.LayoutView()
    view.set_config("drawing-workers", "4")
    view.set_config("background-color", BACKGROUND)
    view.set_config("grid-visible", "false")
    cellview = view.show_layout(layout, False)
    view.clear_layers()
    for number, (kind, fill, items) in enumerate(shapes):
        layer = layout.layer(number + 1, 0)
        for item in items:
            if kind != "text":
                top.shapes(layer).insert(db.DBox(*item))
                continue
            for line_number, line in enumerate(item.text.split("\n")):
                step = line_number * item.size * 1.4
                if item.vertical:
                    place = db.DTrans(db.DTrans.R90, db.DVector(item.x + step, item.y))
                else:
                    place = db.DTrans(db.DVector(item.x, item.y - step))
                text = db.DText(line, place)
                text.size = item.size
                text.font = 2
                text.halign = db.DText.HAlignLeft if item.align == "left" else db.DText.HAlignCenter
                text.valign = db.DText.VAlignCenter
                top.shapes(layer).insert(text)
        properties = lay.LayerProperties()
        properties.source_layer_index = layer
        properties.source_cellview = cellview
        properties.fill_color = properties.frame_color = int(fill[1:], 16)
        properties.dither_pattern = 0 if kind == "fill" else 1
        # A text layer with a frame width marks the origin of every text with a dot.
        properties.width = {"frame": 2, "text": 0}.get(kind, 1)
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # KLayout takes the image bottom row first, as the raster holds it.
    channels = [np.clip(image[:, :, channel], 0.0, 1.0).ravel().tolist() for channel in range(3)]
    picture = lay.Image(frame.width, frame.height, db.DCplxTrans(), *channels)
    picture.pixel_width = picture.pixel_height = frame.pixel
    picture.trans = db.DCplxTrans(db.DVector(frame.x0, frame.y0))
    view.insert_image(picture)

    view.zoom_box(db.DBox(frame.x0, frame.y0, frame.x0 + frame.width * frame.pixel,
                          frame.y0 + frame.height * frame.pixel))
    drawn = view.get_pixels_with_options(frame.width, frame.height, 0, 0, 0, db.DBox())
    # The bytes hold width and height, then ARGB words from the top row down.
    words = np.frombuffer(drawn.to_bytes(), np.uint32)[2:].reshape(frame.height, frame.width)
    pixels = np.stack([(words >> shift) & 255 for shift in (16, 8, 0)], axis=2)
    keys = [BACKGROUND, DIE, MACRO, OUTLINE, TEXT] + [fill for _, fill, _ in shapes]
    indexes, palette = quantize(pixels, keys, colors)
    write_png(path, indexes, palette)


def main():
    start = time.time()
    sizes, _, pitches = read_lef(LEF_FILES)
    design = Design(os.environ["FLOW_DEF"], routing=True)
    segments = sum(len(wires) for wires in design.wires.values())
    if not segments or not design.pins:
        sys.exit("routed picture: FAIL, the DEF holds %d routed wire segments and %d signal pins" % (
            segments, len(design.pins)))
    length = 0.0
    for wires in design.wires.values():
        ends = np.asarray(wires, float)
        length += (np.abs(ends[:, 2] - ends[:, 0]) + np.abs(ends[:, 3] - ends[:, 1])).sum() * design.dbu

    # Die and macros
    frame = Frame(design.die, legend_height=25.0)
    image = np.empty((frame.height, frame.width, 3))
    image[:] = color(BACKGROUND)
    inside = frame.box_mask(design.die)
    image[inside] = color(DIE)
    macros = list(design.macros(sizes))
    for name, box in macros:
        image[frame.box_mask(box)] = color(MACRO)

    # Each layer is drawn over the ones below it with an opacity that grows
    # with the share of its tracks used in the pixel and is full from 60% up.
    groups = [
        ("M1 to M3", ("M1", "M2", "M3"), "#6c7a93", 0.45),
        ("M4", ("M4",), "#40c057", 0.8),
        ("M5", ("M5",), "#4dabf7", 0.8),
        ("M6", ("M6",), "#ffa94d", 0.65),
        ("M7", ("M7",), "#f06595", 0.9),
    ]
    for label, layers, fill, strength in groups:
        share = np.zeros((frame.height, frame.width))
        for layer in layers:
            if layer in design.wires:
                share += frame.run_length(design.wires[layer], design.dbu) * pitches[layer] / frame.pixel
        share /= len(layers)
        opacity = np.clip(share / 0.6, 0.0, 1.0)[:, :, None] * strength
        image = image * (1 - opacity) + color(fill) * opacity
        print("routed picture: %-8s %5.1f%% of the tracks over the die" % (label, 100.0 * share[inside].mean()))

    # Macro names
    labels = [macro_label(name, box) for name, box in macros]
    for label in labels:
        text_plate(frame, image, label)

    # Legend. A swatch shows a layer at full opacity over the die, as it is drawn.
    pin_color = "#ffd43b"
    entries = [("#%02x%02x%02x" % tuple(int(round(255 * value)) for value in color(DIE) * (1 - strength)
                                        + color(fill) * strength), label) for label, _, fill, strength in groups]
    swatches, legend_labels = legend(frame, entries + [(MACRO, "macro"), (pin_color, "pin")], 4, 33.0)
    notes = [
        "signal wires by the share of tracks used in each pixel",
        "supply straps (M1, M2, M5 to M9) and vias not drawn",
        "bundle sS bB is slice S, bank B of the bundle memory",
    ]
    for number, note in enumerate(notes):
        y = frame.legend_top - 4.0 - 6.0 * number
        legend_labels.append(Label(note, frame.die[0] + 143.0, y, 2.4, False, "left"))

    shapes = swatches + [("fill", pin_color, pin_marks(design)),
                         ("frame", OUTLINE, [design.die] + [box for _, box in macros] + swatches[len(groups)][2])]
    shapes.append(("text", TEXT, labels + edge_labels(design) + legend_labels))
    render(frame, image, shapes, os.environ["FLOW_PICTURE"], 48)
    print("routed picture: %d wire segments, %.0f um, %d macros, %d pins, %d by %d pixels, %.1f s" % (
        segments, length, len(macros), len(design.pins), frame.width, frame.height, time.time() - start))


if __name__ == "__main__":
    main()
