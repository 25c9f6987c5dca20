# Metal ECO pictures

# Run: ODB=build/flow/results/ihp-sg13g2/gila_hdr/metal_eco/6_final.odb \
#      NETS=build/flow/logs/ihp-sg13g2/gila_hdr/metal_eco/6_0_metal_eco.log \
#      SPARES="spare_g02_dff1 spare_g02_inv0 spare_g02_oai21 spare_g02_nand2 spare_g62_mux2 spare_g17_inv0 spare_g63_nand2" \
#      MARGIN=20 PNG=doc/metal_eco.png PNG2=doc/metal_eco_block.png \
#      QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py
# The shapes come from scripts/eco_shapes.py, which is run here under
# openroad -python and writes to SHAPES (eco_shapes.txt beside PNG unless set).
import collections
import os
import subprocess
import sys

import pya

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")

# Text font 2 advances about 0.82 of the text size per character, which sizes the label tags and the legend
CHARACTER = 0.82


def say(text):
    print("ECO picture: " + text, flush=True)


def fail(text):
    # KLayout exits with status 0 when sys.exit is given a message, so print it and pass the bare number
    say(text)
    sys.exit(1)


def readable(colour):
    # Darken kit colours above 55 % luminance, because Metal2 (#ccccd9) and Via1 vanish on white
    red, green, blue = colour >> 16 & 0xff, colour >> 8 & 0xff, colour & 0xff
    luminance = (0.299 * red + 0.587 * green + 0.114 * blue) / 255
    if luminance <= 0.55:
        return colour & 0xffffff
    factor = 0.55 / luminance
    return int(red * factor) << 16 | int(green * factor) << 8 | int(blue * factor)


def kit_colours(path):
    view = pya.LayoutView()
    view.load_layer_props(path)
    colours = {}
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        name = properties.name.split(".")
        if len(name) == 2 and name[1] == "drawing" and name[0] in METALS + CUTS:
            colours[name[0]] = readable(properties.fill_color)
        node.next()
    return colours


def short_name(name):
    return name[len("spare_"):].replace("_", " ")


def overlaps(box, others):
    return any(box.overlaps(other) for other in others)


class Picture:
    """A throwaway layout with one layer per colour, drawn to a PNG by a LayoutView."""

    def __init__(self, width, height, area, top, bottom, side):
        self.width, self.height = width, height
        self.layout = pya.Layout()
        self.layout.dbu = 1.0 / dbu
        self.cell = self.layout.create_cell("eco")
        self.styles = []
        self.rings = {}

        # Fit the area between the title band and the legend band, then grow it to the image
        self.scale = min((width - 2 * side) / area.width(), (height - top - bottom) / area.height())
        center = area.center()
        self.left = center.x - width / 2 / self.scale
        self.top = center.y + (top + (height - top - bottom) / 2) / self.scale
        self.frame = pya.Box(round(self.left), round(self.top - height / self.scale),
                             round(self.left + width / self.scale), round(self.top))
        self.plot = pya.Box(round(self.left + side / self.scale), round(self.top - (height - bottom) / self.scale),
                            round(self.left + (width - side) / self.scale), round(self.top - top / self.scale))

    def style(self, name, colour, frame=None, ring=0, width=1):
        layer = self.layout.layer(pya.LayerInfo(name))
        self.styles.append((name, layer, colour, colour if frame is None else frame, width))
        if ring:
            self.rings[layer] = ring
        return layer

    def at(self, x, y):
        """Layout point for a pixel position."""
        return pya.Point(round(self.left + x / self.scale), round(self.top - y / self.scale))

    def pixels(self, count):
        return round(count / self.scale)

    def add(self, layer, shape):
        # Draw outlines as solid rings, because the hollow pattern comes out hatched in a LayoutView without a GUI
        if layer in self.rings and isinstance(shape, pya.Box):
            inner = shape.enlarged(-self.pixels(self.rings[layer]), -self.pixels(self.rings[layer]))
            if not inner.empty() and inner.width() > 0 and inner.height() > 0:
                shape = pya.Polygon(shape)
                shape.insert_hole(inner)
        self.cell.shapes(layer).insert(shape)

    def text(self, layer, string, point, size, halign=pya.HAlign.HAlignLeft):
        label = pya.Text(string, pya.Trans(point.x, point.y))
        label.size = self.pixels(size)
        label.halign = halign
        label.valign = pya.VAlign.VAlignCenter
        self.add(layer, label)

    def text_box(self, string, point, size, halign=pya.HAlign.HAlignLeft):
        width = self.pixels(CHARACTER * size * len(string))
        height = self.pixels(size * 1.4)
        left = point.x - (width if halign == pya.HAlign.HAlignRight else 0)
        return pya.Box(left, point.y - height // 2, left + width, point.y + height // 2)

    def labels(self, items, blocked, size):
        """Put each label on a white tag beside its box, moving it up or down until it is clear, with a leader when moved."""
        leader = self.style("leader", 0x404040)
        tag = self.style("label tag", 0xffffff, 0x808080)
        text = self.style("text", 0x000000)
        taken = list(blocked)
        gap = self.pixels(6)
        step = self.pixels(size * 1.4)
        for anchor, string in items:
            middle = anchor.center().y
            choices = []
            for shift in range(0, 16):
                for offset in ((0,) if shift == 0 else (shift * step, -shift * step)):
                    choices.append((pya.Point(anchor.right + gap, middle + offset), pya.HAlign.HAlignLeft, offset))
                    choices.append((pya.Point(anchor.left - gap, middle + offset), pya.HAlign.HAlignRight, offset))
            for point, halign, offset in choices:
                box = self.text_box(string, point, size, halign)
                if self.plot.contains(box.p1) and self.plot.contains(box.p2) and not overlaps(box, taken):
                    break
            taken.append(box)
            self.add(tag, box)
            self.text(text, string, point, size, halign)
            if offset:
                end = pya.Point(box.left if halign == pya.HAlign.HAlignLeft else box.right, point.y)
                self.add(leader, pya.Path([anchor.center(), end], self.pixels(1)))

    def legend(self, entries, text_layer, y, size):
        """Swatches and names in rows from the left edge, starting y pixels down."""
        x = 20
        for layer, string in entries:
            advance = 16 + 8 + CHARACTER * size * len(string) + 28
            if x + advance > self.width - 20:
                x, y = 20, y + size * 1.8
            self.add(layer, pya.Box(self.at(x, y + 8), self.at(x + 16, y - 8)))
            self.text(text_layer, string, self.at(x + 24, y), size)
            x += advance

    def save(self, path):
        view = pya.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.show_layout(self.layout, False)
        for name, layer, fill, frame, width in self.styles:
            properties = pya.LayerPropertiesNode()
            properties.source_layer_index = layer
            properties.source_cellview = 0
            properties.name = name
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier_levels = 1
        view.zoom_box(self.frame.to_dtype(self.layout.dbu))
        view.save_image(path, self.width, self.height)
        say(f"wrote {path} ({self.width} x {self.height})")


# Check the inputs
for name in ("ODB", "NETS", "SPARES", "PNG", "PNG2", "FLOW_HOME"):
    if not os.environ.get(name):
        fail(f"{name} is not set")
for name in ("ODB", "NETS"):
    if not os.path.isfile(os.environ[name]):
        fail(f"{name} file {os.environ[name]} is missing")
properties_file = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2/sg13g2.lyp"
if not os.path.isfile(properties_file):
    fail(f"layer properties {properties_file} are missing")
margin = float(os.environ.get("MARGIN", "20"))
shapes_file = os.environ.get("SHAPES") or os.path.join(os.path.dirname(os.path.abspath(os.environ["PNG"])), "eco_shapes.txt")

# Export the shapes with OpenROAD
say(f"exporting shapes to {shapes_file}")
exporter = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_shapes.py")
result = subprocess.run(["openroad", "-python", "-no_splash", exporter],
                        env=dict(os.environ, SHAPES=shapes_file, MARGIN=str(margin)))
if result.returncode != 0:
    fail(f"shape export failed with status {result.returncode}")

# Read the shape dump
macros = []
cells = []
spares = {}
pins = []
wires = collections.defaultdict(list)
with open(shapes_file) as dump:
    for line in dump:
        field = line.split()
        if field[0] == "dbu":
            dbu = int(field[1])
        elif field[0] in ("die", "window"):
            globals()[field[0]] = pya.Box(*[int(value) for value in field[1:5]])
        elif field[0] == "macro":
            macros.append(pya.Box(*[int(value) for value in field[2:6]]))
        elif field[0] == "cell":
            cells.append(pya.Box(*[int(value) for value in field[2:6]]))
        elif field[0] == "spare":
            spares[field[1]] = (field[2] == "used", pya.Box(*[int(value) for value in field[3:7]]))
        elif field[0] == "pin":
            pins.append(pya.Box(*[int(value) for value in field[2:6]]))
        elif field[0] in ("wire", "via"):
            wires[field[1], field[2]].append((pya.Box(*[int(value) for value in field[3:7]]), field[7]))
        else:
            fail("cannot read line: " + line.strip())
used = sorted(name for name, (is_used, box) in spares.items() if is_used)
if not used or not cells or not macros or "window" not in globals():
    fail(f"no used spares, cells, SRAMs or window in {shapes_file}")
rerouted = {net for (kind, layer), shapes in wires.items() if kind != "other" for box, net in shapes}
new = {net for (kind, layer), shapes in wires.items() if kind == "new" for box, net in shapes}
say(f"{len(cells)} cells, {len(spares)} spares, {len(rerouted)} nets with wires, {len(new)} of them new")
colours = kit_colours(properties_file)
title = f"Gila-HDR metal ECO: {len(used)} spare cells used, {len(rerouted)} nets routed again ({len(new)} new)"
layers = [layer for layer in METALS + CUTS if any(kind != "other" and name == layer for kind, name in wires)]

# Draw the close view
area = window.enlarged(round(margin * dbu), round(margin * dbu))
close = Picture(1600, 1200, area, 44, 76, 20)
say(f"close view {area.width() / dbu:.0f} x {area.height() / dbu:.0f} um at {close.scale * dbu:.2f} pixels per um")

other_routing = close.style("other routing", 0xf0f0f0)
for name in METALS:
    for box, net in wires["other", name]:
        if box.overlaps(close.frame):
            close.add(other_routing, box)
cell_outline = close.style("standard cell", 0xc8c8c8, ring=1)
for box in cells:
    if box.overlaps(close.frame):
        close.add(cell_outline, box)
unused_spare = close.style("other spare", 0xffb347, 0xc07000)
used_spare = close.style("used spare", 0x8a2be2, 0x4b0082)
for name, (is_used, box) in spares.items():
    close.add(used_spare if is_used else unused_spare, box)

# Put a halo under the new nets, then every rerouted wire in its layer colour
halo = close.style("new net halo", 0xf0c0ff)
for name in layers:
    for box, net in wires["new", name]:
        close.add(halo, box.enlarged(round(1.2 * dbu), round(1.2 * dbu)))
entries = [(halo, "new net (halo)")]
for name in layers:
    layer = close.style(name, colours.get(name, 0x606060), width=2)
    for kind in ("rerouted", "new"):
        for box, net in wires[kind, name]:
            close.add(layer, box)
    entries.append((layer, name))
pin = close.style("pin", 0x000000)
for box in pins:
    close.add(pin, box)

close.labels([(spares[name][1], short_name(name)) for name in used], [spares[name][1] for name in used], 16)
text = close.layout.layer(pya.LayerInfo("text"))
close.text(text, title, close.at(20, 22), 20)
close.legend([(used_spare, "used spare cell"), (unused_spare, "other spare cell of the group"),
              (cell_outline, "standard cell"), (pin, "pin on a rerouted net")] + entries
             + [(other_routing, "other routing")], text, 1200 - 58, 15)
close.save(os.environ["PNG"])

# Draw the block view
block = Picture(1600, 800, die.enlarged(round(10 * dbu), round(10 * dbu)), 44, 40, 20)
outline = block.style("outline", 0xf2f2f2, 0x909090)
for box in [die] + macros:
    block.add(outline, box)
routed = block.style("rerouted net", 0x1f5fbf, width=2)
made = block.style("new net", 0xe0008c, width=2)
for (kind, name), shapes in wires.items():
    if kind != "other":
        for box, net in shapes:
            block.add(made if kind == "new" else routed, box)
marker = block.style("used spare", 0x8a2be2, 0x4b0082)
size = block.pixels(8)
markers = []
for name in used:
    center = spares[name][1].center()
    markers.append(pya.Box(center.x - size // 2, center.y - size // 2, center.x + size // 2, center.y + size // 2))
    block.add(marker, markers[-1])
view_outline = block.style("close view", 0x000000, ring=2)
block.add(view_outline, close.plot)

# Label each spare group once
groups = collections.defaultdict(list)
for name, box in zip(used, markers):
    groups[name.split("_")[1]].append((name, box))
items = []
for group, members in sorted(groups.items()):
    span = pya.Box()
    for name, box in members:
        span += box
    items.append((span, group + " " + " ".join(name.split("_", 2)[2] for name, box in members)))
block.labels(items, markers, 16)
text = block.layout.layer(pya.LayerInfo("text"))
block.text(text, title + ", whole block", block.at(20, 22), 20)
block.legend([(marker, "used spare cell"), (made, "new net"), (routed, "other rerouted net"),
              (view_outline, "area of the close view"), (outline, "die and SRAMs")], text, 800 - 20, 15)
block.save(os.environ["PNG2"])
