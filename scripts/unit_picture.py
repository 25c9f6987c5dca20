# Unit picture

# Run: CELLS=build/flow/unit_cells.txt PNG=doc/units.png QT_QPA_PLATFORM=offscreen \
#      klayout -z -nc -rx -r scripts/unit_picture.py
# The cell dump comes from scripts/unit_cells.tcl. Run KLayout with -z, not
# -zz: without the Qt application QPainter crashes when it draws text.
# Errors are raised as RuntimeError, because KLayout ends a script that
# raises SystemExit with status 0.
import collections
import os
import re
import pya

UNITS = [
    ("stream inputs", 0x1f77b4, ("u_stream_long", "u_stream_short", "u_issue_control", "u_long_writer")),
    ("delay line", 0xff7f0e, ("u_delay_line",)),
    ("short history", 0x8c564b, ("u_short_history",)),
    ("normalize", 0x2ca02c, ("u_normalize",)),
    ("motion", 0xd62728, ("u_motion",)),
    ("noise model", 0x9467bd, ("u_noise_model",)),
    ("weight and blend", 0xe377c2, ("u_weight", "u_blend")),
    ("output", 0x17becf, ("u_out_stage",)),
    ("APB and parameter sets", 0xbcbd22, ("u_apb_regs", "u_frame_params", "u_reset_sync_apb",
                                          "u_reset_sync_core", "u_reset_sync_core_p")),
]
CLOCK = ("clock tree", 0x000000)
OTHER = ("other", 0xd0d0d0)
LEGEND = [(label, color) for label, color, _ in UNITS] + [CLOCK, OTHER]
UNIT_OF = {prefix: label for label, _, prefixes in UNITS for prefix in prefixes}
CLOCK_NAME = re.compile(r"(clk_trunk_|clk_tap_|clk_west_|clk_east_|clk_sram_|clk_region_|pclk_region_|pclk_feed|clkbuf_|clock_split_|clkload|delaybuf_)")
HIERARCHY = re.compile(r"((?:[^\\/]|\\.)*)/")

# Read the cell dump
print("Picture: reading " + os.environ["CELLS"])
cells = {}
macros = []
with open(os.environ["CELLS"]) as dump:
    for line in dump:
        field = line.split() or [""]
        if field[0] == "dbu" and len(field) == 2:
            dbu = float(field[1])
        elif field[0] == "die" and len(field) == 5:
            die = pya.DBox(*[float(value) / dbu for value in field[1:]])
        elif field[0] == "macro" and len(field) == 7:
            macros.append((field[1], pya.DBox(*[float(value) / dbu for value in field[3:7]])))
        elif field[0] == "cell" and len(field) >= 8:
            cells[field[1]] = (field[2], pya.DBox(*[float(value) / dbu for value in field[3:7]]),
                               field[7] == "1", field[8:])
        else:
            raise RuntimeError("Picture: cannot parse line: " + line.strip())
if "die" not in globals() or not cells or not macros:
    raise RuntimeError("Picture: no die, cells or macros in " + os.environ["CELLS"])

# Count instances by hierarchy prefix or, at top level, by name family
prefixes = collections.Counter()
for name in cells:
    match = HIERARCHY.match(name)
    if match:
        prefixes[match.group(1)] += 1
    else:
        family = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
        prefixes["(top) " + (family.group(0) if family else "unnamed")] += 1
for prefix, count in sorted(prefixes.items()):
    print("Picture: %-30s %7d" % (prefix, count))
unknown = [prefix for prefix in prefixes if not prefix.startswith("(top)") and prefix not in UNIT_OF]
if unknown:
    raise RuntimeError("Picture: no unit for prefix " + ", ".join(sorted(unknown)))

# Sort cells into units, the clock tree and the rest
group = {}
for name, (master, box, clock, loads) in cells.items():
    match = HIERARCHY.match(name)
    if clock or CLOCK_NAME.match(name) or master.startswith("sg13g2_slgcp"):
        group[name] = CLOCK[0]
    elif match:
        group[name] = UNIT_OF[match.group(1)]

# Give top-level buffers the unit that most of their loads belong to.
# Repeat so that a unit reaches back through chains of fanout buffers.
def unit_of(name):
    match = HIERARCHY.match(name)
    return UNIT_OF[match.group(1)] if match else group.get(name)

changed = True
while changed:
    changed = False
    for name, (master, box, clock, loads) in cells.items():
        if name in group or not loads:
            continue
        votes = collections.Counter(unit_of(load) for load in loads)
        votes.pop(None, None)
        votes.pop(CLOCK[0], None)
        if votes:
            group[name] = votes.most_common(1)[0][0]
            changed = True
coloured = [name for name in cells if not HIERARCHY.match(name) and group.get(name) not in (None, CLOCK[0])]
print("Picture: %d top-level cells coloured by their loads" % len(coloured))

groups = collections.Counter(group.get(name, OTHER[0]) for name in cells)
for label, _ in LEGEND:
    print("Picture: %-30s %7d" % (label, groups[label]))

# Place the die 1600 pixels across, with the legend in rows under it
width, margin = 1600, 20
scale = (width - 2 * margin) / die.width()
bar = round(500 * scale)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(16)
metrics = pya.QFontMetrics(font)
rows, x = [[]], margin
for label, _ in LEGEND:
    step = 24 + metrics.horizontalAdvance(label) + 28
    if x + step > width - margin:
        rows.append([])
        x = margin
    rows[-1].append((x, label))
    x += step
if x > width - margin - bar - 80:
    rows.append([])
die_bottom = margin + round(die.height() * scale)
height = die_bottom + 16 + 28 * len(rows) + margin

def pixels(box):
    left = int(margin + (box.left - die.left) * scale)
    top = int(margin + (die.top - box.top) * scale)
    right = max(int(margin + (box.right - die.left) * scale + 0.999), left + 1)
    bottom = max(int(margin + (die.top - box.bottom) * scale + 0.999), top + 1)
    return pya.QRect(left, top, right - left, bottom - top)

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
painter.setFont(font)

# Draw the rest first and the clock tree last
colors = {label: pya.QColor(color) for label, color in LEGEND}
order = [OTHER[0]] + [label for label, _, _ in UNITS] + [CLOCK[0]]
for name, (master, box, clock, loads) in sorted(cells.items(), key=lambda item: order.index(group.get(item[0], OTHER[0]))):
    painter.fillRect(pixels(box), colors[group.get(name, OTHER[0])])

# Outline the die and the SRAMs, and name the SRAMs
pen = pya.QPen(pya.QColor(0x303030))
pen.setWidth(2)
painter.setPen(pen)
painter.drawRect(pixels(die))
for name, box in macros:
    outline = pixels(box)
    painter.drawRect(outline)
    painter.drawText(outline, int(pya.Qt.AlignCenter), "\n".join(name.replace("\\", "").split("/", 1)))

# Draw the legend and a 500 um scale bar
for row, entries in enumerate(rows):
    y = die_bottom + 16 + 28 * row
    for x, label in entries:
        painter.fillRect(x, y + 2, 16, 16, colors[label])
        painter.drawText(x + 24, y + 16, label)
black = pya.QColor(0)
painter.fillRect(width - margin - bar, y + 14, bar, 4, black)
painter.fillRect(width - margin - bar, y + 8, 2, 16, black)
painter.fillRect(width - margin - 2, y + 8, 2, 16, black)
painter.drawText(width - margin - bar - 12 - metrics.horizontalAdvance("500 um"), y + 22, "500 um")
painter.end()

if not image.save(os.environ["PNG"]):
    raise RuntimeError("Picture: cannot write " + os.environ["PNG"])
print("Picture: wrote %s (%d x %d)" % (os.environ["PNG"], width, height))
