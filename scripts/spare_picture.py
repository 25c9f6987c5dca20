# Spare group picture

# Run: CELLS=build/flow/unit_cells.txt PNG=doc/spares.png SPARE_DISTANCE=200 QT_QPA_PLATFORM=offscreen \
#      klayout -z -nc -rx -r scripts/spare_picture.py
# The cell dump comes from scripts/unit_cells.tcl. Errors are raised as
# RuntimeError, because KLayout ends a script that raises SystemExit with
# status 0.
import collections
import os
import re
import pya

SPARE = re.compile(r"^(spare_g\d+)_")
reach = float(os.environ["SPARE_DISTANCE"])

# Read the cell dump
print("Spare picture: reading " + os.environ["CELLS"])
cells = []
macros = []
groups = collections.defaultdict(list)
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
            box = pya.DBox(*[float(value) / dbu for value in field[3:7]])
            match = SPARE.match(field[1])
            if match:
                groups[match.group(1)].append(box)
            elif not field[2].startswith("sg13g2_fill") and not field[2].startswith("sg13g2_antenna"):
                cells.append(box)
        else:
            raise RuntimeError("Spare picture: cannot parse line: " + line.strip())
if "die" not in globals() or not cells or not macros or not groups:
    raise RuntimeError("Spare picture: no die, cells, macros or spare groups in " + os.environ["CELLS"])
print("Spare picture: %d logic cells, %d spare groups" % (len(cells), len(groups)))

# Place the die 1600 pixels across, with the legend under it
width, margin = 1600, 20
scale = (width - 2 * margin) / die.width()
die_bottom = margin + round(die.height() * scale)
height = die_bottom + 16 + 28 + margin


def point(x, y):
    return pya.QPoint(int(margin + (x - die.left) * scale), int(margin + (die.top - y) * scale))


def pixels(box):
    left = int(margin + (box.left - die.left) * scale)
    top = int(margin + (die.top - box.top) * scale)
    right = max(int(margin + (box.right - die.left) * scale + 0.999), left + 1)
    bottom = max(int(margin + (die.top - box.bottom) * scale + 0.999), top + 1)
    return pya.QRect(left, top, right - left, bottom - top)


image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(16)
painter.setFont(font)

# Draw the logic cells, then each group's reach and its cells
grey = pya.QColor(0xc8c8c8)
for box in cells:
    painter.fillRect(pixels(box), grey)
reach_pen = pya.QPen(pya.QColor(0xe89090))
reach_pen.setWidth(1)
red = pya.QColor(0xc00000)
for name, boxes in sorted(groups.items()):
    x = sum(box.center().x for box in boxes) / len(boxes)
    y = sum(box.center().y for box in boxes) / len(boxes)
    painter.setPen(reach_pen)
    painter.drawPolygon(pya.QPolygon([point(x + reach, y), point(x, y + reach), point(x - reach, y), point(x, y - reach)]))
    for box in boxes:
        painter.fillRect(pixels(box.enlarged(4, 4)), red)

# Outline the die and the SRAMs
pen = pya.QPen(pya.QColor(0x303030))
pen.setWidth(2)
painter.setPen(pen)
painter.drawRect(pixels(die))
for name, box in macros:
    painter.drawRect(pixels(box))

# Draw the legend
y = die_bottom + 16
entries = [(grey, "logic cells"), (red, "spare cells (drawn 8 um larger)"),
           (pya.QColor(0xe89090), "%.0f um Manhattan reach of a group" % reach)]
x = margin
for color, label in entries:
    painter.fillRect(x, y + 2, 16, 16, color)
    painter.drawText(x + 24, y + 16, label)
    x += 24 + pya.QFontMetrics(font).horizontalAdvance(label) + 28
painter.end()

if not image.save(os.environ["PNG"]):
    raise RuntimeError("Spare picture: cannot write " + os.environ["PNG"])
print("Spare picture: wrote %s (%d x %d)" % (os.environ["PNG"], width, height))
